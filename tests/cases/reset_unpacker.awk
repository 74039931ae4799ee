# ==================================================================
# reset_unpacker.awk
# Unpacker copy whose input buffer flag loses its reset
# ==================================================================

# buffer_valid feeds payload_ready through ready_next once the enable
# bit is set, so its unknown start must reach the port.

/^ *buffer_valid +<= 1'b0;/ && !removed {
    removed = 1
    next
}

{ print }

END {
    if (!removed) {
        print "reset_unpacker: no reset of buffer_valid found" > "/dev/stderr"
        exit 1
    }
}
