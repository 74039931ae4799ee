# ==================================================================
# scan_lockup.tcl
# Lockup latches on scan links between leaf clusters
# ==================================================================

# Sourced by the clock tree stage once the constraints are read with the
# built tree, ahead of timing repair. A scan link into a flop clocked
# later than its neighbour misses hold in shift where the two sit under
# leaf clusters of different arrival. Such a link takes a latch that is
# open while the launching flop's clock is low, clocked from that flop's
# own clock net, so the new bit reaches SI half a period after the edge.
# Links that touch the ring domain keep their padding, because a latch
# clocked by ring_clk would take its 300 ps hold uncertainty in func, and
# so do links out of a synchronizer's first stage.

source $flow_dir/scan_trace.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set ring_flops [ring_domain_flops [$block findInst $test_clock_mux]]

# Worst hold slack of each scan input below the threshold, over the
# test modes at FF
set short {}
foreach scene {shift_fast capture_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $scan_lockup_slack \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set pin_name [get_full_name [get_property $path endpoint]]
        if {![regexp {^(.+)/SI$} $pin_name -> name]} {
            continue
        }
        set slack [get_property $path slack]
        if {![dict exists $short $name] || $slack < [dict get $short $name]} {
            dict set short $name $slack
        }
    }
}

# ------------------------------------------------------------------
# Links that miss hold
# ------------------------------------------------------------------

# A link is a flop whose SI is driven straight from its neighbour's QN,
# as the reorder leaves every chain
set links {}
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![dict exists $short $plain]} {
        continue
    }
    set si [$inst findITerm SI]
    set driver [[$si getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        continue
    }
    set launch [$driver getInst]
    if {[dict exists $ring_flops [$launch getName]] || [dict exists $ring_flops [$inst getName]]} {
        continue
    }

    # The first stage of a synchronizer feeds its second stage alone
    if {[regexp $sync_first_stage [$launch getName]]} {
        continue
    }
    lappend links [list $launch $inst [dict get $short $plain]]
}

# ------------------------------------------------------------------
# Latches
# ------------------------------------------------------------------

set latch_master [$db findMaster $scan_lockup_cell]
if {$latch_master eq "NULL"} {
    error "scan_lockup: $scan_lockup_cell not in the libraries"
}
set count 0
set moved 0
foreach link $links {
    lassign $link launch capture slack
    set name "scan_lockup_$count"
    set latch [odb::dbInst_create $block $latch_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    set si [$capture findITerm SI]
    [$latch findITerm D] connect [$si getNet]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    $si disconnect
    $si connect $output
    [$latch findITerm Q] connect $output
    # On a long link the latch joins the launching flop's clock net far
    # from its leaf, and would be the latest sink, so it sits by that flop
    set box [$capture getBBox]
    set launch_box [$launch getBBox]
    set length [expr {(abs([$box xMin] - [$launch_box xMin]) + abs([$box yMin] - [$launch_box yMin]))
        / double([$block getDbUnitsPerMicron])}]
    if {$length > $scan_lockup_link_reach} {
        set box $launch_box
        incr moved
    }
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    incr count
}
puts "scan_lockup: $count lockup latches on scan links below $scan_lockup_slack ps of hold, $moved of them by the launching flop"
