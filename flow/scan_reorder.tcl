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

set block [ord::get_db_block]

# Ring-domain flops are behind the test clock mux, through the ring
# domain's tree and its clock gates
set ring_flops {}
set open [list [[[$block findInst $test_clock_mux] findITerm Y] getNet]]
while {[llength $open] > 0} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(ICG|BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend open [$output getNet]
                }
            }
        } else {
            dict set ring_flops [$inst getName] 1
        }
    }
}

proc plain_name {name} {
    string map {\\ {}} $name
}

# Flop whose SI a net reaches through buffers, and the buffers passed
proc scan_successor {net} {
    set passed {}
    set open [list $net]
    set found {}
    while {[llength $open] > 0} {
        set open [lassign $open net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend passed $inst
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend open $output
                }
            }
        }
    }
    if {[llength $found] > 1} {
        error "scan_reorder: a chain branches to [llength $found] flops"
    }
    return [list [expr {[llength $found] ? [lindex $found 0] : "NULL"}] $passed]
}

proc shift_arrival {inst} {
    set pin [sta::find_pin "[plain_name [$inst getName]]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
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

    # Chain as stitched, from the net that feeds its first flop
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [scan_successor $port_net] flop passed
    if {$flop eq "NULL"} {
        error "scan_reorder: scan_in\[$chain\] reaches no flop"
    }
    set head_net [[$flop findITerm SI] getNet]
    set flops {}
    while {$flop ne "NULL"} {
        lappend flops $flop
        dict set arrivals $flop [shift_arrival $flop]
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            break
        }
        lassign [scan_successor $output] flop passed
        lappend removed {*}$passed
    }

    incr total [llength $flops]

    # Runs of one clock domain keep their ends
    set runs {}
    set run  {}
    set run_ring -1
    foreach flop $flops {
        set ring [dict exists $ring_flops [$flop getName]]
        if {$ring != $run_ring && [llength $run] > 0} {
            lappend runs $run
            set run {}
        }
        lappend run $flop
        set run_ring $ring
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
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![is_free_spare $inst]} {
        incr scan_flop_count
    }
}
if {$total != $scan_flop_count} {
    error "scan_reorder: $total of $scan_flop_count scan flops found on the chains"
}
set_mode func
puts "scan_reorder: $moved flops moved, scan paths into a later clock $late_before before and $late_after after"
