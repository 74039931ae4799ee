# ==================================================================
# spare_fix.tcl
# Metal-only fix through spare cells on the routed database
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source $flow_dir/final_database.tcl

set base_db  [setting_from_env FIX_BASE_DB $project_dir/build/layout/6_final.odb]
set fix_file [setting_from_env SPARE_FIX   ""]
open_stage spare_fix [list $sdc_file $base_db $fix_file]

# ------------------------------------------------------------------
# Libraries, design and the fix
# ------------------------------------------------------------------

# The fix file sets spare_used, fix_connections and fix_layers
source $fix_file

read_libraries slow fast
set ::clock_tree_built 1
read_stage $base_db scenes

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# Cells, places and wires of the signed-off database
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set wire_lengths {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wire_lengths [$net getName] [[$net getWire] getLength]
    }
}

# Arrival and setup slack at each signed-off input pin that the fix
# moves, with the parasitics of release 2.0
proc moved_pin_timing {} {
    set timing {}
    foreach connection $::fix_connections {
        lassign $connection inst_name pin_name
        if {[string match ${::spare_prefix}* $inst_name]} {
            continue
        }
        set pin [get_pins $inst_name/$pin_name]
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        dict set timing "$inst_name/$pin_name" [list $arrival [get_property $pin slack_max]]
    }
    return $timing
}
read_spef [file rootname $base_db].spef
set timing_before [moved_pin_timing]

global_route -start_incremental

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------

# Used spares and their tie nets are dont_touch, so the edit takes the
# mark off and puts it back
foreach name $spare_used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match ${spare_prefix}* $name]} {
        error "spare_fix: $name is not a spare of this database"
    }
    if {![is_free_spare $inst]} {
        error "spare_fix: $name is not free"
    }
}

set touched {}
set new_nets 0
foreach connection $fix_connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spare_fix: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "spare_fix: $inst_name has no pin $pin_name"
    }
    if {[string match ${spare_prefix}* $inst_name] && $inst_name ni $spare_used} {
        error "spare_fix: $inst_name is wired but not listed as used"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        incr new_nets
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    dict set touched $net_name $net
}
foreach name $spare_used {
    [$block findInst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[regexp "^${spare_prefix}x\[0-9\]+y\[0-9\]+_tie_net\$" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare_fix: [llength $fix_connections] pins moved, $new_nets nets created, [dict size $touched] nets changed"

# ------------------------------------------------------------------
# Routing of the changed nets alone
# ------------------------------------------------------------------

# The router takes up a changed net whole, so a fix must not touch a net
# with wires on a layer that it holds
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Every other net is held as a special net, so that the routers take
# its wires as obstacles and never take them up
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        $net setSpecial
        lappend held $net
    }
}
puts "spare_fix: [llength $held] nets held"

lassign [split $fix_layers -] bottom_layer top_layer
set_global_routing_layer_adjustment $signal_layers 0
global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports_dir/fix_congestion.rpt
detailed_route \
    -output_drc $reports_dir/fix_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose 1
foreach net $held {
    $net clearSpecial
}
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ------------------------------------------------------------------
# Held cells and wires
# ------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend moved $name
    }
}
if {[llength $moved] > 0 || [llength [$block getInsts]] != [dict size $before]} {
    error "spare_fix: cells changed, [lrange $moved 0 4]"
}
set rewired {}
dict for {name length} $wire_lengths {
    set net [$block findNet $name]
    if {[dict exists $touched $name]} {
        continue
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
        lappend rewired $name
    }
}
if {[llength $rewired] > 0} {
    error "spare_fix: [llength $rewired] held nets changed their wires, [lrange $rewired 0 4]"
}
set routed_length 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        error "spare_fix: $name has no wire after routing"
    }
    incr routed_length [[$net getWire] getLength]
}
puts "spare_fix: [dict size $touched] nets routed, [format %.1f [expr {$routed_length / 1000.0}]] um of wire"

# ------------------------------------------------------------------
# Fill, final database and reports
# ------------------------------------------------------------------

write_final_database

# Each used spare with its cluster, the nets on its pins and its distance
# to the farthest pin that it serves
set channel [open $reports_dir/fix_spares.rpt w]
puts $channel [format "# %-28s %-8s %9s  %s" spare cluster "reach um" "pins and nets"]
foreach name $spare_used {
    set inst [$block findInst $name]
    regexp "^${spare_prefix}(x\[0-9\]+y\[0-9\]+)_" $name - cluster
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            set peer_box [$peer getBBox]
            set distance [expr {abs(([$peer_box xMin] + [$peer_box xMax]) / 2 - $x)
                                + abs(([$peer_box yMin] + [$peer_box yMax]) / 2 - $y)}]
            set reach [expr {max($reach, $distance)}]
        }
    }
    puts $channel [format "  %-28s %-8s %9.1f  %s" $name $cluster [expr {$reach / 1000.0}] [join $pins " "]]
}
close $channel

# Detour of each moved pin at SS, against the budget of a fix
set timing_after [moved_pin_timing]
set channel [open $reports_dir/fix_detours.rpt w]
puts $channel "# moved pin, arrival before and after, detour, setup slack before and after (ps); budget $spare_detour_budget ps"
dict for {pin before} $timing_before {
    lassign $before arrival_before slack_before
    lassign [dict get $timing_after $pin] arrival_after slack_after
    puts $channel [format "%-40s %8.1f %8.1f %7.1f %8.1f %8.1f" $pin $arrival_before $arrival_after \
        [expr {$arrival_after - $arrival_before}] $slack_before $slack_after]
}
close $channel

# Worst setup and hold path through each used spare
set channel [open $reports_dir/fix_paths.rpt w]
foreach name $spare_used {
    if {[[[$block findInst $name] getMaster] isSequential]} {
        set scopes [list -to [get_pins $name/D] -from [get_pins $name/CLK]]
    } else {
        set scopes [list -through [get_pins $name/Y]]
    }
    foreach {option pins} $scopes {
        foreach path_type {max min} {
            foreach path_end [find_timing_paths $option $pins -path_delay $path_type] {
                puts $channel [format "%-28s %-8s %s %8.1f ps  %s -> %s" $name $option $path_type \
                    [get_property $path_end slack] \
                    [get_full_name [get_property $path_end startpoint]] \
                    [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }
}
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
