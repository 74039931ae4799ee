# ==================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ==================================================================

source $flow_dir/scan_trace.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scan_tie_net [$block findNet scan_tie_lo]
if {$scan_tie_net eq "NULL"} {
    error "scan_stitch: net scan_tie_lo not found, the flops were not replaced"
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

set flops {}
foreach iterm [$scan_tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "scan_stitch: $flop_count scan flops for $scan_chains chains"
}

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

set mux [$block findInst $test_clock_mux]
if {$mux eq "NULL"} {
    error "scan_stitch: test clock mux $test_clock_mux not found"
}
set ring_flops [ring_domain_flops $mux]

set core_entries {}
set ring_entries {}
foreach entry $flops {
    if {[dict exists $ring_flops [[lindex $entry 0] getName]]} {
        lappend ring_entries $entry
    } else {
        lappend core_entries $entry
    }
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

proc distance {first second} {
    expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}
}

# Chain c takes the c-th band of core flops from the south. Within a band
# the chain runs east and back west through an even number of strips, so
# it starts and ends on the west side, next to the scan pins.
#
# In shift the ring domain is clocked through the test clock mux and its
# own tree, so each chain takes its share of the ring-domain flops as one
# segment at its head, and passes between the two trees once. The
# segment starts with its falling-edge flops: a rising-edge flop ahead of
# a falling-edge one would pass its new bit on half a period later, and
# the chain would shift two stages in one cycle.
set chain_length [expr {$flop_count / $scan_chains}]
set longer       [expr {$flop_count % $scan_chains}]
set ring_count   [llength $ring_entries]
set ring_share   [expr {$ring_count / $scan_chains}]
set ring_longer  [expr {$ring_count % $scan_chains}]
set core_by_y    [lsort -real -index 2 $core_entries]
set ring_by_y    [lsort -real -index 2 $ring_entries]
set chains       {}
set first        0
set ring_first   0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length      [expr {$chain_length + ($chain < $longer ? 1 : 0)}]
    set ring_length [expr {$ring_share + ($chain < $ring_longer ? 1 : 0)}]
    set core_length [expr {$length - $ring_length}]
    set band [lrange $core_by_y $first [expr {$first + $core_length - 1}]]
    incr first $core_length
    set segment [lsort -real -index 2 [lrange $ring_by_y $ring_first [expr {$ring_first + $ring_length - 1}]]]
    incr ring_first $ring_length

    set order {}
    set strip_first 0
    for {set strip 0} {$strip < $scan_strips} {incr strip} {
        set strip_length [expr {($core_length - $strip_first) / ($scan_strips - $strip)}]
        set cells [lrange $band $strip_first [expr {$strip_first + $strip_length - 1}]]
        incr strip_first $strip_length
        if {$strip % 2 == 0} {
            lappend order {*}[lsort -real -increasing -index 1 $cells]
        } else {
            lappend order {*}[lsort -real -decreasing -index 1 $cells]
        }
    }

    set falling {}
    set rising  {}
    foreach entry $segment {
        if {[string match SDFL* [[[lindex $entry 0] getMaster] getName]]} {
            lappend falling $entry
        } else {
            lappend rising $entry
        }
    }
    set order [concat $falling $rising $order]

    # The chain must not end on a synchronizer's first stage, whose
    # output would then reach a port unsynchronized
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp $sync_first_stage [[lindex $order $last 0] getName]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains $order
}
puts "scan_stitch: $ring_count ring-domain flops, one segment at the head of each chain"

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Ties and buffers left driving nothing go, back to the first cell
# whose output still has a load
proc remove_unloaded {net} {
    if {[$net getBTermCount] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach driver $drivers {
        set master [$driver getMaster]
        set outputs 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} {
                incr outputs
            } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {$outputs != 1 || [$master isSequential] || [$master isBlock]} {
            return
        }
    }
    foreach driver $drivers {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unloaded $input
    }
}

set chain_wire 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set x_previous 0.0
    set y_previous -1
    set wire 0.0
    foreach entry [lindex $chains $chain] {
        lassign $entry inst x y
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $block $inst QN]
        if {$y_previous >= 0} {
            set wire [expr {$wire + abs($x - $x_previous) + abs($y - $y_previous)}]
        }
        set x_previous $x
        set y_previous $y
    }

    # The port leaves its constant driver for the last flop's output
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_output eq "NULL"} {
        error "scan_stitch: port scan_out\[$chain\] not found"
    }
    set old_net [$scan_output getNet]
    if {$old_net ne "NULL"} {
        $scan_output disconnect
        remove_unloaded $old_net
    }
    $scan_output connect $previous

    puts [format "scan_stitch: chain %d  %5d flops  %8.0f um between flops  ends on %s" \
        $chain [llength [lindex $chains $chain]] $wire [[lindex $chains $chain end 0] getName]]
    set chain_wire [expr {$chain_wire + $wire}]
}

# ------------------------------------------------------------------
# Tie
# ------------------------------------------------------------------

if {[$scan_tie_net getITermCount] > 1} {
    error "scan_stitch: scan inputs left on scan_tie_lo"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $scan_tie_net

puts [format "scan_stitch: %d flops in %d chains, %.0f um between flops" \
    $flop_count $scan_chains $chain_wire]
