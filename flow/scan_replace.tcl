# ==================================================================
# scan_replace.tcl
# Plain flops replaced by their scan twins
# ==================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_term [$block findBTerm $scan_enable_port]
if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
    error "scan_replace: port $scan_enable_port not found"
}
set scan_enable_net [$scan_enable_term getNet]

# ------------------------------------------------------------------
# Tie for the scan inputs
# ------------------------------------------------------------------

# Every scan input waits on this net until the chains are stitched
set scan_tie_net [odb::dbNet_create $block scan_tie_lo]
set scan_tie [odb::dbInst_create $block [$db findMaster $scan_tie_master] scan_tie]
foreach iterm [$scan_tie getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm connect $scan_tie_net
    }
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The masters differ in their pins, so dbInst swapMaster refuses them.
# Each flop is rebuilt under its own name on the twin master instead.
set swapped  0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp $scan_flop_pattern $master_name -> edge drive flavour]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
            dict lappend unscanned $master_name [$inst getName]
        }
        continue
    }
    set twin_name [format $scan_twin_format $edge $drive $flavour]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_replace: no scan twin $twin_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $scan_tie_net
    incr swapped
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts "scan_replace: $swapped flops replaced by scan flops"

# The reset synchronizers' flops keep their asynchronous reset, which no
# ASAP7 scan flop has, so they stay off the chains.
dict for {master names} $unscanned {
    puts [format "scan_replace: %5d %s left unscanned" [llength $names] $master]
    foreach name [lrange $names 0 9] {
        puts "    $name"
    }
}
if {$swapped == 0} {
    error "scan_replace: no flop matched $scan_flop_pattern"
}
dict for {master names} $unscanned {
    if {![string match DFFASRHQN* $master]} {
        error "scan_replace: [llength $names] $master flops have no scan twin"
    }
}
