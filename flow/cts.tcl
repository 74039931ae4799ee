# ==================================================================
# cts.tcl
# Core clock trunk, leaf clusters and timing repair
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
open_stage cts [list $sdc_file $results_dir/3_place.odb]

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

read_libraries slow fast
read_stage $results_dir/3_place.odb scenes

# The platform prices clock wires at 51 ohm/um, so the leaf clusters
# are estimated on M5 (19 ohm/um), where they are routed
set_wire_rc -clock -layer $leaf_wire_layer
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust
set_dont_use $place_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Nets made here are clock nets, so that estimates price them as such
proc clock_net_create {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# ------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------

# Split a list of weighted items {object x y weight} into equal shares
# along one axis (1 for x, 2 for y)
proc split_even {items axis parts} {
    set total 0
    foreach item $items {
        incr total [lindex $item 3]
    }
    set groups {}
    set group  {}
    set done   0
    set part   1
    foreach item [lsort -real -index $axis $items] {
        if {$part < $parts && $done >= $total * $part / double($parts)} {
            lappend groups $group
            set group {}
            incr part
        }
        lappend group $item
        incr done [lindex $item 3]
    }
    lappend groups $group
    return $groups
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    set total 0
    foreach item $items {
        lassign $item object item_x item_y weight
        set x [expr {$x + $item_x * $weight}]
        set y [expr {$y + $item_y * $weight}]
        incr total $weight
    }
    list [expr {$x / $total}] [expr {$y / $total}]
}

# Passes of nearest-centre assignment make groups compact. A centre
# whose group has reached the weight limit takes no more items.
proc compact_groups {groups passes limit} {
    set items [concat {*}$groups]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set centers [lmap group $groups {centroid $group}]
        set members {}
        set loads   {}
        foreach item $items {
            lassign $item object x y weight
            set ranked {}
            set index  0
            foreach center $centers {
                lassign $center center_x center_y
                lappend ranked [list $index [expr {abs($x - $center_x) + abs($y - $center_y)}]]
                incr index
            }
            set ranked [lsort -real -index 1 $ranked]
            set best [lindex $ranked 0 0]
            foreach entry $ranked {
                set index [lindex $entry 0]
                if {![dict exists $loads $index] || [dict get $loads $index] + $weight <= $limit} {
                    set best $index
                    break
                }
            }
            dict lappend members $best $item
            dict incr loads $best $weight
        }
        set groups [dict values $members]
    }
    return $groups
}

# A clock gate drives its registers without a tree of its own, which
# would make its branch deeper than the rest. A gate with more registers
# than one gate can drive is copied, one copy for each group of
# registers by location, and every copy takes the same enables. Gates
# with more than a few registers take the stronger cell.
set clock_net   [$block findNet core_clk]
set copy_count  0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set gated [driven_net $gate]
    if {$gated eq "NULL"} {
        continue
    }
    if {[llength [$gated getITerms]] - 1 > $gate_strong_loads} {
        $gate swapMaster [$db findMaster $gate_strong_cell]
    }
    set loads {}
    foreach load [$gated getITerms] {
        if {![$load isOutputSignal]} {
            lappend loads [list $load {*}[inst_center [$load getInst]] 1]
        }
    }
    if {[llength $loads] <= $gate_copy_limit} {
        continue
    }
    set parts   [expr {int(ceil([llength $loads] / double($gate_copy_size)))}]
    set columns [expr {max(1, int(round(sqrt($parts))))}]
    set rows    [expr {int(ceil($parts / double($columns)))}]
    set groups  {}
    foreach column [split_even $loads 1 $columns] {
        lappend groups {*}[split_even $column 2 $rows]
    }
    set groups [compact_groups $groups $tap_group_passes $gate_copy_limit]
    place_inst -name [$gate getName] -location [centroid [lindex $groups 0]] -status PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set name "[$gate getName]_copy$index"
        place_inst -name $name -cell [[$gate getMaster] getName] \
            -location [centroid $group] -status PLACED
        set copy [$block findInst $name]
        foreach pin [$gate getITerms] {
            if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$pin isOutputSignal]} {
                set copy_net [clock_net_create "[$gated getName]_copy$index"]
                [$copy findITerm [[$pin getMTerm] getName]] connect $copy_net
            } else {
                [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
        }
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $copy_net
        }
        incr copy_count
    }
    puts "cts: [$gate getName] clocks [llength $loads] registers, split in [llength $groups]"
}
puts "cts: $copy_count clock gate copies"

