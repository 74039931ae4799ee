# ==================================================================
# floorplan_scan_enable.awk
# Placed DEF with one scan flop's SE taken off scan_en
# ==================================================================

!done && /^ *- scan_en \( PIN scan_en \)/ {
    if (sub(/ \( [^ ]*DFF[^ ]* SE \)/, "")) {
        done = 1
    }
}

{
    print
}
