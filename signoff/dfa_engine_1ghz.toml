# ------------------------------------------------------------------
# dfa_engine_1ghz.toml
# Sign-off configuration of the 1 GHz grade
# ------------------------------------------------------------------

include = ["signoff/dfa_engine_1ghz.limits.toml", "signoff/dfa_engine_shared.toml"]
design  = "design_1ghz.json"
patience = 3

[files]
synth = "build/1ghz/synth/dfa_engine.v"
def   = "build/1ghz/layout/6_final.def"
gds   = "build/1ghz/layout/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1ghz.sdc"]

# Test modes at the shift rate in either grade. The first mode is the
# one whose period power and the run record take, so func comes first.
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
