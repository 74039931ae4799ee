# ==================================================================
# timing.tcl
# Timing scenes, clock tree objects and timing reports
# ==================================================================

# ------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------

# Every mode at the slow and fast corners, once the libraries and the
# database are read. Hold is repaired in the test modes too, where the
# ring domain is clocked from core_clk through the test clock mux, scan
# paths cross between the trees in shift, and paths between the two
# domains are timed in capture.
proc read_mode_constraints {} {
    read_sdc -mode func    $::sdc_file
    read_sdc -mode shift   $::shift_sdc_file
    read_sdc -mode capture $::capture_sdc_file

    # The timer passes no rising edge through a clock gate whose SE is
    # held at 1, so in shift the gated registers, and the scan paths into
    # them, would not be timed or repaired. Releasing scan_en only opens
    # the gates. The enable itself stays high through shift, as sign-off
    # holds it, so its own paths are not repaired.
    set_mode shift
    unset_case_analysis [get_ports $::scan_enable_port]
    set_false_path -from [get_ports $::scan_enable_port]
    set_mode func
}

proc define_timing_scenes {} {
    read_mode_constraints

    set slow_names [concat [lmap library [get_libs *_SS_*] {get_name $library}] $::macro_masters]
    set fast_names [concat [lmap library [get_libs *_FF_*] {get_name $library}] $::macro_masters]
    foreach mode {func shift capture} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_names
        define_scene ${mode}_fast -mode $mode -liberty $fast_names
    }

    # Scan enable nets to the clock gates came within Liberty's 320 ps
    # slew limit in the flow and over it at sign-off, so repairs aim lower
    # and split the widest nets
    foreach mode {capture shift func} {
        set_mode $mode
        set_max_transition $::repair_max_slew [current_design]
        set_max_fanout $::repair_max_fanout [current_design]
    }
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Clock nets and the cells that drive them, as timer objects
proc clock_tree_objects {} {
    set cells {}
    set nets  {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        lappend nets [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [get_cells [[$iterm getInst] getName]]
            }
        }
    }
    list $cells $nets
}

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

proc write_timing_report {path} {
    report_worst_slack -max -digits 1 > $path
    report_worst_slack -min -digits 1 >> $path
    report_tns -digits 1 >> $path
    report_checks -path_delay max -group_path_count $::worst_paths -format summary >> $path
    report_checks -path_delay min -group_path_count $::worst_paths -format summary >> $path
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# ------------------------------------------------------------------
# Hold padding
# ------------------------------------------------------------------

proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# Share of the instances that hold repair may still add, which lets it
# pass the block's padding budget by a few buffers and no more
proc hold_buffer_cap {} {
    set left [expr {$::hold_buffer_budget - [hold_buffer_count] + 5}]
    set instances [llength [[ord::get_db_block] getInsts]]
    expr {max(0.0, 100.0 * $left / $instances)}
}

# Padding beyond the budget means a fault of clock or scan structure,
# which more buffers would hide
proc check_hold_budget {stage} {
    set count [hold_buffer_count]
    puts "$stage: $count hold buffers in the block, budget $::hold_buffer_budget"
    if {$count > $::hold_buffer_budget} {
        error "$stage: $count hold buffers, over the budget of $::hold_buffer_budget"
    }
}
