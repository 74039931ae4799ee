# ==================================================================
# spares_far.tcl
# Placed database without the follow channel's clusters
# ==================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]

set pattern {^spare_x01y0[234]_}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[regexp $pattern [$net getName]]} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "spares_far: no spare of the follow channel's clusters found"
}

write_db $::env(CASE_OUT)
