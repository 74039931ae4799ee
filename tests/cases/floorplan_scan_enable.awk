# ==================================================================
# floorplan_scan_enable.awk
# Placed DEF with one scan flop's SE taken off the scan enable tree
# ==================================================================

# The port may drive only buffers, so the first net of the NETS section
# that reaches a flop's SE loses that pin, spare tie nets apart
/^NETS / {
    in_nets = 1
}

in_nets && /^ *- / {
    spare = ($2 ~ /^spare_/)
}

in_nets && !done && !spare {
    if (sub(/ \( [^ ]*DFF[^ ]* SE \)/, "")) {
        done = 1
    }
}

{
    print
}
