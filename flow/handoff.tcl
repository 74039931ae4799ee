# ==================================================================
# handoff.tcl
# Abstract, timing view, netlist, parasitics and constraints
# ==================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

set corner      [setting_from_env HANDOFF_CORNER slow]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
file mkdir $handoff_dir

switch -- $corner {
    constraints -
    slow    { set libs $slow_libs }
    fast    { set libs $fast_libs }
    default { error "handoff: $corner is not slow, fast or constraints" }
}
if {![file exists $results_dir/6_final.odb]} {
    error "handoff: $results_dir/6_final.odb not found"
}

foreach path [concat $libs $macro_libs] {
    read_liberty $path
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Constraints, abstract and netlist
# ------------------------------------------------------------------

if {$corner eq "constraints"} {
    read_sdc -mode func    $sdc_file
    read_sdc -mode shift   $shift_sdc_file
    read_sdc -mode capture $capture_sdc_file
    write_sdc -mode func    $handoff_dir/${design}_func.sdc
    write_sdc -mode shift   $handoff_dir/${design}_shift.sdc
    write_sdc -mode capture $handoff_dir/${design}_capture.sdc
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v
    puts "handoff: constraints, abstract and netlist in $handoff_dir"
    exit
}

# ------------------------------------------------------------------
# Parasitics and timing view at one corner
# ------------------------------------------------------------------

# One corner a session, because with both loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top. The view
# is written without the port drivers, which the top's own constraints
# give.
set ::timing_view 1
read_sdc $sdc_file
source $rc_file

set spef_file $handoff_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
puts "handoff: $corner view in $handoff_dir"