# ------------------------------------------------------------------
# Core clock sinks
# ------------------------------------------------------------------

# Each load of the port net counts with the registers behind it, so a
# clock gate weighs as much as its gated flops. With the trunk, SRAM
# clock pins take drivers of their own on the ribs (below). Without it
# they stay sinks of the register tree, placed where their pins are.
set sinks      {}
set sram_pins  {}
set gated_nets {}
set mux_pin    NULL
foreach iterm [$clock_net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set weight 1
    if {$clock_trunk && [$inst getName] eq $test_clock_mux} {
        set mux_pin $iterm
        continue
    }
    if {[$master isBlock]} {
        set box [$iterm getBBox]
        set pin_sink [list $iterm \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $weight]
        lappend sram_pins $pin_sink
        if {!$clock_trunk} {
            lappend sinks $pin_sink
        }
        continue
    }
    if {[string match ICG* [$master getName]]} {
        set gated [driven_net $inst]
        if {$gated ne "NULL"} {
            lappend gated_nets $gated
            set weight [expr {max(1, [llength [$gated getITerms]] - 1)}]
        }
    }
    lappend sinks [list $iterm {*}[inst_center $inst] $weight]
}
set sink_weight 0
foreach sink $sinks {
    incr sink_weight [lindex $sink 3]
}
puts "cts: [llength $sinks] loads of core_clk, $sink_weight registers, [llength $gated_nets] clock gates, [llength $sram_pins] SRAM clock pins"

# ------------------------------------------------------------------
# Tap groups
# ------------------------------------------------------------------

# Macros with a clearance, which trunk cells stay out of
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {[$box xMin] / double($dbu) - $trunk_macro_clear}] \
            [expr {[$box yMin] / double($dbu) - $trunk_macro_clear}] \
            [expr {[$box xMax] / double($dbu) + $trunk_macro_clear}] \
            [expr {[$box yMax] / double($dbu) + $trunk_macro_clear}]]
    }
}

# Spare clusters with the same clearance, so that no trunk cell stands
# beside or among the spares
set spare_boxes {}
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set cluster [lindex [split [$inst getName] _] 1]
    if {![dict exists $spare_boxes $cluster]} {
        dict set spare_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $spare_boxes $cluster] x0 y0 x1 y1
    dict set spare_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
