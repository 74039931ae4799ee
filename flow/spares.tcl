# ==================================================================
# spares.tcl
# Spare cell clusters on a regular grid
# ==================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------
# Cluster rows
# ------------------------------------------------------------------

# The cells are dealt widest first to the shortest of the cluster's rows
set spare_cells {}
foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: $master_name is not in the approved libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_cells [list ${kind}_$index $master [expr {[$master getWidth] / double($dbu)}]]
    }
}
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
    error "spares: $spare_tie_master is not in the approved libraries"
}
lappend spare_cells [list tie $tie_master [expr {[$tie_master getWidth] / double($dbu)}]]

set row_cells  [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0.0]
foreach cell [lsort -real -decreasing -index 2 $spare_cells] {
    set shortest 0
    for {set row 1} {$row < $spare_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
            set shortest $row
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}

# Taps may split a row, so the box allows for one tap a row
set tap_width   [expr {[[$db findMaster $tap_master] getWidth] / double($dbu)}]
set box_width   [expr {[tcl::mathfunc::max {*}$row_widths] + $tap_width + 2 * $site_width}]
set box_height  [expr {$spare_rows * $row_height}]

# ------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------

set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
set keep_outs  {}
set halo_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lassign [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] x0 y0 x1 y1
        lappend halo_boxes [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
                                 [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
        lappend keep_outs [list [expr {$x0 - $halo_x - $spare_macro_clear}] [expr {$y0 - $halo_y - $spare_macro_clear}] \
                                [expr {$x1 + $halo_x + $spare_macro_clear}] [expr {$y1 + $halo_y + $spare_macro_clear}]]
    }
}

set free_lx [expr {$core_lx + $spare_edge_clear}]
set free_ly [expr {$core_ly + $spare_spine_clear}]
set free_ux [expr {$core_ux - $spare_edge_clear}]
set free_uy [expr {$core_uy - $spare_edge_clear}]

proc overlaps_keep_out {x0 y0 x1 y1} {
    foreach box $::keep_outs {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 1
        }
    }
    return 0
}

# Width of the gap through a point between the halos of two macros,
# along x or along y, or -1 where no macro bounds it on both sides
proc channel_width {x y axis} {
    set low  {}
    set high {}
    foreach box $::halo_boxes {
        lassign $box kx0 ky0 kx1 ky1
        if {$axis eq "x" && $y > $ky0 && $y < $ky1} {
            lassign [list $kx0 $kx1 $x] near_low near_high point
        } elseif {$axis eq "y" && $x > $kx0 && $x < $kx1} {
            lassign [list $ky0 $ky1 $y] near_low near_high point
        } else {
            continue
        }
        if {$near_high <= $point && ($low eq {} || $near_high > $low)} {
            set low $near_high
        }
        if {$near_low >= $point && ($high eq {} || $near_low < $high)} {
            set high $near_low
        }
    }
    if {$low eq {} || $high eq {}} {
        return -1
    }
    return [expr {$high - $low}]
}

proc in_channel {x y} {
    foreach axis {x y} {
        set width [channel_width $x $y $axis]
        if {$width >= 0 && $width < $::spare_channel_min} {
            return 1
        }
    }
    return 0
}

# A cluster box with its lower left corner on a site and a row
proc cluster_fits {x0 y0} {
    set x1 [expr {$x0 + $::box_width}]
    set y1 [expr {$y0 + $::box_height}]
    if {$x0 < $::free_lx || $y0 < $::free_ly || $x1 > $::free_ux || $y1 > $::free_uy} {
        return 0
    }
    if {[overlaps_keep_out $x0 $y0 $x1 $y1]} {
        return 0
    }
    expr {![in_channel $x0 $y0] && ![in_channel $x1 $y1] && ![in_channel $x0 $y1] && ![in_channel $x1 $y0]}
}

# ------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------

