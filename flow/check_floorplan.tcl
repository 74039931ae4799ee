# ==================================================================
# check_floorplan.tcl
# Placed design and settings against floorplan and scan targets
# ==================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/macro_roles.tcl
source $flow_dir/scan_trace.tcl

set floorplan_def [setting_from_env FLOORPLAN_DEF $results_dir/2_floorplan.def]
set placed_def    [setting_from_env PLACED_DEF    $results_dir/3_place.def]

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set target_utilization  0.52
set target_core         {289.980 144.990}
set target_aspect       2.0
set target_chains       8
set target_layers       {M2 M7}
set least_halo          2.0
set stack_gap_limit     2.0
set channel_width       30.0
set ring_x              200.0
set ring_reach          15.0
set clock_reach         10.0

# Column, macros from south to north, orientation, flush edge
set target_columns {
    W1  {follow1 follow0}  MY  north
    W2  {follow3 follow2}  R0  north
    W3  {store0 reach}     MY  south
    W4  {store1}           R0  south
    W5  {bucket}           MY  south
}

# Port pattern, edge and the limit along that edge, if any
set target_pins {
    payload_*    east   {}
    match_*      east   {}
    ring_in_*    north  ring
    ring_clk     north  ring
    ring_rst_n   north  ring
    ring_out_*   south  ring
    core_clk     south  clock
    core_rst_n   south  clock
    scan_*       west   {}
}

