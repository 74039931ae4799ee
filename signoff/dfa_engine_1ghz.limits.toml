# ------------------------------------------------------------------
# dfa_engine_1ghz.limits.toml
# Specification limits of the 1 GHz grade of the engine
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

# Macro power of the 850 MHz grade, scaled with the clock
[power]
macro_mw.fakeram7_256x256 = 3.53
macro_mw.fakeram7_64x256  = 1.77
macro_mw.fakeram_256x128  = 1.77
macro_mw.fakeram_256x64   = 1.77

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The 1 GHz grade
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.000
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

# The delays outside the block are those of the 850 MHz grade, since
# the neighbours' paths and wires do not shrink with this clock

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

# One byte per cycle at 1 GHz is 8.0 Gb/s. The sustained workload
# measures over a ring-clock window, and reads 6.802 Gb/s at one byte
# per cycle at 1.176 ns, which is 7.999 Gb/s at 1.000 ns.
[[goal]]
figure = "bench_hit_gbps"
min    = 7.99

# Uncontended miss within 16 cycles plus one per active state
[[goal]]
figure = "bench_miss_slack_cycles"
min    = 0

# The outline of the 850 MHz grade, so that either grade takes the
# same place in the inspection array
[[goal]]
figure = "die_area_um2"
max    = 43306.3

# No cell-area goal: the sizing that the shorter period needs is the
# grade's cost, reported against the 850 MHz grade, which keeps its
# goal on the same RTL
