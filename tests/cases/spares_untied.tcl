# ==================================================================
# spares_untied.tcl
# Placed database with one spare input on the scan enable net
# ==================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set spare [$block findInst spare_x04y02_nand2_0]
set scan_enable [$block findNet scan_en]
if {$spare eq "NULL" || $scan_enable eq "NULL"} {
    error "spares_untied: spare_x04y02_nand2_0 or net scan_en not found"
}

# dont_touch bars the edit, so it is taken off and put back
set input [$spare findITerm A]
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
$input disconnect
$input connect $scan_enable
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

write_db $::env(CASE_OUT)
