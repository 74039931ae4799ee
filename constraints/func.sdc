# ==================================================================
# func.sdc
# Functional mode constraints of dfa_engine
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The 850 MHz grade, unless a grade's own file has set the period
if {![info exists ::core_period]} {
    set ::core_period 1176
}
create_clock -name core_clk -period $::core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  300 [get_clocks ring_clk]

# Half-period paths of the ring domain also carry the duty cycle: each
# phase of ring_clk may be as short as 4 ns
set_clock_uncertainty -rise_from [get_clocks ring_clk] -fall_to [get_clocks ring_clk] -setup 1300
set_clock_uncertainty -fall_from [get_clocks ring_clk] -rise_to [get_clocks ring_clk] -setup 1300

# Operation holds scan_mode low, so the test clock mux passes ring_clk
set_case_analysis 0 [get_ports scan_mode]
# Operation holds scan_en low, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

# payload and match handshakes
set core_inputs [get_ports {payload_valid payload_data[*] payload_context[*]
                            payload_count[*] payload_start payload_end match_ready}]
set core_outputs [get_ports {payload_ready match_valid match_record[*]}]

set_input_delay  {*}$core_edge -max 530 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs

# 40% of the period is at most 470.4 ps, so 471 covers both the port
# budget and that share in either grade
set_output_delay {*}$core_edge -max 471 $core_outputs
set_output_delay {*}$core_edge -min 0   $core_outputs

# scan ports
set scan_inputs  [get_ports {scan_en scan_mode}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$core_edge -max 471 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs

# Operation never reads SI, so scan_in takes the tester's 40% of the
# period from the rising edge. From the falling edge, as in the test
# modes, the one-period bound of the ring crossing left no time for the
# wire to the ring domain's chain heads at 1 GHz.
set scan_in_delay [expr {int(ceil(0.4 * $::core_period))}]
set_input_delay  {*}$core_edge -max $scan_in_delay [get_ports scan_in[*]]
set_input_delay  {*}$core_edge -min 0              [get_ports scan_in[*]]
set_output_delay {*}$core_edge -max 471 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs

# ------------------------------------------------------------------
# ring_clk ports
# ------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]

set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_edge -max 5000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ------------------------------------------------------------------
# Command crossing between ring_clk and core_clk
# ------------------------------------------------------------------

# Every path between the clocks is the ring command crossing: request,
# acknowledge and running flags pass through two-flop synchronizers, and
# the command and answer words are held stable until the flag that
# qualifies them has been synchronized. Bound each path by one core
# period so held data settles before its flag arrives, and drop hold,
# which has no meaning between unrelated clocks.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same crossing in the other direction, with the same bound
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------
# Scan inputs of the registers
# ------------------------------------------------------------------

# The synthesized netlist has no scan flops yet
set scan_data_pins [get_pins -quiet */SI]
if {[llength $scan_data_pins] > 0} {
    # Operation holds scan_en low, and every scan flop takes SE from
    # scan_en through buffers alone, which the floorplan check proves on
    # the layout. Each flop then stores D, and a change on SI cannot reach
    # its state. The kit's Liberty does not make the hold check on SI
    # depend on SE, so it is dropped by name here for paths between
    # registers. Shift times SI, and the scan input ports keep theirs.
    set_false_path -hold -from [all_registers] -to $scan_data_pins
}
