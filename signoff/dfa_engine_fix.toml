# ------------------------------------------------------------------
# dfa_engine_fix.toml
# Sign-off configuration of the cache bypass fix
# ------------------------------------------------------------------

include  = "signoff/dfa_engine.limits.toml"
name     = "dfa_engine-fix"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dfa_engine.v"
def   = "build/eco/layout/6_final.def"
gds   = "build/eco/layout/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

# The kit ships no simulation model of this memory
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.request", "u_ring.u_control.acknowledge", "u_ring.u_node.u_core_running_sync.q"]
reason = "request and acknowledge of the ring command exchange, and the ring side's view of the core reset echoed back, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.command_read", "u_ring.u_node.command_address", "u_ring.u_node.command_data"]
reason = "the ring node holds the command while request is high, and the core side loads it only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_control.answer_valid", "u_ring.u_control.answer_error", "u_ring.u_control.exchange_data"]
reason = "the core side holds the answer while acknowledge is high, and the ring node captures it only once it sees the synchronized acknowledge"

# ------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches on scan links between leaf clusters, open while the launching flop's clock is low; in func they only drive SI, which scan_en holds unread"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# The fix starts from the routed database of release 2.0 and changes
# wires of M2 to M5 and vias V1 to V4. M1 is not held here, because the
# V1 vias' pads on the cell pins count as M1 shapes, although they lie
# within the pins and leave the M1 mask as it is (make fix_masks).
[frozen]
start  = "build/layout/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
except = ["spare_x06y02_dff_0"]
reason = "the bypass register is a spare flop of the base layers, whose clock pin the fix joins to a leaf net of core_clk in metal"

# ------------------------------------------------------------------
# Fix targets
# ------------------------------------------------------------------

# Metal alone: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The mapping changes 26 nets: 10 new ones, 14 existing nets whose pins
# move and the two clusters' tie nets. Every other net is held.
[[goal]]
figure = "nets_rerouted"
max    = 26
