# ==================================================================
# spares_chained.tcl
# Placed database with one spare flop linked into a chain
# ==================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set spare [$block findInst spare_x04y02_dff_0]
if {$spare eq "NULL"} {
    error "spares_chained: spare_x04y02_dff_0 not found"
}

# The first link from one flop's QN straight into the next one's SI
set link NULL
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set link $iterm
            break
        }
    }
    if {$link ne "NULL"} {
        break
    }
}
if {$link eq "NULL"} {
    error "spares_chained: no chain link found"
}

# dont_touch bars the edit, so it is taken off and put back
set input [$spare findITerm SI]
set tie_net [$input getNet]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
set chain_net [$link getNet]
$input disconnect
$input connect $chain_net
$link disconnect
set spare_net [odb::dbNet_create $block spare_case_link]
$link connect $spare_net
[$spare findITerm QN] connect $spare_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

write_db $::env(CASE_OUT)
