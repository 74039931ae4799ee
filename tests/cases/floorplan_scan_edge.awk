# ==================================================================
# floorplan_scan_edge.awk
# Placed DEF with one core scan flop on the falling edge
# ==================================================================

# The first rising-edge scan flop of the core, whose chain neighbour
# ahead of it is a rising-edge flop, becomes its falling-edge twin
/^COMPONENTS / {
    in_components = 1
}

/^END COMPONENTS/ {
    in_components = 0
}

in_components && !done && $2 !~ /^u_ring/ && $2 !~ /^spare_/ && / SDFHx1_ASAP7_75t_R / {
    sub(/ SDFHx1_ASAP7_75t_R /, " SDFLx1_ASAP7_75t_R ")
    done = 1
}

{
    print
}
