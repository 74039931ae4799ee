# ==================================================================
# equiv_one_gate.awk
# Netlist copy with one AND gate made an OR
# ==================================================================

# The pins of AND2x2 and OR2x2 match, so only the function changes.

!changed && $1 == "AND2x2_ASAP7_75t_R" {
    sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R")
    changed = 1
}

{ print }

END {
    if (!changed) {
        print "equiv_one_gate: no AND2x2_ASAP7_75t_R instance found" > "/dev/stderr"
        exit 1
    }
}