set misses 0
proc miss {text} {
    incr ::misses
    puts "MISS  $text"
}
proc pass {text} {
    puts "ok    $text"
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set before $misses
if {abs($core_utilization - $target_utilization) > 1e-9} {
    miss "settings: utilization $core_utilization, target $target_utilization"
}
if {abs(1.0 / $core_aspect - $target_aspect) > 1e-9} {
    miss "settings: aspect [expr {1.0 / $core_aspect}]:1, target $target_aspect:1"
}
if {$scan_chains != $target_chains} {
    miss "settings: $scan_chains scan chains, target $target_chains"
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
lassign [split $signal_layers -] signal_low signal_high
lassign [split $clock_layers -] clock_low clock_high
if {[list $signal_low $signal_high] ne $target_layers} {
    miss "settings: signal layers $signal_layers, target [join $target_layers -]"
}
if {[lsearch $layer_order $clock_low] < [lsearch $layer_order [lindex $target_layers 0]]
        || [lsearch $layer_order $clock_high] > [lsearch $layer_order [lindex $target_layers 1]]} {
    miss "settings: clock layers $clock_layers outside [join $target_layers -]"
}
if {[lindex $macro_halo 0] < $least_halo || [lindex $macro_halo 1] < $least_halo} {
    miss "settings: macro halo {$macro_halo} under $least_halo um"
}
if {$misses == $before} {
    pass "settings: utilization, aspect, chains, layers and halo"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach path [list $floorplan_def $placed_def] {
    if {![file exists $path]} {
        error "$path not found"
    }
}
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
}
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set ${name}_lx [expr {[$box xMin] / $dbu}]
    set ${name}_ly [expr {[$box yMin] / $dbu}]
    set ${name}_ux [expr {[$box xMax] / $dbu}]
    set ${name}_uy [expr {[$box yMax] / $dbu}]
}
set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# ------------------------------------------------------------------
# Outline and utilization at the floorplan
# ------------------------------------------------------------------

foreach {name width height} [list core $core_width $core_height \
        die [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]] {
    set ratio [expr {$width / $height}]
    if {abs($ratio - $target_aspect) > 0.005 * $target_aspect} {
        miss "outline: $name [format {%.3f x %.3f} $width $height] um is [format %.3f $ratio]:1"
    } else {
        pass "outline: $name [format {%.3f x %.3f} $width $height] um"
    }
}

# Outline fixed at RTL freeze
lassign $target_core frozen_width frozen_height
if {abs($core_width - $frozen_width) > 0.001 || abs($core_height - $frozen_height) > 0.001} {
    miss "outline: core [format {%.3f x %.3f} $core_width $core_height] um, frozen at $frozen_width x $frozen_height um"
} else {
    pass "outline: core as frozen at RTL freeze"
}

# The floorplan's own netlist is read from its DEF text; taps and end
# caps do not count, as in the sizing.
set floorplan_area 0.0
set inside 0
set channel [open $floorplan_def]
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        if {$master_name eq $tap_master} {
            continue
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "$floorplan_def: master $master_name not in the LEF files"
        }
        set floorplan_area [expr {$floorplan_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
}
close $channel
set utilization [expr {$floorplan_area / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 0.005} {
    miss "utilization: [format %.3f $utilization] at the floorplan, target $target_utilization"
} else {
    pass "utilization: [format %.3f $utilization] at the floorplan"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set macro_by_key [find_macros $block $macro_roles]
proc box_of {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[$inst getBlock] getDbUnitsPerMicron])}]
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                 [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set before $misses
set column_boxes {}
foreach {column keys orient flush} $target_columns {
    set first [box_of [dict get $macro_by_key [lindex $keys 0]]]
    set y [lindex $first 1]
    foreach key $keys {
        set inst [dict get $macro_by_key $key]
        lassign [box_of $inst] x0 y0 x1 y1
        if {[$inst getOrient] ne $orient} {
            miss "macros: $key is [$inst getOrient], target $orient"
        }
        if {abs($x0 - [lindex $first 0]) > 0.001 || $y0 < $y - 0.001 || $y0 - $y > $stack_gap_limit} {
            miss "macros: $key is out of column $column or out of order"
        }
        if {![$inst isFixed]} {
            miss "macros: $key is not fixed"
        }
        set y $y1
    }
    if {$flush eq "south" && ([lindex $first 1] < $core_ly || [lindex $first 1] - $core_ly > 0.048)} {
        miss "macros: column $column does not start at the south core edge"
    }
    if {$flush eq "north" && $core_uy - $y > 0.048} {
        miss "macros: column $column ends [format %.3f [expr {$core_uy - $y}]] um below the north core edge"
    }
    dict set column_boxes $column [list [lindex $first 0] [lindex $first 1] [lindex $first 2] $y]
}
set west_edges {}
foreach {column keys orient flush} $target_columns {
    lappend west_edges [lindex [dict get $column_boxes $column] 0]
}
if {$west_edges ne [lsort -real $west_edges]} {
    miss "macros: columns are not in order from west to east"
}
if {abs([lindex [dict get $column_boxes W1] 0] - $core_lx) > 0.001} {
    miss "macros: column W1 is not on the west core edge"
}
foreach {west east} {W1 W2 W3 W4} {
    set gap [expr {[lindex [dict get $column_boxes $east] 0] - [lindex [dict get $column_boxes $west] 2]}]
    if {abs($gap - $channel_width) > 0.1} {
        miss "macros: channel between $west and $east is [format %.2f $gap] um, target $channel_width"
    }
}
set bucket_west [lindex [dict get $column_boxes W5] 0]
foreach key {cache0 cache1} {
    lassign [box_of [dict get $macro_by_key $key]] x0
    if {$x0 < $bucket_west} {
        miss "macros: $key lies west of the hit region"
    }
}
if {$misses == $before} {
    pass "macros: columns, order, orientation and flush edges"
}

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
set keep_outs {}
dict for {key inst} $macro_by_key {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keep_outs [list $key [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
                                 [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach keep_out $keep_outs {
        lassign $keep_out key kx0 ky0 kx1 ky1
        if {$x0 < $kx1 - 1e-6 && $x1 > $kx0 + 1e-6 && $y0 < $ky1 - 1e-6 && $y1 > $ky0 + 1e-6} {
            if {[incr intruders] <= 5} {
                miss "keep-outs: [$inst getName] inside the keep-out of $key"
            }
        }
    }
}
foreach first $keep_outs {
    foreach second $keep_outs {
        lassign $first akey ax0 ay0 ax1 ay1
        lassign $second bkey bx0 by0 bx1 by1
        if {[string compare $akey $bkey] >= 0} {
            continue
        }
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0) - 2 * $halo_x}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0) - 2 * $halo_y}]
        if {$overlap_x > 1e-6 && $overlap_y > 1e-6} {
            miss "keep-outs: macros $akey and $bkey overlap"
        }
    }
}
if {$intruders == 0} {
    pass "keep-outs: no cell within $halo_x um of a macro"
} else {
    miss "keep-outs: $intruders cells within a macro keep-out"
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set layer_limit [lsearch $layer_order [lindex $target_layers 1]]
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    foreach {pattern pattern_edge stretch} $target_pins {
        if {[string match $pattern $name]} {
            set edge $pattern_edge
            break
        }
    }
    if {$edge eq ""} {
        miss "pins: $name has no target edge"
        incr pin_misses
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        miss "pins: $name is not placed"
        incr pin_misses
        continue
    }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x0 [expr {[$shape xMin] / $dbu}]
            set y0 [expr {[$shape yMin] / $dbu}]
            set x1 [expr {[$shape xMax] / $dbu}]
            set y1 [expr {[$shape yMax] / $dbu}]
            set on [dict create \
                west  [expr {abs($x0 - $die_lx) < 1e-6}] \
                east  [expr {abs($x1 - $die_ux) < 1e-6}] \
                south [expr {abs($y0 - $die_ly) < 1e-6}] \
                north [expr {abs($y1 - $die_uy) < 1e-6}]]
            set x [expr {($x0 + $x1) / 2.0}]
            set problem ""
            if {![dict get $on $edge]} {
                set problem "not on the $edge edge"
            } elseif {$stretch eq "ring" && abs($x - $ring_x) > $ring_reach} {
                set problem "at x = [format %.2f $x] um, beyond $ring_reach um of x = $ring_x"
            } elseif {$stretch eq "clock" && $x - $die_lx > $clock_reach} {
                set problem "at x = [format %.2f $x] um, beyond $clock_reach um of the corner"
            } elseif {[lsearch $layer_order $layer] > $layer_limit} {
                set problem "on $layer"
            }
            if {$problem ne ""} {
                miss "pins: $name $problem"
                incr pin_misses
            }
        }
    }
}
if {$pin_misses == 0} {
    pass "pins: every port on its edge"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Free spare flops are tied off and on no chain, and the spare check
# counts them
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![is_free_spare $inst]} {
        incr scan_flops
    }
}

