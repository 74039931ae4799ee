# ==================================================================
# endpoint_classes.tcl
# Failing setup endpoints of a layout stage, by class
# ==================================================================

# Run in the layout tool, one stage a session (make endpoint_classes):
# CLASS_DB names the stage's database, CLASS_TREE=1 times it with the
# built clock tree propagated, else with ideal clocks. Wires are
# estimated from placement, or with CLASS_ROUTE=1 from a global route
# made here as the routing stage makes it. The functional constraints
# of the grade are read at the slow corner. CLASS_SLACK (ps) takes the
# endpoints under that slack in place of the failing ones. CLASS_SPEF
# times a routed database with extracted wires instead.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]

proc give_up {message} {
    puts "endpoint_classes: $message"
    puts "endpoint_classes: FAIL, the classes could not be made"
    exit 2
}

set layout [setting_from_env CLASS_DB ""]
set tree   [setting_from_env CLASS_TREE 0]
set report [setting_from_env CLASS_REPORT ""]
set route  [setting_from_env CLASS_ROUTE 0]
set limit  [setting_from_env CLASS_SLACK 0]
set spef   [setting_from_env CLASS_SPEF ""]

if {![file isfile $layout]} {
    give_up "no layout database in CLASS_DB ($layout)"
}

open_stage endpoint_classes {}
read_libraries slow
if {$tree} {
    set ::clock_tree_built 1
}
read_stage $layout sdc

if {$spef ne ""} {
    if {![file isfile $spef]} {
        give_up "no parasitics in CLASS_SPEF ($spef)"
    }
    read_spef $spef
} elseif {$route} {
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjust
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# The first class whose start and end patterns both match takes the
# path. Patterns match the timer's pin and port names, and a clock
# pattern the launching or capturing clock.
set bank_pins  {^u_lookup\.g_bank\[[0-9]\]\.u_bank\.u_macro/(addr_in|ce_in)}
set store_pins {^u_insert\.g_store\[[0-9]\]\.u_store\.u_macro/(addr_in|ce_in)}

set classes [list \
    ring_scan_in     {start {^scan_in} clock ring_clk} \
    ring_domain      {clock ring_clk} \
    match_ready      {start {^match_ready$}} \
    ports            {start {^(payload_|scan_)}} \
    ports            {end {^(payload_ready|match_|scan_out)}} \
    l0_pick          {start {^u_unpacker\.g_context} end {^u_lookup\.l1_}} \
    l1_hit_loop      [list start {^u_(lookup|unpacker)\.} exclude {fill} end $bank_pins] \
    cache_compare    {start {^u_lookup\.g_bank\[[0-9]\]\.u_bank\.u_macro/}} \
    bucket_to_store  [list start {^u_insert\.(bucket_q|u_bucket\.u_macro/)} end $store_pins] \
    bucket_to_store  {start {^u_insert\.(bucket_q|u_bucket\.u_macro/)} end {^u_insert\.store_bank_q}} \
    bucket_other     {start {^u_insert\.(bucket_q|u_bucket\.u_macro/)}} \
    store_compare    {start {^u_insert\.g_store\[[0-9]\]\.u_store\.u_macro/}} \
    walk             {start {^u_subset\.remaining_q}} \
    allocator        {start {^u_insert\.allocator_q}} \
    sram_inputs      {end {\.u_macro/}} \
    sram_outputs     {start {\.u_macro/}} \
    core_registers   {} \
]

proc path_class {start end clocks} {
    foreach {name rule} $::classes {
        set taken 1
        foreach {key pattern} $rule {
            switch -- $key {
                clock   { set taken [expr {$taken && [lsearch -exact $clocks $pattern] >= 0}] }
                start   { set taken [expr {$taken && [regexp $pattern $start]}] }
                end     { set taken [expr {$taken && [regexp $pattern $end]}] }
                exclude { set taken [expr {$taken && ![regexp $pattern $start]}] }
            }
        }
        if {$taken} {
            return $name
        }
    }
    give_up "no class takes the path from $start to $end"
}

# ------------------------------------------------------------------
# Endpoints under the slack limit
# ------------------------------------------------------------------

set failing [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]

set order {}
foreach {name rule} $classes {
    if {[lsearch -exact $order $name] < 0} {
        lappend order $name
        dict set count $name 0
        dict set total $name 0.0
        dict set worst $name ""
    }
}

set lines {}
foreach path_end $failing {
    set slack  [get_property $path_end slack]
    set start  [get_full_name [get_property $path_end startpoint]]
    set end    [get_full_name [get_property $path_end endpoint]]
    set clocks {}
    foreach key {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $key]
        if {$clock ne ""} {
            lappend clocks [get_name $clock]
        }
    }
    set name [path_class $start $end $clocks]
    dict incr count $name
    dict set total $name [expr {[dict get $total $name] + $slack}]
    if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
    lappend lines [format "%-16s %8.1f  %s -> %s" $name $slack $start $end]
}

set mode [expr {$tree ? "propagated clocks" : "ideal clocks"}]
set wires [expr {$spef ne "" ? "extraction" : ($route ? "global route" : "placement")}]
set table [list "endpoint_classes: [file tail $layout], slow corner, func, $mode, wires from $wires, slack under $limit ps" \
    [format "%-16s %8s %10s %6s" class wns tns count]]
foreach name $order {
    set wns [dict get $worst $name]
    set wns [expr {$wns eq "" ? "-" : [format %.1f $wns]}]
    lappend table [format "%-16s %8s %10.1f %6d" $name $wns [dict get $total $name] [dict get $count $name]]
}
lappend table [format "%-16s %8s %10s %6d" all "" "" [llength $failing]]

foreach line $table {
    puts $line
}
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $table \n]
    puts $channel ""
    puts $channel "# class, slack (ps), startpoint -> endpoint"
    puts $channel [join $lines \n]
    close $channel
}
