# ==================================================================
# functional_eco.tcl
# Functional ECO on the signed-off routed database
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source $flow_dir/final_database.tcl

set base_db    [setting_from_env ECO_BASE_DB $project_dir/build/layout/6_final.odb]
set patch_file [setting_from_env ECO_PATCH   $project_dir/build/eco/patch/patch.txt]
open_stage functional_eco [list $sdc_file $base_db $patch_file]

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

read_libraries slow fast
set ::clock_tree_built 1
read_stage $base_db scenes

set db    [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

global_route -start_incremental
remove_fillers

# Cells, places and sizes of the signed-off database
proc cell_snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}
set before   [cell_snapshot]
set snapshot $before
set clock_length 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        incr clock_length [[$net getWire] getLength]
    }
}
puts "functional_eco: clock wires [format %.1f [expr {$clock_length / 1000.0}]] um (start)"

# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

# Registers by their synthesized name without the inference suffix,
# clock gate copies of the clock tree under their original
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set key  [regsub {\$_[A-Z0-9_]+_$} [regsub {_copy[0-9]+$} $name {}] {}]
    dict lappend registers $key $inst
}

proc register_inst {key} {
    if {![dict exists $::registers $key]} {
        error "functional_eco: register $key is not in the database"
    }
    foreach inst [dict get $::registers $key] {
        if {![regexp {_copy[0-9]+$} [$inst getName]]} {
            return $inst
        }
    }
    error "functional_eco: register $key has only copies"
}

# The net that a signal of the patch names, made when it is missing
proc signal_net {words} {
    lassign $words kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        register {
            set iterm [[register_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_leaf_[incr ::leaf_count]"]
                $iterm connect $net
            }
        }
        port {
            set net [[$::block findBTerm $name] getNet]
        }
        default {
            error "functional_eco: unknown signal $words"
        }
    }
    dict set ::touched_nets [$net getName] $net
    return $net
}

set leaf_count 0
set touched_nets {}
set new_cells {}
set released_nets {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
    set words [split [string trim $line] " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "functional_eco: no master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        pin {
            lassign $words - name pin
            set inst [$block findInst $name]
            [$inst findITerm $pin] connect [signal_net [lrange $words 3 end]]
        }
        drive {
            lassign $words - name pin
            set key [regsub {\$_[A-Z0-9_]+_$} $name {}]
            set net [signal_net [lrange $words 3 end]]
            foreach inst [dict get $registers $key] {
                set iterm [$inst findITerm $pin]
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    dict set released_nets [$old getName] $old
                }
                $iterm disconnect
                $iterm connect $net
            }
        }
        default {
            error "functional_eco: unknown patch line: $line"
        }
    }
}
close $handle
puts "functional_eco: [llength $new_cells] cells added, [dict size $released_nets] register input nets released"

# ------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------

# A gate whose outputs no longer reach a load is removed, and so, in
# turn, are the gates that fed only it
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed {}
set queue [dict keys $released_nets]
while {[llength $queue] > 0} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net   [$block findNet $name]
    if {$net eq "NULL" || [load_count $net] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set alive 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal] && [load_count $pin_net] > 0} {
                set alive 1
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $pin_net
            }
        }
        if {$alive} {
            continue
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            dict set touched_nets [$input getName] $input
            lappend queue [$input getName]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets $name
        odb::dbNet_destroy $net
    }
}
# Nets destroyed above leave the list of touched nets
dict for {name net} $touched_nets {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched_nets $name
    }
}
puts "functional_eco: [llength $removed] dead cells removed"
set report [open $reports_dir/eco_removed_cells.txt w]
puts $report [join [lsort $removed] \n]
close $report

# ------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, taken
# again a few times so that a cone settles between its registers
proc pin_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ![$peer isPlaced]} {
                    continue
                }
                lassign [pin_centre $peer] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - 2000)}]
            set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - 2000)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}

# Cells of the signed-off database that left their place
proc moved_cells {label} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name]
                && [lindex [dict get $::before $name] 0] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    if {[llength $moved] > 0} {
        error "functional_eco: [llength $moved] signed-off cells moved ($label), [lrange $moved 0 4]"
    }
}

