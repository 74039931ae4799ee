# ------------------------------------------------------------------
# dfa_engine.limits.toml
# Specification limits of the DFA engine block
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the 48,000-instance estimate
cells = 96000

[limits]
ir_drop_pct = 2

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# Macro power
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram7_64x256  = 1.5
macro_mw.fakeram_256x128  = 1.5
macro_mw.fakeram_256x64   = 1.5

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.300, 0.300]

# Scan capture at the shift rate
[[timing.clock]]
name           = "core_clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Optional because test modes may clock the ring domain from core_clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["shift", "capture"]
optional       = true
period_ns      = 10.0
uncertainty_ns = [0.300, 0.300]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "payload_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "match_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# Tester budget in the test modes, drivers and loads at every port
[[timing.port]]
name       = "*"
modes      = ["func", "shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Hit throughput of one engine
[[goal]]
figure = "bench_hit_gbps"
min    = 6.8

# Uncontended miss within 16 cycles plus one per active state
[[goal]]
figure = "bench_miss_slack_cycles"
min    = 0

# Outline fixed at RTL freeze from 52% starting utilization, a 2:1 die
# of 294.300 x 147.150 um around a 289.980 x 144.990 um core
[[goal]]
figure = "die_area_um2"
max    = 43306.3

# Standard-cell area of release 3.0, which takes the ring domain's
# register paths off the 300 ps hold padding: below release 2.1's
# 7,596.4 um2 by at least half of that padding's area
[[goal]]
figure = "cell_area_um2"
max    = 7540
