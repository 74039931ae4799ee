# ==================================================================
# hold_padding.tcl
# Hold padding of a layout, by class of path
# ==================================================================

# Run in the layout tool, one stage a session (make hold_padding):
# PADDING_DB names the database and PADDING_SPEF its parasitics, else
# wires are estimated. PADDING_REMOVE=1 times the layout with its hold
# buffers taken out, which gives the slack before repair. PADDING_NAMES
# writes the names of the hold buffers, and PADDING_EXCLUDE lists those
# of an earlier stage, which are not counted again.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]
source $flow_dir/scan_trace.tcl

proc give_up {message} {
    puts "hold_padding: $message"
    puts "hold_padding: FAIL, the breakdown could not be made"
    exit 2
}

set layout   [setting_from_env PADDING_DB ""]
set spef     [setting_from_env PADDING_SPEF ""]
set remove   [setting_from_env PADDING_REMOVE 0]
set exclude  [setting_from_env PADDING_EXCLUDE ""]
set names_out [setting_from_env PADDING_NAMES ""]
set hold_pattern {^hold[0-9]+$}

if {![file isfile $layout]} {
    give_up "no layout database in PADDING_DB ($layout)"
}
if {[llength $fast_libs] == 0 || [llength $slow_libs] == 0} {
    give_up "no approved Liberty in $approved_dir"
}

open_stage hold_padding {}
read_libraries slow fast
set ::clock_tree_built 1
read_stage $layout scenes

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# The database escapes brackets in names, the timer does not
proc plain {name} {
    string map {\\ {}} $name
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [plain [$inst getName]] 1
    }
}

# The ring domain's registers and clock gates, by the timer's names
set mux [$block findInst $test_clock_mux]
if {$mux eq "NULL"} {
    give_up "test clock mux $test_clock_mux not found"
}
set ring_registers {}
foreach name [dict keys [ring_domain_flops $mux -gates]] {
    dict set ring_registers [plain $name] 1
}
puts "hold_padding: [dict size $ring_registers] registers and clock gates in the ring domain"

proc domain_of {inst_name} {
    if {[dict exists $::macros $inst_name]} {
        return sram
    }
    if {[dict exists $::ring_registers $inst_name]} {
        return ring
    }
    return core
}

# ------------------------------------------------------------------
# Hold buffers and the endpoints that they pad
# ------------------------------------------------------------------

set excluded {}
if {$exclude ne ""} {
    if {![file isfile $exclude]} {
        give_up "$exclude not found"
    }
    set channel [open $exclude]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            dict set excluded $name 1
        }
    }
    close $channel
}

set all_hold {}
set counted  {}
foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
        lappend all_hold [$inst getName]
        if {![dict exists $excluded [$inst getName]]} {
            lappend counted $inst
        }
    }
}
if {$names_out ne ""} {
    set channel [open $names_out w]
    puts $channel [join $all_hold \n]
    close $channel
}

# Endpoints behind a net, followed through hold buffers and logic to
# register, clock gate, SRAM and port pins. A buffer ahead of logic pads
# every endpoint of its cone.
set cone_cache {}
proc padded_endpoints {net} {
    set key [$net getName]
    if {[dict exists $::cone_cache $key]} {
        return [dict get $::cone_cache $key]
    }
    dict set ::cone_cache $key {}
    set endpoints {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend endpoints "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend endpoints {*}[padded_endpoints [$output getNet]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend endpoints [plain [$bterm getName]]
    }
    set endpoints [lsort -unique $endpoints]
    dict set ::cone_cache $key $endpoints
    return $endpoints
}

set buffer_endpoints {}
foreach inst $counted {
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$output eq "NULL"} {
        give_up "hold buffer [$inst getName] drives nothing"
    }
    dict set buffer_endpoints [$inst getName] \
        [list [[$inst getMaster] getName] [lsort -unique [padded_endpoints $output]]]
}
puts "hold_padding: [llength $all_hold] hold buffers, [llength $counted] counted"

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

if {$remove} {
    if {[llength $all_hold] > 0} {
        remove_buffers {*}$all_hold
    }
    puts "hold_padding: hold buffers taken out, [llength [$block getInsts]] instances left"
}
if {$spef ne ""} {
    if {$remove} {
        give_up "a SPEF cannot time a layout whose buffers were taken out"
    }
    if {![file isfile $spef]} {
        give_up "$spef not found"
    }
    read_spef $spef
    set wires extracted
} else {
    set_wire_rc -clock -layer $leaf_wire_layer
    estimate_parasitics -placement
    set wires estimated
}