# Only new cells move into legal sites. Setup repair shifts neighbours
# to make room for larger cells, so signed-off cells go back first.
proc legalize_changed {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $::before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setLocation {*}[lindex [dict get $::before $name] 0]
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    moved_cells legalized
}
legalize_changed

# ------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------

# Cells of the signed-off database keep their sizes and places, and
# nets that reach no new cell keep their loads, so the repairs can only
# size the new cells and buffer the nets that they drive or load.
proc repair_new_logic {margin_scale} {
    lassign [clock_tree_objects] clock_cells clock_nets
    set new_cells {}
    set new_nets  {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            continue
        }
        lappend new_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
                dict set new_nets [$net getName] 1
            }
        }
    }
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets [dict keys $new_nets]]
    set_dont_touch $clock_nets
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells $new_cells]
    set_dont_use $::sram_vt_cells
    repair_design -max_wire_length $::repair_max_wire

    set_dont_use $::hold_dont_use
    unset_dont_use $::hold_pad_cell
    repair_timing -hold -hold_margin [expr {$margin_scale * $::repair_hold_margin}] \
        -skip_cell_moves -skip_placing_again
    unset_dont_use $::hold_dont_use
    set_dont_use $::sram_vt_cells
    repair_timing -setup -setup_margin [expr {$margin_scale * $::repair_setup_margin}] -skip_pin_swap -remap \
        -skip_cell_moves -skip_placing_again

    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    legalize_changed
}

# Placement parasitics are rougher than extraction, so this round takes
# twice the margins of the repair on the routed database
estimate_parasitics -placement
repair_new_logic 2
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------

# Wires of every net whose pins were added, removed, resized or moved
# are routed again
proc reroute_changed {label} {
    set changed $::touched_nets
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::snapshot $name]
                && [dict get $::snapshot $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    set rerouted 0
    dict for {name net} $changed {
        if {[$::block findNet $name] eq "NULL"} {
            continue
        }
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "functional_eco: $rerouted nets routed again ($label)"

    # Clock wires are held as special nets, so the routers route round
    # them and never take them up
    set clock_nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            $net setSpecial
            lappend clock_nets $net
        }
    }
    set_global_routing_layer_adjustment $::signal_layers 0
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::reports_dir/eco_${label}_congestion.rpt
    set drc_report $::reports_dir/eco_${label}_drc.rpt
    detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer    [lindex [split $::signal_layers -] 1] \
        -verbose 1

    # A new pin that a held clock wire hems in is reached by letting that
    # clock net alone give way, in a second pass
    set handle [open $drc_report]
    set blocking {}
    foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$::block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net isSpecial] && [lsearch -exact $clock_nets $net] >= 0} {
            dict set blocking [$net getName] $net
        }
    }
    close $handle
    if {[dict size $blocking] > 0} {
        puts "functional_eco: clock nets released for a second pass ($label): [dict keys $blocking]"
        dict for {name net} $blocking {
            $net clearSpecial
        }
        detailed_route \
            -output_drc $drc_report \
            -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
            -top_routing_layer    [lindex [split $::signal_layers -] 1] \
            -verbose 1
    }
    foreach net $clock_nets {
        $net clearSpecial
    }
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjust
    set clock_length 0
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
            incr clock_length [[$net getWire] getLength]
        }
    }
    puts "functional_eco: clock wires [format %.1f [expr {$clock_length / 1000.0}]] um ($label)"
}
reroute_changed route

# ------------------------------------------------------------------
# Repair with extracted wires
# ------------------------------------------------------------------

set spef_file $results_dir/eco_route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
puts "functional_eco: routed setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"

# Further rounds run only where the routed wires left a miss, with the
# same margins, since routing took back some of what each round gained
for {set round 1} {$round <= 3 && ($worst_setup < 0 || $worst_hold < 0)} {incr round} {
    set touched_nets {}
    set snapshot [cell_snapshot]
    global_route -start_incremental
    repair_new_logic 2
    reroute_changed repair_$round

    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set worst_setup [sta::worst_slack -max]
    set worst_hold  [sta::worst_slack -min]
    puts "functional_eco: round $round setup [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
}

# ------------------------------------------------------------------
# Fill, final database and reports
# ------------------------------------------------------------------

write_final_database
moved_cells final
