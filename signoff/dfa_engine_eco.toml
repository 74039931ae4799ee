# ------------------------------------------------------------------
# dfa_engine_eco.toml
# Sign-off configuration of the snapshot clear ECO
# ------------------------------------------------------------------

include  = ["signoff/dfa_engine.limits.toml", "signoff/dfa_engine_eco_removed.toml"]
name     = "dfa_engine-eco"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dfa_engine.v"
def   = "build/eco/layout/6_final.def"
gds   = "build/eco/layout/6_final.gds"
# The frozen bench still passes, since it writes SNAPSHOT with data 0
[[extra_bench]]
top      = "dfa_engine_tb"
files    = ["tb/dfa_reference.sv", "tb/dfa_engine_tb.sv"]
plusargs = ["+test=workload", "+test=miss", "+test=flush", "+test=backpressure",
            "+test=reload", "+test=core_reset", "+test=ring_reset", "+test=errors",
            "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]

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

# The ECO starts from the routed database of release 1.1. Its swept
# cells are listed in signoff/dfa_engine_eco_removed.toml.
[frozen]
start  = "build/layout/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO removes the gates of the old counter and snapshot cones that were left without a load, and no other cell"

# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# From the synthesized patch: 833 cone cells with 20% for repair (the
# growth of the frozen design from synthesis to routing) and one hold
# buffer for each of the 390 changed register pins
[[goal]]
figure = "cells_added"
max    = 1400

# 742 dead gates of the old netlist's cones with 20% for the buffers
# that repair added to them in the database
[[goal]]
figure = "cells_removed"
max    = 900

# Signed-off cells keep their sizes and places
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 836 new cone nets, 227 leaf nets and 390 register input nets with 20%
# for repair, doubled for the neighbours that the router takes up and
# routes again around the new cells
[[goal]]
figure = "nets_rerouted"
max    = 3500
