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
# Functional mode
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1ghz.sdc"]
