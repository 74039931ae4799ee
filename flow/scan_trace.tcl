# ==================================================================
# scan_trace.tcl
# Scan chains traced from the scan ports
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
# inverters and lockup latches
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                set output [[$inst findITerm Q] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[is_buffer [$inst getMaster]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Flops of one chain in shift order, and the port that ends it or the
# reason why the trace stopped. A trace stops after limit flops.
proc trace_chain {block chain limit} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "" "scan_in\[$chain\] drives nothing"]
    }
    set net [$bterm getNet]
    set flops {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            return [list $flops "" "chain $chain branches or breaks after [llength $flops] flops"]
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            return [list $flops $item ""]
        }
        lappend flops $item
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL" || [llength $flops] > $limit} {
            return [list $flops "" "chain $chain stops at [$item getName]"]
        }
    }
}
