# ==================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
open_stage place [list $sdc_file $results_dir/2_floorplan.odb]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_libraries slow
read_stage $results_dir/2_floorplan.odb sdc

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# Repairs before the clock tree keep to LVT and RVT, so the SLVT share
# is left for timing closure
set_dont_use $place_dont_use

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------
# Checks after global placement
# ------------------------------------------------------------------

# Every endpoint constrained, one clock each, no loop
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -loops -generated_clocks]} {
    error "place: the constraints leave endpoints unclocked or unconstrained"
}

# Macros fixed, inside the core and on the manufacturing grid
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        error "place: macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "place: macro $name is off the manufacturing grid"
    }
}


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Placed after the chains are stitched, so that no spare joins one, and
# fixed before legalization, which then places the logic around them
source $flow_dir/spares.tcl

write_db  $results_dir/3_1_global.odb
write_def $results_dir/3_1_global.def

# ------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------

buffer_ports -buffer_cell $buffer_cell
estimate_parasitics -placement
repair_design

# ------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# Supplies reach every legally placed instance
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db  $results_dir/3_place.odb
write_def $results_dir/3_place.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

set timing_report $reports_dir/3_place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report

# Worst slack and total negative slack of each clock's own paths
foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    set failing [find_timing_paths -path_delay max -path_group $group \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $failing {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    if {[llength $worst] > 0} {
        set line [format "%-10s wns %8.1f  tns %10.1f  failing endpoints %d" \
            $group [get_property [lindex $worst 0] slack] $total [llength $failing]]
        puts $line
        set channel [open $timing_report a]
        puts $channel $line
        close $channel
    }
}

report_checks -path_delay max -group_path_count $worst_paths -format summary >> $timing_report
report_checks -path_delay max -group_path_count $worst_paths \
    -fields {slew cap fanout} -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1

report_design_area > $reports_dir/3_place_area.rpt
report_design_area

global_route -allow_congestion -verbose -congestion_report_file $reports_dir/3_place_congestion.rpt
