# ==================================================================
# scan_trace.tcl
# Scan chains and ring-domain flops traced in the database
# ==================================================================

proc is_buffer {master} {
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan inputs and chain ends reached from a net through buffers,
# inverters and lockup latches, each with the cells passed on its way
proc chain_loads {net} {
    set found {}
    set nets [list [list $net {}]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets entry]
        lassign $entry current passed
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $passed]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $passed]
            } elseif {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                set output [[$inst findITerm Q] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output [linsert $passed end $inst]]
                }
            } elseif {[is_buffer [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [linsert $passed end $inst]]
                    }
                }
            }
        }
    }
    return $found
}

# Flops of one chain in shift order, the port that ends it or the
# reason why the trace stopped, and the cells passed before each flop
# and before the port. A trace stops after limit flops.
proc trace_chain {block chain limit} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "" "scan_in\[$chain\] drives nothing" {}]
    }
    set net [$bterm getNet]
    set flops {}
    set links {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            return [list $flops "" "chain $chain branches or breaks after [llength $flops] flops" $links]
        }
        lassign [lindex $loads 0] kind item passed
        lappend links $passed
        if {$kind eq "port"} {
            return [list $flops $item "" $links]
        }
        lappend flops $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL" || [llength $flops] > $limit} {
            return [list $flops "" "chain $chain stops at [$item getName]" $links]
        }
    }
}

# Ring-domain flops by name, the loads behind the test clock mux through
# buffers, inverters and clock gates. With -gates the clock gates are
# named too. Buffers are told by their pins rather than their names, so
# a clock inverter (CKINVDC) is passed through, not taken for a flop.
proc ring_domain_flops {mux {option ""}} {
    if {$option ni {"" -gates}} {
        error "ring_domain_flops: unknown option $option"
    }
    set flops {}
    set nets [list [[$mux findITerm Y] getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {$gate && $option eq "-gates"} {
                dict set flops [$inst getName] 1
            }
            if {$gate || [is_buffer [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                dict set flops [$inst getName] 1
            }
        }
    }
    return $flops
}
