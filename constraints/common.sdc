# ==================================================================
# common.sdc
# Drivers, loads, derates and asynchronous inputs
# ==================================================================

# Sourced by each mode file after its clocks and case analysis, in ps and fF

# ------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------

# The block's timing views are written without drivers, because the
# top's own drivers would otherwise be counted twice in every arc
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Each reset port clears two-flop synchronizers in both clock domains
# without reference to a clock. Bound the wire to them by one core
# period and leave out the hold check, which has no meaning for an
# asynchronous assertion.
if {[info exists ::core_period]} {
    set reset_bound $::core_period
} else {
    set reset_bound 1176
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------
# Port budget helper
# ------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers once
# the tree is built, so drivers and derates must come first
source /opt/signoff/sdc.tcl
