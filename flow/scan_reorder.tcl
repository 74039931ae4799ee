# ==================================================================
# scan_reorder.tcl
# Scan chains reordered by clock arrival once the tree is built
# ==================================================================

# Sourced by the clock tree stage after the taps are balanced. Chains
# stitched by location pass between leaf clusters whose clock arrivals
# differ by up to 50 ps, and a scan path into a flop clocked later than
# its neighbour needed two or three hold buffers. Within a short reach
# along each chain, the next flop is the latest one that its neighbour's
# clock does not precede by more than a tolerance, so most scan paths run
# from a later clock to an earlier one. The first and last flop of each
# chain, and the ends of its ring-domain segment, stay where they are.

source $flow_dir/scan_trace.tcl

set block [ord::get_db_block]
set ring_flops [ring_domain_flops [$block findInst $test_clock_mux]]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc falling_edge {inst} {
    string match SDFL* [[$inst getMaster] getName]
}

# Clock arrival at the flop's active edge
proc shift_arrival {inst} {
    set pin [sta::find_pin "[plain_name [$inst getName]]/CLK"]
    set edge [expr {[falling_edge $inst] ? "arrival_max_fall" : "arrival_max_rise"}]
    set arrival [get_property $pin $edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "scan_reorder: no clock arrival at [$inst getName] in shift at FF"
    }
    return $arrival
}

# Greedy order of a run of flops of one domain, first and last held
proc reorder_run {run} {
    if {[llength $run] < 4} {
        return $run
    }
    set order [list [lindex $run 0]]
    set pool  [lrange $run 1 $::scan_reorder_reach]
    set next  [expr {$::scan_reorder_reach + 1}]
    set last  [expr {[llength $run] - 1}]
    if {$next > $last} {
        set pool [lrange $run 1 end-1]
    }
    while {[llength $pool] > 0} {
        set previous [dict get $::arrivals [lindex $order end]]
        set best      -1
        set best_time -1e9
        set early     -1
        set early_time 1e9
        set index 0
        foreach flop $pool {
            set time [dict get $::arrivals $flop]
            if {$time <= $previous + $::scan_reorder_tolerance && $time > $best_time} {
                set best $index
                set best_time $time
            }
            if {$time < $early_time} {
                set early $index
                set early_time $time
            }
            incr index
        }
        set pick [expr {$best >= 0 ? $best : $early}]
        lappend order [lindex $pool $pick]
        set pool [lreplace $pool $pick $pick]
        if {$next < $last} {
            lappend pool [lindex $run $next]
            incr next
        }
    }
    lappend order [lindex $run end]
    return $order
}

# Scan flops, free spares aside
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![is_free_spare $inst]} {
        incr scan_flop_count
    }
}

# Hold is closest at the fast corner, whose skews do not scale with the
# slow corner's, where the taps were balanced
set_scene shift_fast
set total    0
set arrivals {}
set moved    0
set late_before 0
set late_after  0
set removed  {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {

    # Chain as stitched. Restitching joins each flop straight to its new
    # neighbour and drops the cells between flops, so these must be
    # buffers.
    lassign [trace_chain $block $chain $scan_flop_count] flops end problem links
    if {$problem ne ""} {
        error "scan_reorder: $problem"
    }
    if {[llength $flops] == 0} {
        error "scan_reorder: scan_in\[$chain\] reaches no flop"
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $flops {
        dict set arrivals $flop [shift_arrival $flop]
    }
    foreach cell [concat {*}[lrange $links 1 end-1]] {
        if {![string match BUF* [[$cell getMaster] getName]]} {
            error "scan_reorder: chain $chain passes through [$cell getName], not a buffer"
        }
        lappend removed $cell
    }

    incr total [llength $flops]

    # Runs of one clock domain and one edge keep their ends, so the
    # falling-edge copies stay ahead of every rising-edge flop
    set runs {}
    set run  {}
    set run_kind -1
    foreach flop $flops {
        set kind [list [dict exists $ring_flops [$flop getName]] [falling_edge $flop]]
        if {$kind ne $run_kind && [llength $run] > 0} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
        set run_kind $kind
    }
    lappend runs $run
    set order {}
    foreach run $runs {
        lappend order {*}[reorder_run $run]
    }

    set previous_time 1e9
    foreach flop $flops {
        set time [dict get $arrivals $flop]
        if {$time > $previous_time + $scan_reorder_tolerance} {
            incr late_before
        }
        set previous_time $time
    }
    set previous_time 1e9
    foreach flop $order {
        set time [dict get $arrivals $flop]
        if {$time > $previous_time + $scan_reorder_tolerance} {
            incr late_after
        }
        set previous_time $time
    }

    # Stitch again in the new order. Buffers that fed only a scan input
    # are left without a load and go.
    set net $head_net
    foreach flop $order old $flops {
        if {$flop ne $old} {
            incr moved
        }
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
    }
}
foreach buffer [lreverse $removed] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [$output getITermCount] == 1 && [$output getBTermCount] == 0} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
if {$total != $scan_flop_count} {
    error "scan_reorder: $total of $scan_flop_count scan flops found on the chains"
}
set_mode func
puts "scan_reorder: $moved flops moved, scan paths into a later clock $late_before before and $late_after after"
