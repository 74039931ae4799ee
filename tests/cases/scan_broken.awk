# ==================================================================
# scan_broken.awk
# One link of chain 5 cut in the netlist
# ==================================================================

# Reads the chain list, then the netlist. The scan input of the flop at
# position 600 of chain 5 is tied low instead of the previous flop.

FNR == NR {
    if ($1 == "flop" && $2 == 5 && $3 == 600) target = "\\" $4
    next
}

$1 ~ /^SDFH/ && target != "" && $2 == target {
    inside = 1
}

inside && /\.SI\(/ {
    sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
    cut++
}

inside && /;[ \t]*$/ {
    inside = 0
}

{ print }

END {
    if (cut != 1) {
        print "scan_broken: " cut + 0 " links cut, not 1" > "/dev/stderr"
        exit 1
    }
}
