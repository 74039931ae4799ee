# ==================================================================
# check_spares.tcl
# Spare cells by kind and cluster, ties, keep-outs and reach
# ==================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/scan_trace.tcl

# A metal-only fix lists the spares that it uses in its own settings
set spare_fix [setting_from_env SPARE_FIX ""]
if {$spare_fix ne ""} {
    source $spare_fix
}

set spare_db [setting_from_env SPARE_DB $results_dir/3_place.odb]
if {![file exists $spare_db]} {
    puts "check_spares: FAIL, $spare_db not found"
    exit 1
}
read_db $spare_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}

proc pass {text} {
    puts "ok    $text"
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------
# Spares by cluster
# ------------------------------------------------------------------

set expected {}
set cluster_size 0
foreach {kind master count} $spare_mix {
    dict set expected $kind [list $master $count]
    incr cluster_size $count
}

set clusters {}
set logic {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match ${spare_prefix}* $name]} {
        if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            lappend logic $inst
        }
        continue
    }
    if {![regexp "^${spare_prefix}(x\[0-9\]+y\[0-9\]+)_(.+)\$" $name -> cluster suffix]} {
        miss "names: $name does not read spare_<cluster>_<kind>_<n>"
        continue
    }
    dict lappend clusters $cluster [list $inst $suffix]
}

set counted 0
set kind_misses 0
dict for {cluster members} $clusters {
    set found {}
    set ties 0
    foreach member $members {
        lassign $member inst suffix
        set master [[$inst getMaster] getName]
        if {$suffix eq "tie"} {
            if {$master ne $spare_tie_master} {
                miss "kinds: [$inst getName] is $master, not $spare_tie_master"
            }
            incr ties
            continue
        }
        if {![regexp {^(.+)_([0-9]+)$} $suffix -> kind index] || ![dict exists $expected $kind]} {
            miss "kinds: [$inst getName] is of no kind of the mix"
            incr kind_misses
            continue
        }
        if {$master ne [lindex [dict get $expected $kind] 0]} {
            miss "kinds: [$inst getName] is $master, not [lindex [dict get $expected $kind] 0]"
            incr kind_misses
        }
        dict incr found $kind
        incr counted
    }
    dict for {kind entry} $expected {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != [lindex $entry 1]} {
            miss "kinds: cluster $cluster holds $have $kind, not [lindex $entry 1]"
            incr kind_misses
        }
    }
    if {$ties != 1} {
        miss "kinds: cluster $cluster holds $ties tie cells, not 1"
        incr kind_misses
    }
}
if {[dict size $clusters] == 0} {
    miss "kinds: no spare cell in the design"
} elseif {$kind_misses == 0} {
    pass "kinds: [dict size $clusters] clusters of $cluster_size spares and a tie cell, $counted spares"
}

# ------------------------------------------------------------------
# Ties, outputs, chains and clocks
# ------------------------------------------------------------------

set before $misses
dict for {cluster members} $clusters {
    set tie_net [$block findNet "${spare_prefix}${cluster}_tie_net"]
    if {$tie_net eq "NULL"} {
        miss "ties: cluster $cluster has no net ${spare_prefix}${cluster}_tie_net"
        continue
    }
    if {![$tie_net isDoNotTouch]} {
        miss "ties: [$tie_net getName] is not dont_touch"
    }
    set drivers [lmap iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        [$iterm getInst] getName
    }]
    if {$drivers ne [list "${spare_prefix}${cluster}_tie"] || [$tie_net getBTermCount] > 0} {
        miss "ties: [$tie_net getName] is driven by {$drivers}, not by the cluster's tie cell alone"
    }
    foreach iterm [$tie_net getITerms] {
        set owner [[$iterm getInst] getName]
        if {![string match "${spare_prefix}${cluster}_*" $owner]} {
            miss "ties: [$tie_net getName] reaches $owner outside its cluster"
        }
    }
    foreach member $members {
        lassign $member inst suffix
        if {[$inst getName] in $spare_used} {
            if {[is_free_spare $inst]} {
                miss "ties: [$inst getName] is listed as used but still free"
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                miss "clocks: $pin is on clock net [$net getName]"
            }
            if {$suffix eq "tie"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    miss "outputs: $pin drives [$net getName]"
                }
            } elseif {$net eq "NULL" || [$net getName] ne [$tie_net getName]} {
                set where [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
                miss "ties: $pin is on $where, not on its cluster's tie net"
            }
        }
    }
}
foreach name $spare_used {
    if {[$block findInst $name] eq "NULL"} {
        miss "ties: used spare $name not found"
    }
}
if {$misses == $before && [dict size $clusters] > 0} {
    pass "ties: every free spare input on its cluster's tie net, every output open, [llength $spare_used] spares used"
}