dict for {cluster box} $spare_boxes {
    lassign $box x0 y0 x1 y1
    lappend macro_boxes [list \
        [expr {$x0 / double($dbu) - $trunk_macro_clear}] \
        [expr {$y0 / double($dbu) - $trunk_macro_clear}] \
        [expr {$x1 / double($dbu) + $trunk_macro_clear}] \
        [expr {$y1 / double($dbu) + $trunk_macro_clear}]]
}

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Move a point to the nearest edge of any macro clearance that holds it
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box lx ly ux uy
        if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
            continue
        }
        set moves {}
        foreach {to_x to_y} [list $lx $y $ux $y $x $ly $x $uy] {
            if {$to_x < $::core_lx || $to_x > $::core_ux || $to_y < $::core_ly || $to_y > $::core_uy} {
                continue
            }
            lappend moves [list [expr {abs($to_x - $x) + abs($to_y - $y)}] $to_x $to_y]
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# Tap groups start from a grid of equal shares, which a few passes of
# nearest-centre assignment then make compact. Compact groups give the
# taps' clusters similar depths. The groups are then dealt to the ribs
# from west to east.
set groups {}
foreach column [split_even $sinks 1 $trunk_columns] {
    lappend groups {*}[split_even $column 2 $trunk_rows]
}
set groups [compact_groups $groups $tap_group_passes 1e9]

set by_x    [lsort -real -index 1 [lmap group $groups {list $group {*}[centroid $group]}]]
set columns {}
foreach share [split_even [lmap entry $by_x {list [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] 1}] 1 $trunk_columns] {
    lappend columns [lmap entry [lsort -real -index 2 $share] {lindex $entry 0}]
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# Without the trunk, the tree builder works from the port alone with
# its clock wires estimated on M5
set trunk_insts {}
set trunk_nets  {}
if {!$clock_trunk} {
    set tap_nets [list $clock_net]
} else {

    # The root stands at the clock pin. The spine runs east along the south
    # strip, and each column has a rib buffer on the spine whose rib runs
    # north to the column's taps. The last column is the hit region, so its
    # rib is the spine's way north.
    set row_height_dbu [expr {round($row_height * $dbu)}]
    set spine_y [expr {$core_ly + ($trunk_spine_row + 0.5) * $row_height}]

    set pin_box  [[$block findBTerm core_clk] getBBox]
    set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set root     clock_trunk_root
    place_inst -name $root -cell $trunk_root_cell -location [list $pin_x $spine_y] -status PLACED
    set spine_net [clock_net_create clock_trunk_spine]
    [[$block findInst $root] findITerm A] connect $clock_net
    [[$block findInst $root] findITerm Y] connect $spine_net
    set trunk_nets [list $spine_net]
    set trunk_insts [list $root]
    set tap_nets {}

    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }

    set column_index 0
    foreach column $columns {
        set column_sinks [concat {*}$column]
        lassign [centroid $column_sinks] column_x column_y
        lassign [clear_of_macros $column_x $spine_y] rib_x rib_y
        set rib "clock_trunk_rib_$column_index"
        place_inst -name $rib -cell $trunk_rib_cell -location [list $rib_x $rib_y] -status PLACED
        set rib_net [clock_net_create "${rib}_net"]
        [[$block findInst $rib] findITerm A] connect $spine_net
        [[$block findInst $rib] findITerm Y] connect $rib_net
        lappend trunk_nets $rib_net
        lappend trunk_insts $rib

        set row_index 0
        foreach group $column {
            lassign [clear_of_macros {*}[centroid $group]] tap_x tap_y
            set tap "clock_trunk_tap_${column_index}_$row_index"
            place_inst -name $tap -cell $trunk_tap_cell -location [list $tap_x $tap_y] -status PLACED
            set tap_net [clock_net_create "${tap}_net"]
            [[$block findInst $tap] findITerm A] connect $rib_net
            [[$block findInst $tap] findITerm Y] connect $tap_net
            foreach sink $group {
                [lindex $sink 0] connect $tap_net
            }
            lappend tap_nets $tap_net
            lappend trunk_insts $tap
            set group_weight 0
            foreach sink $group {
                incr group_weight [lindex $sink 3]
            }
            puts [format "cts: tap %-24s at %7.2f %7.2f  %4d loads %5d registers" \
                $tap $tap_x $tap_y [llength $group] $group_weight]
            incr row_index
        }
        incr column_index
    }

    # Every SRAM input must hold 50 ps after the clock, and most are
    # written from registers with no logic between. Clocked from the
    # register clusters, the SRAMs came within 20 ps of those registers
    # and took about 2,600 hold buffers. Each SRAM clock pin gets a
    # driver of its own at the pin, fed from the nearest rib ahead of the
    # taps, and the balance below sets it a lead before the registers.
    set sram_drivers {}
    set sram_index 0
    foreach sink $sram_pins {
        lassign $sink iterm pin_x pin_y
        set best_rib NULL
        set best_distance 1e9
        foreach net [lrange $trunk_nets 1 end] {
            lassign [inst_center [[$net getFirstOutput] getInst]] rib_x rib_y
            if {abs($rib_x - $pin_x) < $best_distance} {
                set best_distance [expr {abs($rib_x - $pin_x)}]
                set best_rib $net
            }
        }
        lassign [clear_of_macros $pin_x $pin_y] driver_x driver_y
        set driver "clock_sram_$sram_index"
        place_inst -name $driver -cell $sram_clock_cell -location [list $driver_x $driver_y] -status PLACED
        set driver_net [clock_net_create "${driver}_net"]
        [[$block findInst $driver] findITerm A] connect $best_rib
        [[$block findInst $driver] findITerm Y] connect $driver_net
        $iterm disconnect
        $iterm connect $driver_net
        lappend trunk_insts $driver
        lappend sram_drivers $driver_net
        puts [format "cts: SRAM clock %-24s at %7.2f %7.2f  from %s, %s" \
            $driver $driver_x $driver_y [$best_rib getName] [[$iterm getInst] getName]]
        incr sram_index
    }

    # In shift the ring domain is clocked from core_clk through the test
    # clock mux and the ring domain's own tree. Fed from a register tap,
    # with the mux beside the ring pins at the north edge, the ring domain
    # came about 140 ps after the core registers, and every path from a
    # core register into it needed that much padding. The mux moves to the
    # centre of the ring-domain registers, which shortens their tree, and
    # takes a tap of its own on the spine below it, which is reached well
    # before the register taps. The tap is balanced in shift below.
    set ring_tap NULL
    if {$mux_pin ne "NULL"} {
        set mux_inst   [$mux_pin getInst]
        set ring_loads {}
        foreach iterm [[driven_net $mux_inst] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend ring_loads [list $iterm {*}[inst_center [$iterm getInst]] 1]
            }
        }
        lassign [clear_of_macros {*}[centroid $ring_loads]] mux_x mux_y
        place_inst -name [$mux_inst getName] -location [list $mux_x $mux_y] -status PLACED

        # The ring side's synchronizer of the core reset has a tied input,
        # so the placer draws it toward the core_rst_n pin in the south-west
        # corner, and its leaf then made the ring domain the last sink in
        # shift, which set the aim of the whole tree. Only its reset input
        # crosses, so it may sit beside the mux.
        foreach item $ring_loads {
            set inst [[lindex $item 0] getInst]
            lassign [inst_center $inst] sync_x sync_y
            set distance [expr {abs($sync_x - $mux_x) + abs($sync_y - $mux_y)}]
            if {[string match DFFASR* [[$inst getMaster] getName]] && $distance > $ring_sync_reach} {
                place_inst -name [$inst getName] -location [list $mux_x $mux_y] -status PLACED
                puts [format "cts: reset synchronizer %s moved %.1f um to the test clock mux" \
                    [$inst getName] $distance]
            }
        }
        lassign [clear_of_macros $mux_x $spine_y] ring_tap_x ring_tap_y
        set ring_tap clock_trunk_tap_ring
        place_inst -name $ring_tap -cell $ring_tap_cell -location [list $ring_tap_x $ring_tap_y] -status PLACED
        set ring_tap_net [clock_net_create "${ring_tap}_net"]
        [[$block findInst $ring_tap] findITerm A] connect $spine_net
        [[$block findInst $ring_tap] findITerm Y] connect $ring_tap_net
        $mux_pin disconnect
        $mux_pin connect $ring_tap_net
        lappend trunk_insts $ring_tap
        puts [format "cts: test clock mux at %7.2f %7.2f, centre of %d ring-domain loads" \
            $mux_x $mux_y [llength $ring_loads]]
        puts [format "cts: tap %-24s at %7.2f %7.2f  test clock mux, on the spine" \
            $ring_tap $ring_tap_x $ring_tap_y]
    }

    # Legal sites for the trunk, which then stays where it is
    detailed_placement
    foreach name $trunk_insts {
        [$block findInst $name] setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------
# Leaf clusters
# ------------------------------------------------------------------

# The tree builder works on the tap nets alone and balances each gate
# by the time its branch takes. The ring domain gets its own tree from
# the port through the test clock mux.
set ring_nets [list [$block findNet ring_clk]]
foreach iterm [[$block findNet ring_clk] getITerms] {
    if {![$iterm isOutputSignal] && [driven_net [$iterm getInst]] ne "NULL"} {
        lappend ring_nets [driven_net [$iterm getInst]]
    }
}

clock_tree_synthesis \
    -clk_nets  [lmap net [concat $tap_nets $ring_nets] {$net getName}] \
    -buf_list  $leaf_buffers \
    -max_skew  $leaf_max_skew \
    -max_slew  $leaf_max_slew \
    -apply_ndr none

# ------------------------------------------------------------------
# Ring domain tree
# ------------------------------------------------------------------

# The tree builder gave the ring domain three levels of buffers, about
# 130 ps at SS against 70 ps for the register taps' clusters, which put
# the ring domain late in shift. The middle levels go, so that the ring
# domain's root buffer drives its leaf buffers directly.
if {$clock_trunk && $mux_pin ne "NULL"} {
    set ring_root [[driven_net [$mux_pin getInst]] getITerms]
    set root_buffers {}
    foreach iterm $ring_root {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend root_buffers [$iterm getInst]
        }
    }
    set middle {}
    foreach root $root_buffers {
        set open [list [driven_net $root]]
        while {[llength $open] > 0} {
            set open [lassign $open net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set below [driven_net $inst]
                set leaf 0
                foreach load [$below getITerms] {
                    if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                        set leaf 1
                    }
                }
                if {!$leaf} {
                    lappend middle [$inst getName]
                    lappend open $below
                }
            }
        }
    }
    if {[llength $middle] > 0} {
        remove_buffers {*}$middle
    }
    foreach root $root_buffers {
        $root swapMaster [$db findMaster $ring_root_cell]
    }
    puts "cts: ring domain tree, [llength $middle] middle buffers taken out under [llength $root_buffers] root"
}

