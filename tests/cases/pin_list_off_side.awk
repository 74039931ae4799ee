# ==================================================================
# pin_list_off_side.awk
# Pin list with payload_valid moved from the east edge to the west
# ==================================================================

$1 == "payload_valid" {
    $3 = sprintf("%.4f", $5 / 2)
}

{
    print
}
