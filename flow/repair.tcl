# ==================================================================
# repair.tcl
# Timing repair on the routed database, fill and final database
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]
source $flow_dir/final_database.tcl
open_stage repair [list $sdc_file $results_dir/5_route.odb]

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------

read_libraries slow fast
set ::clock_tree_built 1
read_stage $results_dir/5_route.odb scenes

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjust

# ------------------------------------------------------------------
# Timing of the routed wires
# ------------------------------------------------------------------

# The extraction reaches the timer through a SPEF file
set spef_file $results_dir/5_route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Cells and places before the repair, so that only the wires of nets
# whose pins were added, resized or moved are routed again
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# The clock tree stays as it was built. The SRAM threshold flavour
# serves hold padding alone.
lassign [clock_tree_objects] clock_cells clock_nets
set_dont_touch $clock_nets
set_dont_touch $clock_cells
set_dont_use $sram_vt_cells
repair_design -max_wire_length $repair_max_wire

set_dont_use $hold_dont_use
unset_dont_use $hold_pad_cell
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent [hold_buffer_cap]
check_hold_budget repair
unset_dont_use $hold_dont_use
set_dont_use $sram_vt_cells
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap

unset_dont_touch $clock_cells
unset_dont_touch $clock_nets

# Only new and resized cells move into legal sites
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_nets {}
set changed_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
            && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed_count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "repair: $changed_count cells added, resized or moved, [dict size $changed_nets] nets routed again"

global_route -end_incremental \
    -congestion_report_file $reports_dir/6_repair_congestion.rpt

# ------------------------------------------------------------------
# Detailed routing of the changed nets
# ------------------------------------------------------------------

detailed_route \
    -output_drc $reports_dir/6_repair_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose 1

# ------------------------------------------------------------------
# Fill, final database and reports
# ------------------------------------------------------------------

write_final_database

# Endpoints with less setup slack than the detour of a spare fix, where a
# fix needs more than metal
set short_paths [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $spare_detour_budget]
set by_unit {}
set channel [open $reports_dir/6_spare_budget.rpt w]
puts $channel "# endpoints with setup slack under $spare_detour_budget ps"
foreach path_end $short_paths {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    puts $channel [format "%8.1f  %s" [get_property $path_end slack] $endpoint]
    dict incr by_unit [lindex [split $endpoint .] 0]
}
close $channel
puts "repair: [llength $short_paths] endpoints under the spare detour budget of $spare_detour_budget ps, by unit {$by_unit}"
