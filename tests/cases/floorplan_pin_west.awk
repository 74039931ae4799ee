# ==================================================================
# floorplan_pin_west.awk
# Placed DEF with payload_valid moved to the west edge
# ==================================================================

/^ *- payload_valid \+ NET / {
    moving = 1
}

moving && /\+ LAYER / {
    half_width = $9
}

moving && /\+ PLACED / {
    sub(/\( [0-9]+ /, "( " half_width " ")
    moving = 0
}

{
    print
}
