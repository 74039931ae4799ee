# ==================================================================
# clock_mux_late.awk
# Routed DEF with the test clock mux on a register leaf
# ==================================================================

{
    gsub(/ \( u_ring_clock_mux\.u_cell A2 \)/, "")
}

!moved && /^ *- clknet_leaf_[0-9]+_clock_trunk_tap_[0-9_]+net / {
    sub(/ Y \)/, " Y ) ( u_ring_clock_mux.u_cell A2 )")
    moved = 1
}

{
    print
}
