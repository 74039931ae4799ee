# ------------------------------------------------------------------
# dfa_engine.toml
# Sign-off configuration of the DFA engine block
# ------------------------------------------------------------------

include = ["signoff/dfa_engine.limits.toml", "signoff/dfa_engine_shared.toml"]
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

# Test modes at the shift rate in either grade. The first mode is the
# one whose period power and the run record take, so func comes first.
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
