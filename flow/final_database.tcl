# ==================================================================
# final_database.tcl
# Common end of the stages that write a final database
# ==================================================================

# Fill, supplies, the database and DEF, extraction and the timing report.
# The database is written before extraction, which would drop the
# router's patches.
proc write_final_database {} {
    filler_placement $::filler_cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose

    write_db  $::results_dir/6_final.odb
    write_def $::results_dir/6_final.def

    set spef_file $::results_dir/6_final.spef
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file

    set timing_report $::reports_dir/6_final_timing.rpt
    write_timing_report $timing_report
    report_clock_latency -digits 1 >> $timing_report
    report_design_area
}
