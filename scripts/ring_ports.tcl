# ==================================================================
# ring_ports.tcl
# Earliest and latest ring port changes
# ==================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]

set layout [setting_from_env PORTS_DB ""]
set spef   [setting_from_env PORTS_SPEF ""]
foreach path [list $layout $spef] {
    if {![file isfile $path]} {
        puts "ring_ports: $path not found"
        exit 2
    }
}

open_stage ring_ports {}
read_libraries slow fast
set ::clock_tree_built 1
read_stage $layout scenes
read_spef $spef

# Times count from the edge at the ring_clk pin of the block
proc extreme {scene delay ports} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to $ports \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] != [llength $ports]} {
        puts "ring_ports: [llength $paths] paths for [llength $ports] ports in $scene"
        exit 2
    }
    set best {}
    foreach path $paths {
        set arrival [get_property $path arrival]
        if {![string is double -strict $arrival]} {
            puts "ring_ports: unparsed arrival $arrival"
            exit 2
        }
        if {$best eq "" || ($delay eq "min" ? $arrival < [lindex $best 0] : $arrival > [lindex $best 0])} {
            set best [list $arrival [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    return $best
}

set outputs [get_ports ring_out_*]
set inputs  [get_ports ring_in_*]
lassign [extreme func_fast min $outputs] arrival port slack
puts [format "ring_ports: earliest change at ring_out, FF   %7.1f ps after the edge (%s, hold slack %.1f ps)" $arrival $port $slack]
lassign [extreme func_slow max $outputs] arrival port slack
puts [format "ring_ports: latest change at ring_out, SS     %7.1f ps after the edge (%s, setup slack %.1f ps)" $arrival $port $slack]

# Hold slack of the ring inputs, whose minimum delay counts from the
# mean clock arrival at the ring registers
set paths [find_timing_paths -path_delay min -scenes func_fast -from $inputs \
    -group_path_count 1000 -endpoint_path_count 1]
set worst 1e9
foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
}
puts [format "ring_ports: hold slack of ring_in, FF, for a change at the mean clock arrival %.1f ps" $worst]
