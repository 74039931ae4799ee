# ==================================================================
# buffer_delay.tcl
# Delay of each approved buffer at the fast corner
# ==================================================================

# Run in the open static timer:
#   sta -exit scripts/buffer_delay.tcl
# Each approved buffer drives a copy of itself in a chain, which is the
# load of a hold pad, and the delay per stage is listed from the most.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc give_up {message} {
    puts "buffer_delay: $message"
    puts "buffer_delay: FAIL, the delays could not be measured"
    exit 2
}

if {[llength $fast_libs] == 0} {
    give_up "no fast Liberty in $approved_dir"
}
foreach path $fast_libs {
    read_liberty $path
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set stages 10
set cells  {}
foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {[string match *_ASAP7_75t_SL $name]} {
        continue
    }
    lappend cells $name
}
set cells [lsort -unique $cells]
if {[llength $cells] == 0} {
    give_up "no approved buffer in the fast Liberty"
}

set netlist [file tempfile netlist_path buffer_delay.v]
set ports {}
for {set index 0} {$index < [llength $cells]} {incr index} {
    lappend ports "input a$index" "output y$index"
}
puts $netlist "module buffer_delay ([join $ports {, }]);"
set index 0
foreach cell $cells {
    set previous "a$index"
    for {set stage 0} {$stage < $stages} {incr stage} {
        set next [expr {$stage == $stages - 1 ? "y$index" : "n${index}_$stage"}]
        if {$stage < $stages - 1} {
            puts $netlist "  wire $next;"
        }
        puts $netlist "  $cell u${index}_$stage (.A($previous), .Y($next));"
        set previous $next
    }
    incr index
}
puts $netlist "endmodule"
close $netlist

read_verilog $netlist_path
link_design buffer_delay
file delete $netlist_path

create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_input_transition 10 [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]

# ------------------------------------------------------------------
# Delay per stage
# ------------------------------------------------------------------

# The timer is brought up to date by a report first. Reading an
# arrival property before any report crashes the timer of this release.
report_checks -path_delay min > /dev/null

# Stages two to nine see the input slew and load of their own cell
set rows {}
set index 0
foreach cell $cells {
    set first [get_property [get_pins u${index}_1/A] arrival_min_rise]
    set last  [get_property [get_pins u${index}_[expr {$stages - 1}]/A] arrival_min_rise]
    set first_fall [get_property [get_pins u${index}_1/A] arrival_min_fall]
    set last_fall  [get_property [get_pins u${index}_[expr {$stages - 1}]/A] arrival_min_fall]
    if {![string is double -strict $first] || ![string is double -strict $last]} {
        give_up "no arrival on the chain of $cell"
    }
    set delay [expr {min($last - $first, $last_fall - $first_fall) / ($stages - 2)}]
    set area  [get_property [get_lib_cells */$cell] area]
    lappend rows [list $cell $delay $area]
    incr index
}

puts [format "%-22s %10s %10s %12s" cell "delay ps" "area um2" "ps per um2"]
foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row cell delay area
    puts [format "%-22s %10.2f %10.4f %12.1f" $cell $delay $area [expr {$delay / $area}]]
}
puts "buffer_delay: most delay per instance [lindex [lsort -real -decreasing -index 1 $rows] 0 0]"