# Worst hold path to each endpoint over the four scenes, with the scene
# and the startpoint
set scenes {func_slow func_fast shift_slow shift_fast capture_slow capture_fast}
set worst {}
proc note_paths {scene paths} {
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            give_up "unparsed slack $slack at $endpoint"
        }
        if {[dict exists $::worst $endpoint] && [lindex [dict get $::worst $endpoint] 0] <= $slack} {
            continue
        }
        dict set ::worst $endpoint [list $slack $scene [get_full_name [get_property $path startpoint]]]
    }
}

# Every endpoint that a counted buffer pads, and every endpoint that
# misses hold
set padded {}
dict for {name entry} $buffer_endpoints {
    foreach endpoint [lindex $entry 1] {
        dict set padded $endpoint 1
    }
}
foreach scene $scenes {
    note_paths $scene [find_timing_paths -path_delay min -scenes $scene \
        -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set pins {}
    foreach endpoint [dict keys $padded] {
        if {[string first / $endpoint] >= 0} {
            set pin [sta::find_pin $endpoint]
        } else {
            set pin [get_ports -quiet [string map {[ \\[ ] \\]} $endpoint]]
        }
        if {$pin eq "" || $pin eq "NULL"} {
            give_up "padded endpoint $endpoint not found in the timer"
        }
        lappend pins $pin
    }
    if {[llength $pins] > 0} {
        note_paths $scene [find_timing_paths -path_delay min -scenes $scene -to $pins \
            -group_path_count 1000000 -endpoint_path_count 1]
    }
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

proc class_of {endpoint} {
    if {![dict exists $::worst $endpoint]} {
        return untimed
    }
    lassign [dict get $::worst $endpoint] slack scene start
    if {[string first / $endpoint] < 0 || [string first / $start] < 0} {
        if {[string match ring_* $endpoint] || [string match ring_* $start]} {
            return ports_ring
        }
        return ports_core
    }
    set capture [domain_of [file dirname $endpoint]]
    set launch  [domain_of [file dirname $start]]
    set mode    [lindex [split $scene _] 0]
    set pin     [file tail $endpoint]
    if {$mode eq "func" && $pin eq "SI"} {
        return "func_${capture}_scan"
    }
    if {$mode eq "func"} {
        return "func_${capture}"
    }
    if {$capture eq "sram"} {
        return ${mode}_sram
    }
    if {$launch eq "core" && $capture eq "ring"} {
        return ${mode}_core_to_ring
    }
    if {$launch eq "core" && $capture eq "core" && $pin eq "SI"} {
        return ${mode}_scan_core
    }
    return "${mode}_${launch}_to_${capture}"
}

set classes {}
dict for {endpoint entry} $worst {
    set class [class_of $endpoint]
    dict update classes $class record {
        if {![info exists record]} {
            set record [dict create endpoints 0 missing 0 worst 1e9 buffers 0 cells {} padded 0]
        }
        if {[dict exists $padded $endpoint]} {
            dict incr record padded
        }
        if {[lindex $entry 0] < 0} {
            dict incr record missing
        }
        dict incr record endpoints
        if {[lindex $entry 0] < [dict get $record worst]} {
            dict set record worst [lindex $entry 0]
        }
    }
}

# A buffer that pads endpoints of several classes counts with the class
# of its worst endpoint
dict for {name entry} $buffer_endpoints {
    lassign $entry master endpoints
    set best_class untimed
    set best_slack 1e9
    foreach endpoint $endpoints {
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] < $best_slack} {
            set best_slack [lindex [dict get $worst $endpoint] 0]
            set best_class [class_of $endpoint]
        }
    }
    dict update classes $best_class record {
        if {![info exists record]} {
            set record [dict create endpoints 0 missing 0 worst 1e9 buffers 0 cells {} padded 0]
        }
        dict incr record buffers
        dict set record cells $master [expr {[dict exists $record cells $master] ? [dict get $record cells $master] + 1 : 1}]
    }
}

# ------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------

# Cells by role: taps and fill, the clock tree (drivers of clock nets
# and clock-gate copies), hold padding, lockup latches, and the logic
# with its repair
set roles {physical 0 clock 0 hold 0 lockup 0 logic 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        dict incr roles macros
        continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        dict incr roles physical
        continue
    }
    if {[regexp $hold_pattern [$inst getName]] && !$remove} {
        dict incr roles hold
        continue
    }
    if {[string match scan_lockup_* [$inst getName]]} {
        dict incr roles lockup
        continue
    }
    set clock 0
    if {[string match *_copy* [$inst getName]]} {
        set clock 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
                && ![string match ICG* $name] && [$inst getName] ne $::test_clock_mux} {
            set clock 1
        }
    }
    dict incr roles [expr {$clock ? "clock" : "logic"}]
}
puts [format "hold_padding: instances %d logic, %d clock tree, %d hold padding, %d lockup latches, %d taps and fill, %d macros" \
    [dict get $roles logic] [dict get $roles clock] [dict get $roles hold] [dict get $roles lockup] \
    [dict get $roles physical] [dict get $roles macros]]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts "hold_padding: [file tail $layout], wires $wires, hold buffers [expr {$remove ? "taken out" : "in place"}]"
