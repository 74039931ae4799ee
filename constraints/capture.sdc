# ==================================================================
# capture.sdc
# Scan capture mode constraints of dfa_engine
# ==================================================================

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The tester may keep ring_clk running. It reaches no flop in this mode,
# but it is defined so that its port is not an unclocked input.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  300 [get_clocks ring_clk]

# Capture holds scan_mode high, so the test clock mux clocks the ring
# domain from core_clk. Paths between the two domains are then paths
# within core_clk, and are timed for setup and hold.
set_case_analysis 1 [get_ports scan_mode]
# Capture holds scan_en low, so every flop loads D and the clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Every data port is timed to core_clk at 40% of the capture period
set core_edge [at_mean_arrival core_clk]

set data_inputs [get_ports {payload_valid payload_data[*] payload_context[*]
                            payload_count[*] payload_start payload_end match_ready
                            ring_in_* scan_en scan_mode}]
set data_outputs [get_ports {payload_ready match_valid match_record[*]
                             ring_out_* scan_out[*]}]

set_input_delay  {*}$core_edge -max 4000 $data_inputs
set_input_delay  {*}$core_edge -min 0    $data_inputs
set_output_delay {*}$core_edge -max 4000 $data_outputs
set_output_delay {*}$core_edge -min 0    $data_outputs

# The tester changes scan_in only while core_clk is low, since the flops
# at the head of each chain take it at the falling edge
set_input_delay  {*}$core_edge -clock_fall -max 4000 [get_ports scan_in[*]]
set_input_delay  {*}$core_edge -clock_fall -min 0    [get_ports scan_in[*]]
