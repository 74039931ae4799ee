# ------------------------------------------------------------------
# dfa_engine.toml
# Sign-off configuration of the DFA engine block
# ------------------------------------------------------------------

include = "signoff/dfa_engine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/dfa_engine.v"
def   = "build/layout/6_final.def"
gds   = "build/layout/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
