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
# Functional mode
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