puts [format "%-20s %9s %8s %9s %8s %8s  %s" class endpoints missing "worst ps" padded buffers cells]
foreach class [lsort [dict keys $classes]] {
    set record [dict get $classes $class]
    set worst_text [expr {[dict get $record worst] < 1e8 ? [format %.1f [dict get $record worst]] : "-"}]
    set cells {}
    dict for {master count} [dict get $record cells] {
        lappend cells "$master $count"
    }
    puts [format "%-20s %9d %8d %9s %8d %8d  %s" $class [dict get $record endpoints] \
        [dict get $record missing] $worst_text [dict get $record padded] [dict get $record buffers] \
        [join $cells ", "]]
}

# ------------------------------------------------------------------
# Ring domain by path
# ------------------------------------------------------------------

# Ring register endpoints are grouped by the path of their worst hold
# check, ring ports by direction. A clear of the node's command state
# from the ring reset synchronizer is counted apart from the state's
# own feedback.
proc ring_group {endpoint} {
    lassign [dict get $::worst $endpoint] slack scene start
    set register [file dirname $endpoint]
    set source   [file dirname $start]
    if {[string first / $endpoint] < 0} {
        return "ports, outputs"
    }
    if {[string first / $start] < 0} {
        return "ports, inputs"
    }
    if {[regexp {u_node\.(held|request|pending)} $register]} {
        if {[file tail $endpoint] eq "D" && [string first u_ring_reset_sync $source] >= 0} {
            return "reset into command state"
        }
        return "state with feedback"
    }
    if {[regexp {u_node\.(command_|answer_is_error)} $register]} {
        return "command capture"
    }
    if {[regexp {u_node\.ring_out_} $register]} {
        if {[regexp {u_node\.in_} $source]} {
            return "flit forwarding"
        }
        if {[regexp {u_node\.(command_|answer_is_error)} $source]} {
            return "answer into outgoing flit"
        }
    }
    return others
}

set ring_groups {}
dict for {endpoint entry} $worst {
    if {[class_of $endpoint] ni {func_ring ports_ring}} {
        continue
    }
    set group [ring_group $endpoint]
    dict update ring_groups $group record {
        if {![info exists record]} {
            set record [dict create endpoints 0 buffers 0 worst 1e9]
        }
        dict incr record endpoints
        if {[lindex $entry 0] < [dict get $record worst]} {
            dict set record worst [lindex $entry 0]
        }
    }
}
dict for {name entry} $buffer_endpoints {
    set best_endpoint ""
    set best_slack 1e9
    foreach endpoint [lindex $entry 1] {
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] < $best_slack} {
            set best_slack [lindex [dict get $worst $endpoint] 0]
            set best_endpoint $endpoint
        }
    }
    if {$best_endpoint eq "" || [class_of $best_endpoint] ni {func_ring ports_ring}} {
        continue
    }
    dict update ring_groups [ring_group $best_endpoint] record {
        dict incr record buffers
    }
}
puts "ring domain by path:"
puts [format "%-28s %9s %9s %8s" group endpoints "worst ps" buffers]
foreach group {"flit forwarding" "command capture" "state with feedback" "reset into command state" \
               "answer into outgoing flit" others "ports, inputs" "ports, outputs"} {
    if {![dict exists $ring_groups $group]} {
        puts [format "%-28s %9d %9s %8d" $group 0 - 0]
        continue
    }
    set record [dict get $ring_groups $group]
    set worst_text [expr {[dict get $record worst] < 1e8 ? [format %.1f [dict get $record worst]] : "-"}]
    puts [format "%-28s %9d %9s %8d" $group [dict get $record endpoints] $worst_text [dict get $record buffers]]
}

# Endpoints of the ring domain outside the named paths
dict for {endpoint entry} $worst {
    if {[class_of $endpoint] in {func_ring ports_ring} && [ring_group $endpoint] eq "others"} {
        lassign $entry slack scene start
        puts [format "  others %8.1f  %-10s  %s <- %s" $slack $scene $endpoint $start]
    }
}

# Worst endpoints of each class, with the scene and startpoint
set detail [setting_from_env PADDING_DETAIL 0]
if {$detail > 0} {
    set by_class {}
    dict for {endpoint entry} $worst {
        dict lappend by_class [class_of $endpoint] [list $endpoint {*}$entry]
    }
    dict for {class entries} $by_class {
        puts "worst of $class:"
        foreach entry [lrange [lsort -real -index 1 $entries] 0 [expr {$detail - 1}]] {
            lassign $entry endpoint slack scene start
            puts [format "  %8.1f  %-10s  %s <- %s" $slack $scene $endpoint $start]
        }
    }
}
