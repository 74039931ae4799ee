# ==================================================================
# spares_used_tied.tcl
# Fixed database with one used spare back on its tie net
# ==================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set spare [$block findInst spare_x07y03_inv_0]
set tie_net [$block findNet spare_x07y03_tie_net]
if {$spare eq "NULL" || $tie_net eq "NULL"} {
    error "spares_used_tied: spare_x07y03_inv_0 or its tie net not found"
}

# dont_touch bars the edit, so it is taken off and put back
set input [$spare findITerm A]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $tie_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

write_db $::env(CASE_OUT)