# Ring-domain flops
set ring_flops {}
set mux [$block findInst $test_clock_mux]
if {$mux eq "NULL"} {
    miss "chains: test clock mux $test_clock_mux not found"
} else {
    set ring_flops [ring_domain_flops $mux]
}

set before $misses
set edge_links 0
set lengths {}
set stitched 0
set segments {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    lassign [trace_chain $block $chain $scan_flops] flops end problem
    if {$problem ne ""} {
        miss "chains: $problem"
        if {[llength $flops] == 0} {
            continue
        }
    } elseif {$end ne "scan_out\[$chain\]"} {
        miss "chains: chain $chain ends on $end"
    }
    # A falling-edge flop after a rising-edge one would take its
    # neighbour's new bit, and the chain would shift two stages at once
    set previous_falling 1
    foreach item $flops {
        set falling [string match SDFL* [[$item getMaster] getName]]
        if {$falling && !$previous_falling} {
            incr edge_links
        }
        set previous_falling $falling
    }

    set in_ring 0
    set ring_segments 0
    foreach item $flops {
        if {[dict exists $ring_flops [$item getName]]} {
            if {!$in_ring} {
                incr ring_segments
            }
            set in_ring 1
        } else {
            set in_ring 0
        }
    }
    set length [llength $flops]
    set last [lindex $flops end]
    if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
        miss "chains: chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    lappend segments $ring_segments
    incr stitched $length
    if {$ring_segments > 1} {
        miss "chains: chain $chain passes into the ring domain $ring_segments times"
    }
}
if {[llength $lengths] == $target_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        miss "chains: lengths {$lengths} differ by $spread flops"
    }
}
if {$stitched != $scan_flops} {
    miss "chains: $stitched of $scan_flops scan flops on the chains"
}
if {$edge_links > 0} {
    miss "chains: $edge_links scan links from a rising-edge to a falling-edge flop"
}
if {$misses == $before} {
    pass "chains: lengths {$lengths}, ring-domain segments {$segments}"
}

# ------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------

# Functional constraints drop the hold check on SI because scan_en holds
# every scan flop on D. That needs SE driven from scan_en through buffers
# and pairs of inverters alone, never through logic or an odd number of
# inverters.
set reached  {}
set inverted {}
set bterm [$block findBTerm $scan_enable_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    miss "scan enable: port $scan_enable_port drives nothing"
} else {
    set nets [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry current parity
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                if {$parity} {
                    dict set inverted [$inst getName] 1
                } else {
                    dict set reached [$inst getName] 1
                }
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set next [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [list [$output getNet] $next]
                    }
                }
            }
        }
    }
}
set unreached {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $reached [$inst getName]]
            && ![is_free_spare $inst]} {
        lappend unreached [$inst getName]
    }
}
if {[dict size $inverted] > 0} {
    miss "scan enable: [dict size $inverted] scan flops take SE inverted"
    puts "      such as [lindex [dict keys $inverted] 0]"
}
if {[llength $unreached] > 0} {
    miss "scan enable: [llength $unreached] scan flops take SE from elsewhere"
    puts "      such as [lindex $unreached 0]"
} elseif {$scan_flops > 0 && [dict size $inverted] == 0} {
    pass "scan enable: $scan_flops scan flops take SE from $scan_enable_port through buffers"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$misses > 0} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