# Each grid point takes the free place nearest to it within its own
# pitch square, searched on the site and row grid
set half_pitch [expr {$spare_pitch / 2.0}]
set search_x   [expr {int($half_pitch / $site_width)}]
set search_y   [expr {int($half_pitch / $row_height)}]
set places {}
set column 0
for {set grid_x [expr {$core_lx + $half_pitch}]} {$grid_x < $core_ux} {set grid_x [expr {$grid_x + $spare_pitch}]} {
    set row 0
    for {set grid_y [expr {$core_ly + $half_pitch}]} {$grid_y < $core_uy} {set grid_y [expr {$grid_y + $spare_pitch}]} {
        set base_x [expr {$core_lx + round(($grid_x - $box_width / 2.0 - $core_lx) / $site_width) * $site_width}]
        set base_y [expr {$core_ly + round(($grid_y - $box_height / 2.0 - $core_ly) / $row_height) * $row_height}]
        set best {}
        for {set step_x -$search_x} {$step_x <= $search_x} {incr step_x} {
            set x0 [expr {$base_x + $step_x * $site_width}]
            for {set step_y -$search_y} {$step_y <= $search_y} {incr step_y} {
                set y0 [expr {$base_y + $step_y * $row_height}]
                set shift [expr {abs($step_x * $site_width) + abs($step_y * $row_height)}]
                if {[llength $best] > 0 && $shift >= [lindex $best 0]} {
                    continue
                }
                if {[cluster_fits $x0 $y0]} {
                    set best [list $shift $x0 $y0]
                }
            }
        }
        set name [format "x%02dy%02d" $column $row]
        if {[llength $best] == 0} {
            puts "spares: grid point $name at [format {%.1f %.1f} $grid_x $grid_y] has no free place in its square"
        } else {
            lappend places [list $name $grid_x $grid_y {*}[lrange $best 1 2] [lindex $best 0]]
        }
        incr row
    }
    incr column
}

# ------------------------------------------------------------------
# Cells, ties and status
# ------------------------------------------------------------------

# Fixed sites in each row of a cluster, the taps, which the cells step over
proc fixed_spans {y0 y1} {
    set spans {}
    foreach inst [$::block getInsts] {
        if {![string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set ly [expr {[$box yMin] / double($::dbu)}]
        if {$ly >= $y0 - 1e-6 && $ly < $y1 - 1e-6} {
            lappend spans [list $ly [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
        }
    }
    return $spans
}

proc row_orient {y} {
    set dbu_y [expr {round($y * $::dbu)}]
    foreach row [$::block getRows] {
        if {[lindex [$row getOrigin] 1] == $dbu_y} {
            return [$row getOrient]
        }
    }
    error "spares: no row at y = $y"
}

set spare_count 0
set report [open $reports_dir/3_spares.txt w]
puts $report [format "%-8s %8s %8s %8s %8s %6s" cluster grid_x grid_y x y shift]
foreach place $places {
    lassign $place name grid_x grid_y x0 y0 shift
    puts $report [format "%-8s %8.2f %8.2f %8.2f %8.2f %6.2f" $name $grid_x $grid_y $x0 $y0 $shift]

    set tie_net [odb::dbNet_create $block "spare_${name}_tie_net"]
    set spans [fixed_spans $y0 [expr {$y0 + $box_height}]]
    for {set row 0} {$row < $spare_rows} {incr row} {
        set y [expr {$y0 + $row * $row_height}]
        set orient [row_orient $y]
        set x $x0
        foreach cell [lindex $row_cells $row] {
            lassign $cell suffix master width
            foreach span $spans {
                lassign $span span_y span_x0 span_x1
                if {abs($span_y - $y) < 1e-6 && $x < $span_x1 - 1e-6 && $x + $width > $span_x0 + 1e-6} {
                    set x $span_x1
                }
            }
            if {$suffix eq "tie"} {
                set inst_name "spare_${name}_tie"
            } else {
                set inst_name "spare_${name}_$suffix"
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$suffix eq "tie"} {
                    $iterm connect $tie_net
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            # The tree builder stops on a dont_touch flop, so the flops
            # are held from the end of the clock tree stage
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            if {$suffix ne "tie"} {
                incr spare_count
            }
            set x [expr {$x + $width}]
        }
    }
    $tie_net setDoNotTouch 1
}
close $report
global_connect

puts [format "spares: %d clusters, %d spares and %d tie cells, box %.2f x %.2f um" \
    [llength $places] $spare_count [llength $places] $box_width $box_height]
