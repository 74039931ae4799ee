# ==================================================================
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
open_stage floorplan [list $tech_lef $netlist_file {*}$macro_lefs {*}$macro_libs]

# ------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------

if {[llength $cell_lefs] == 0} {
    error "floorplan: no approved LEF in $approved_dir"
}
read_lef $tech_lef
foreach path [concat $cell_lefs $macro_lefs] {
    read_lef $path
}
read_libraries slow
read_verilog $netlist_file
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

source $flow_dir/scan_replace.tcl

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A 2:1 core whose height is a whole number of rows; the die margin is
# twice as wide east and west, so the die keeps the same ratio.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_rows   [expr {round(sqrt($core_target * $core_aspect) / $row_height)}]
puts "outline: rows at $core_utilization utilization  $core_rows"
if {$frozen_core_rows > 0} {
    set core_rows $frozen_core_rows
}
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_height / $core_aspect}]
set margin_y    [expr {4 * $row_height}]
set margin_x    [expr {$margin_y / $core_aspect}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

puts "outline: cell area (scan flops)   [format %10.1f $cell_area] um2"
puts "outline: macro area               [format %10.1f $macro_area] um2"
puts "outline: core at $core_utilization utilization    [format %10.1f $core_target] um2"
puts "outline: core $core_rows rows of $row_height  [format {%.3f x %.3f} $core_width $core_height] um"
puts "outline: die                      [format {%.3f x %.3f} $die_width $die_height] um"
puts "outline: utilization              [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $site_name
source $tracks_file

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------
# Macro roles
# ------------------------------------------------------------------

source $flow_dir/macro_roles.tcl
set macro_by_key [find_macros $block $macro_roles]

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
set m4_pitch 0.048
set column_box {}
puts [format "%-4s %-8s %-44s %-6s %10s %10s" column macro instance orient x y]
foreach {column anchor gap keys orient flush} $macro_columns {
    set width 0.0
    set stack [expr {([llength $keys] - 1) * $macro_stack_gap}]
    foreach key $keys {
        set master [[dict get $macro_by_key $key] getMaster]
        set width [expr {max($width, [$master getWidth] / double($dbu))}]
        set stack [expr {$stack + [$master getHeight] / double($dbu)}]
    }

    if {$anchor eq "west"} {
        set x [expr {$core_lx + $gap}]
    } else {
        set x [expr {[lindex [dict get $column_box $anchor] 1] + $gap}]
    }
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    dict set column_box $column [list $x [expr {$x + $width}]]
    if {$x + $width > $core_ux + 1e-6 || $stack > $core_height} {
        error "floorplan: column $column does not fit in the core"
    }

    # Heights and the gap are multiples of the M4 pitch, so a stack that
    # starts on that pitch keeps every macro's pins on track. The core's south
    # edge lies half a pitch off it.
    if {$flush eq "south"} {
        set y [expr {ceil($core_ly / $m4_pitch - 1e-6) * $m4_pitch}]
    } else {
        set y [expr {floor(($core_uy - $stack) / $m4_pitch) * $m4_pitch}]
    }
    if {$anchor eq "west"} {
        set west_stack_low $y
    }
    foreach key $keys {
        set inst [dict get $macro_by_key $key]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        puts [format "%-4s %-8s %-44s %-6s %10.3f %10.3f" $column $key [$inst getName] $orient $x $y]
        set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_stack_gap}]
    }
}

# Columns must leave each other at least both halos apart
set placed [lsort -real -index 0 [lmap {key inst} $macro_by_key {
    set box [$inst getBBox]
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $key
}]]
foreach first $placed {
    foreach second $placed {
        lassign $first ax0 ay0 ax1 ay1 akey
        lassign $second bx0 by0 bx1 by1 bkey
        if {$akey eq $bkey} {
            continue
        }
        set apart_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set apart_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$apart_x < 0 && $apart_y < 0} {
            error "floorplan: macros $akey and $bkey overlap"
        }
        if {$apart_y < 0 && $apart_x > 0 && $apart_x < 2 * $halo_x - 1e-6} {
            error "floorplan: macros $akey and $bkey are [format %.3f $apart_x] um apart"
        }
    }
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The SRAMs' supply pins are M4 stripes across the whole macro
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo $grid_macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc port_names {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set east_pins     [concat [port_names $block payload_*] [port_names $block match_*]]
set north_pins    [concat [port_names $block ring_in_*] ring_clk ring_rst_n]
set south_pins    [port_names $block ring_out_*]
set clock_pins    {core_clk core_rst_n}
set scan_pins     {scan_en scan_mode}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set sided [concat $east_pins $north_pins $south_pins $clock_pins $scan_pins]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $sided} {
        error "floorplan: port [$bterm getName] has no edge"
    }
}

# The ring crosses the block in the gap between the store and hit
# columns, within reach of x = ring_pin_x
lassign $ring_gap_columns west_column east_column
set ring_low  [expr {max([lindex [dict get $column_box $west_column] 1] + $halo_x, $ring_pin_x - $ring_pin_reach)}]
set ring_high [expr {min([lindex [dict get $column_box $east_column] 0] - $halo_x, $ring_pin_x + $ring_pin_reach)}]
set m5_pitch  0.048
set ring_need [expr {2 * $m5_pitch * max([llength $north_pins], [llength $south_pins])}]
if {$ring_high - $ring_low < $ring_need} {
    error "floorplan: ring gap [format {%.2f-%.2f} $ring_low $ring_high] um holds no ring pins"
}

# Scan pins sit below the west macro stack, whose back blocks M4
set scan_high [expr {$west_stack_low - $halo_y}]
set scan_low  [expr {$core_ly + $halo_y}]

# Every grade places its pins from one list, written from release 4.0's
# routed database, so that the grades share pin order and pin places
# whatever their netlists. Each pin is then held to its side.
set pin_list_file $pin_list
set listed {}
set handle [open $pin_list_file r]
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 6} {
        close $handle
        error "floorplan: unparsed line in $pin_list_file: $line"
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
        close $handle
        error "floorplan: $pin_list_file names $name, which is not a port"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $height] -placed_status
    lappend listed $name
}
close $handle
foreach name $sided {
    if {$name ni $listed} {
        error "floorplan: port $name is not in $pin_list_file"
    }
}

# Side and span of each group, in um
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set pin_sides [list \
    $east_pins  right  $die_ly    $die_uy \
    $north_pins top    $ring_low  $ring_high \
    $south_pins bottom $ring_low  $ring_high \
    $clock_pins bottom 1.0        $clock_pin_reach \
    $scan_pins  left   $scan_low  $scan_high]
foreach {names side low high} $pin_sides {
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set lx [expr {[$box xMin] / double($dbu)}]
        set ly [expr {[$box yMin] / double($dbu)}]
        set ux [expr {[$box xMax] / double($dbu)}]
        set uy [expr {[$box yMax] / double($dbu)}]
        switch -- $side {
            right  { set edge [expr {$ux == $die_ux}]; set along [list $ly $uy] }
            left   { set edge [expr {$lx == $die_lx}]; set along [list $ly $uy] }
            top    { set edge [expr {$uy == $die_uy}]; set along [list $lx $ux] }
            bottom { set edge [expr {$ly == $die_ly}]; set along [list $lx $ux] }
        }
        lassign $along from to
        if {!$edge || $from < $low || $to > $high} {
            error [format "floorplan: pin %s lies off its %s span %.3f-%.3f um" $name $side $low $high]
        }
    }
}

# ------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------

report_design_area
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        incr tap_count
    }
}
puts "floorplan: $tap_count taps and end caps"

write_db  $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
