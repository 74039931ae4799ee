# ==================================================================
# scan_swapped.awk
# Netlist copy with two flops of chain 3 swapped
# ==================================================================

# Reads the chain list, then the netlist. The flops at positions 100
# and 900 of chain 3 swap names, so each sits where the DEF has the other.

FNR == NR {
    if ($1 == "flop" && $2 == 3 && $3 == 100) first = "\\" $4
    if ($1 == "flop" && $2 == 3 && $3 == 900) second = "\\" $4
    next
}

$1 ~ /^SDFH/ && first != "" && ($2 == first || $2 == second) {
    $2 = ($2 == first) ? second : first
    swapped++
}

{ print }

END {
    if (swapped != 2) {
        print "scan_swapped: " swapped + 0 " flops renamed, not 2" > "/dev/stderr"
        exit 1
    }
}