# A spare on a chain would take SI or drive a scan input or port, which
# the tie and open output rules already bar. The chains are traced by
# the floorplan check's tracer as well.
set before $misses
set chained 0
set flop_limit [llength [$block getInsts]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_chain $block $chain $flop_limit] flops end problem
    if {$problem ne ""} {
        miss "chains: $problem"
    }
    foreach inst $flops {
        incr chained
        if {[string match ${spare_prefix}* [$inst getName]] && [$inst getName] ni $spare_used} {
            miss "chains: [$inst getName] lies on chain $chain"
        }
    }
}
if {$misses == $before} {
    pass "chains: no spare among the $chained flops of the $scan_chains chains"
}

# ------------------------------------------------------------------
# Placement status
# ------------------------------------------------------------------

set before $misses
dict for {cluster members} $clusters {
    foreach member $members {
        lassign $member inst suffix
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "status: [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {$suffix ne "tie" && ![$inst isDoNotTouch]} {
            # Flops are held from the end of the clock tree stage
            set before_tree [expr {[$block findInst clock_trunk_root] eq "NULL"}]
            if {!([[$inst getMaster] isSequential] && $before_tree)} {
                miss "status: [$inst getName] is not dont_touch"
            }
        }
    }
}
if {$misses == $before && [dict size $clusters] > 0} {
    pass "status: every spare fixed and dont_touch"
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set core    [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

set boxes {}
dict for {cluster members} $clusters {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach member $members {
        set box [[lindex $member 0] getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    dict set boxes $cluster [list $x0 $y0 $x1 $y1]
}

lassign $macro_halo halo_x halo_y
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend halos [list [$inst getName] \
            [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
            [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
    }
}

set before $misses
set clear $spare_macro_clear
dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach halo $halos {
        lassign $halo macro hx0 hy0 hx1 hy1
        if {$x0 < $hx1 + $clear && $x1 > $hx0 - $clear && $y0 < $hy1 + $clear && $y1 > $hy0 - $clear} {
            miss "keep-outs: cluster $cluster within $clear um of the halo of $macro"
        }
    }
    if {$y0 < $core_ly + $spare_spine_clear} {
        miss "keep-outs: cluster $cluster in the clock spine strip"
    }
    if {$x0 < $core_lx + $spare_edge_clear || $x1 > $core_ux - $spare_edge_clear
            || $y1 > $core_uy - $spare_edge_clear} {
        miss "keep-outs: cluster $cluster within $spare_edge_clear um of the core edge"
    }

    # Gap between the halos that bound the cluster on both sides
    foreach axis {x y} {
        set low  {}
        set high {}
        foreach halo $halos {
            lassign $halo macro hx0 hy0 hx1 hy1
            if {$axis eq "x" && $hy0 < $y1 && $hy1 > $y0} {
                if {$hx1 <= $x0 && ($low eq {} || $hx1 > $low)} { set low $hx1 }
                if {$hx0 >= $x1 && ($high eq {} || $hx0 < $high)} { set high $hx0 }
            } elseif {$axis eq "y" && $hx0 < $x1 && $hx1 > $x0} {
                if {$hy1 <= $y0 && ($low eq {} || $hy1 > $low)} { set low $hy1 }
                if {$hy0 >= $y1 && ($high eq {} || $hy0 < $high)} { set high $hy0 }
            }
        }
        if {$low ne {} && $high ne {} && $high - $low < $spare_channel_min} {
            miss [format "keep-outs: cluster %s in a channel of %.1f um along %s" $cluster [expr {$high - $low}] $axis]
        }
    }
}

# Trunk cells stand clear of every cluster
set trunk_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|sram)_} [$inst getName]]} {
        continue
    }
    incr trunk_cells
    set box [$inst getBBox]
    dict for {cluster cluster_box} $boxes {
        lassign $cluster_box x0 y0 x1 y1
        if {[microns [$box xMin]] < $x1 + 1.0 && [microns [$box xMax]] > $x0 - 1.0
                && [microns [$box yMin]] < $y1 + 1.0 && [microns [$box yMax]] > $y0 - 1.0} {
            miss "keep-outs: trunk cell [$inst getName] within 1 um of cluster $cluster"
        }
    }
}
if {$misses == $before && [dict size $boxes] > 0} {
    pass "keep-outs: no cluster in a macro keep-out, channel, the spine strip or beside $trunk_cells trunk cells"
}

# ------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------

set centres [dict values [dict map {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]]
set worst 0.0
set worst_cell ""
set far 0
if {[llength $centres] > 0} {
    foreach inst $logic {
        set box [$inst getBBox]
        set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell [$inst getName]
        }
        if {$nearest > $spare_reach} {
            if {[incr far] <= 5} {
                miss [format "reach: %s is %.1f um from the nearest cluster" [$inst getName] $nearest]
            }
        }
    }
}
if {[llength $logic] == 0} {
    miss "reach: no logic cell in the design"
} elseif {$far > 0} {
    miss "reach: logic cells farther than $spare_reach um from a cluster ($far of [llength $logic])"
} elseif {[llength $centres] > 0} {
    pass [format "reach: %d logic cells within %.1f um of a cluster (limit %.1f, worst %s)" \
        [llength $logic] $worst $spare_reach $worst_cell]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$misses > 0} {
    puts "check_spares: FAIL, $misses misses"
    exit 1
}
puts "check_spares: PASS"
exit 0