# ------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------

# Taps nearer the pin, or with shallower clusters, are reached early.
# Each such tap gets a chain of delay buffers at its input, which grows
# by one buffer a round while the tap stays a buffer's delay or more
# ahead of the latest. The delay of a buffer is measured in the first
# round. The test clock mux ends a tap's sinks, because in shift the ring
# domain's tree stands behind it.
proc tap_sinks {net} {
    set pins {}
    set open [list $net]
    while {[llength $open] > 0} {
        set open [lassign $open net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
                lappend pins [sta::find_pin [$iterm getName]]
            } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
                lappend open [driven_net [$iterm getInst]]
            }
        }
    }
    return $pins
}

proc sram_clock_lead {sram_step} {
    expr {$::clock_skew_aim - $::estimate_error - $sram_step / 2.0}
}

proc tap_latest {pins} {
    set latest 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# The platform's wire RC priced the spine about a fifth above extraction,
# so the far taps read late and the near ones took delay buffers that
# made them last once routed. Estimates from the extraction rules came
# within 7 ps of sign-off at every trunk buffer.
estimate_from_rules

if {$clock_trunk} {
    set tap_pins {}
    foreach net $tap_nets {
        dict set tap_pins [$net getName] [tap_sinks $net]
    }
    if {$ring_tap ne "NULL"} {
        set ring_pins [tap_sinks [driven_net [$mux_pin getInst]]]
    }
    set sram_sinks {}
    foreach net $sram_drivers {
        dict set sram_sinks [$net getName] [tap_sinks $net]
    }
    set delay_count 0
    set step   $balance_step
    set sram_step $sram_delay_step
    set before {}
    set target 0.0
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        estimate_parasitics -placement
        set latest {}
        dict for {name pins} $tap_pins {
            dict set latest $name [tap_latest $pins]
        }
        if {$round == 1} {
            set target [tcl::mathfunc::max {*}[dict values $latest]]
            set ranked [lsort -real -decreasing -stride 2 -index 1 $latest]
            puts "cts: latest taps [lrange $ranked 0 7]"
        }

        # The ring tap aims at the same arrival, timed in shift
        if {$ring_tap ne "NULL"} {
            set_mode shift
            set ring_latest [tap_latest $ring_pins]
            set_mode func
            dict set latest [$ring_tap_net getName] $ring_latest
            puts [format "cts: round %d, ring domain reached at %.1f ps in shift, %d registers" \
                $round $ring_latest [llength $ring_pins]]
            # A ring domain reached last in shift sets the aim of every
            # tap and SRAM clock, so that the skew holds in shift too
            if {$round == 1 && $ring_latest > $target} {
                puts [format "cts: the ring domain is reached after the latest register tap, aim %.1f ps" \
                    $ring_latest]
                set target $ring_latest
            }
        }
        # The SRAM drivers aim at a lead before the latest tap, and come
        # within half a buffer of it on either side
        if {[dict size $sram_sinks] > 0} {
            set sram_times {}
            dict for {name pins} $sram_sinks {
                lappend sram_times [tap_latest $pins]
                dict set latest $name [lindex $sram_times end]
            }
            puts [format "cts: round %d, SRAMs reached from %.1f to %.1f ps, aim %.1f ps, %.1f ps a buffer" \
                $round [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
                [expr {$target - [sram_clock_lead $sram_step]}] $sram_step]
        }
        if {$round == 2} {
            set gains {}
            set sram_gains {}
            dict for {name time} $before {
                if {[dict exists $sram_sinks $name]} {
                    lappend sram_gains [expr {[dict get $latest $name] - $time}]
                } else {
                    lappend gains [expr {[dict get $latest $name] - $time}]
                }
            }
            if {[llength $gains] > 0} {
                set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
            }
            if {[llength $sram_gains] > 0} {
                set sram_step [lindex [lsort -real $sram_gains] [expr {[llength $sram_gains] / 2}]]
            }
        }
        set tap_times [dict values [dict remove $latest {*}[dict keys $sram_sinks]]]
        puts [format "cts: round %d, taps reached from %.1f to %.1f ps, aim %.1f ps, %.1f ps a buffer" \
            $round [tcl::mathfunc::min {*}$tap_times] [tcl::mathfunc::max {*}$tap_times] $target $step]

        # One more buffer wherever it does not pass the aim
        set before {}
        dict for {name time} $latest {
            set aim   $target
            set short $step
            set cell  $balance_cell
            if {[dict exists $sram_sinks $name]} {
                set aim   [expr {$target - [sram_clock_lead $sram_step]}]
                set short [expr {$sram_step / 2.0}]
                set cell  $sram_delay_cell
            }
            if {$aim - $time < $short} {
                continue
            }
            dict set before $name $time
            set tap [[[$block findNet $name] getFirstOutput] getInst]
            lassign [inst_center $tap] tap_x tap_y
            incr delay_count
            set buffer [insert_buffer \
                -buffer_cell $cell \
                -load_pins   [sta::find_pin [[$tap findITerm A] getName]] \
                -location    [list $tap_x [expr {$tap_y - $row_height}]] \
                -buffer_name "clock_trunk_delay_$delay_count" \
                -net_name    "clock_trunk_delay_${delay_count}_net"]
            lappend trunk_insts [get_full_name $buffer]
            [[$tap findITerm A] getNet] setSigType CLOCK
        }
        if {[dict size $before] == 0} {
            break
        }
        detailed_placement
    }
    foreach name $trunk_insts {
        [$block findInst $name] setPlacementStatus FIRM
    }
    puts "cts: $delay_count delay buffers at the taps"
}

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------

estimate_parasitics -placement
source $flow_dir/scan_reorder.tcl

# ------------------------------------------------------------------
# Timing with the built tree
# ------------------------------------------------------------------

# Port delays count from the mean clock arrival, so the constraints are
# read again once the tree stands
set ::clock_tree_built 1
read_mode_constraints
set_mode func
estimate_parasitics -placement

set clock_report $reports_dir/4_cts_clock.rpt
report_clock_latency -digits 1 > $clock_report
report_clock_skew -digits 1 >> $clock_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------

source $flow_dir/scan_lockup.tcl
estimate_parasitics -placement

# The tree before timing repair, for the failing endpoints by class
write_db $results_dir/4_1_tree.odb

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# The repairs would resize and rebuffer the balanced tree, so its cells
# and nets are held while they run
lassign [clock_tree_objects] clock_cells clock_nets
set_dont_touch $clock_cells
set_dont_touch $clock_nets

repair_design -max_wire_length $repair_max_wire

# Setup repair may take SLVT for logic. Hold repair sizes in LVT and RVT
# and pads with one buffer.
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $hold_dont_use
unset_dont_use $hold_pad_cell
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent [hold_buffer_cap]
check_hold_budget cts

unset_dont_touch $clock_cells
unset_dont_touch $clock_nets

detailed_placement
check_placement -verbose

# No SLVT cell may drive a clock net, so any that repair sized up on the
# tree goes back to its LVT twin
set swapped 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} twin]} {
            [$iterm getInst] swapMaster [$db findMaster $twin]
            incr swapped
        }
    }
}
puts "cts: $swapped SLVT clock drivers swapped to LVT"

# ------------------------------------------------------------------
# Trunk wire rule
# ------------------------------------------------------------------

# The rule goes on after balancing and repair, because estimates with
# it price the wide wire lower than extraction does, which takes the
# resistance of the minimum width
if {$clock_trunk} {
    create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_spacing
    foreach net $trunk_nets {
        assign_ndr -ndr $trunk_rule -net [$net getName]
    }
}

# ------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------

# The tree builder stops on a dont_touch flop, so the spare flops are
# held only once the tree is built
set held 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "cts: $held spare flops set dont_touch"

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_db  $results_dir/4_cts.odb
write_def $results_dir/4_cts.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

write_timing_report $reports_dir/4_cts_timing.rpt
report_clock_latency -digits 1 >> $clock_report

# SLVT share of the cells other than fillers, decaps and taps
set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
puts [format "cts: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
report_design_area
