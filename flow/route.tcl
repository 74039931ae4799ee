# ==================================================================
# route.tcl
# Global and detailed routing
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
open_stage route [list $sdc_file $results_dir/4_cts.odb]

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

define_corners {*}$corner_names
read_libraries -corner {*}$corner_names
set ::clock_tree_built 1
read_stage $results_dir/4_cts.odb sdc

set block [ord::get_db_block]

# M8 and M9 carry the grid alone
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# Priced by the platform's wire RC, a global route put the trunk ribs
# about 100 ps late, which failed setup and hold between ribs that
# extraction passes. From the extraction rules the trunk's arrivals came
# within 3 ps of the routed database's.
estimate_from_rules

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

global_route \
    -congestion_report_file $reports_dir/5_global_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

write_timing_report $reports_dir/5_global_timing.rpt

# ------------------------------------------------------------------
# Timing repair on the global route
# ------------------------------------------------------------------

# The tree stage repairs on placement wires, which understated long
# nets across the die. Setup is repaired again from the global route's
# parasitics, with SLVT open to logic as in the tree stage, and the nets
# that it changes are routed again. The clock tree stays as built.
set_dont_use $place_dont_use
global_route -start_incremental

lassign [clock_tree_objects] clock_cells clock_nets
set_dont_touch $clock_cells
set_dont_touch $clock_nets

repair_design -max_wire_length $repair_max_wire
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin

unset_dont_touch $clock_cells
unset_dont_touch $clock_nets

detailed_placement
check_placement -verbose

global_route -end_incremental \
    -congestion_report_file $reports_dir/5_repair_congestion.rpt
estimate_parasitics -global_routing

write_timing_report $reports_dir/5_repair_timing.rpt

# Detailed routing starts only from a global route without overflow and
# with setup within reach
set worst_setup [sta::worst_slack -max]
if {$worst_setup < -$route_setup_reach} {
    error "route: setup slack [format %.1f $worst_setup] ps at global route, beyond $route_setup_reach ps"
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so there is nothing to
# repair unless they appear
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        set antenna_rules 1
    }
}
if {$antenna_rules} {
    repair_antennas
} else {
    puts "route: no antenna rules in the technology LEF"
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

detailed_route \
    -output_drc $reports_dir/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

write_db  $results_dir/5_route.odb
write_def $results_dir/5_route.def
