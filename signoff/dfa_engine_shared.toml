# ------------------------------------------------------------------
# dfa_engine_shared.toml
# Sign-off settings common to both speed grades
# ------------------------------------------------------------------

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
