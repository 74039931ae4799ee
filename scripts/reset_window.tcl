# ==================================================================
# reset_window.tcl
# Ring reset fall window of the command state
# ==================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]

proc give_up {message} {
    puts "reset_window: $message"
    puts "reset_window: FAIL, the window could not be measured"
    exit 2
}

set layout    [setting_from_env WINDOW_DB ""]
set slow_spef [setting_from_env WINDOW_SLOW_SPEF ""]
set fast_spef [setting_from_env WINDOW_FAST_SPEF ""]
set report    [setting_from_env WINDOW_REPORT ""]

foreach path [list $layout $slow_spef $fast_spef] {
    if {![file isfile $path]} {
        give_up "$path not found (WINDOW_DB, WINDOW_SLOW_SPEF, WINDOW_FAST_SPEF)"
    }
}

open_stage reset_window {}
read_libraries slow fast
set ::clock_tree_built 1
read_stage $layout scenes
read_spef -corner func_slow $slow_spef
read_spef -corner func_fast $fast_spef
set_mode func

set reset_port   ring_rst_n
set synchronizer u_ring_reset_sync
set command_registers {^u_ring\.u_node\.(held|request|pending)\$_DFF_P_$}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

set block [ord::get_db_block]
set registers {}
set sync_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $command_registers $name]} {
        lappend registers $name
    } elseif {[string match $synchronizer.* $name] && [$inst findITerm RESETN] ne "NULL"} {
        lappend sync_flops $name
    }
}
set registers [lsort $registers]
set sync_flops [lsort $sync_flops]
if {[llength $registers] != 3} {
    give_up "[llength $registers] command state registers, not 3 ({$registers})"
}
set release [lsearch -inline $sync_flops $synchronizer.release_n*]
if {[llength $sync_flops] != 2 || $release eq ""} {
    give_up "the synchronizer flops are {$sync_flops}"
}

# ------------------------------------------------------------------
# The grade's constraints on the reset port
# ------------------------------------------------------------------

# The session's constraints are written out and read back, so that what
# the grade's SDC makes of the port is shown as the timer holds it
set written [file join $reports_dir reset_window_[pid].sdc]
write_sdc $written
set channel [open $written]
set statements [split [string map [list "\\\n" " "] [read $channel]] \n]
close $channel
file delete $written

set port_lines {}
set derates {}
foreach statement $statements {
    if {[regexp {^set_timing_derate} $statement] && ![string match {*\[get_*} $statement]
        && ![string match *-net_delay* $statement]} {
        foreach side {early late} {
            if {[regexp -- "-$side\\s+(\[0-9.\]+)" $statement -> value]} {
                dict set derates $side $value
            }
        }
    }
    if {[string match "*get_ports {$reset_port}*" $statement] && ![string match set_driving_cell* $statement]} {
        lappend port_lines [regsub -all {\s+} $statement { }]
    }
}
foreach side {early late} {
    if {![dict exists $derates $side]} {
        dict set derates $side 1.0
    }
}
set input_delay [lsearch -all -inline $port_lines set_input_delay*]

# The measurement takes the fall at the ideal ring_clk edge as time zero
# at the port, with no exception on the path
unset_path_exceptions -from [get_ports $reset_port]
unset_path_exceptions -hold -from [get_ports $reset_port]
set_input_delay 0 -clock ring_clk [get_ports $reset_port]

# ------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------

# Early and late arrival of a pin's edge in a scene, from the report
proc pin_arrival {scene pin edge side} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp "$edge (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        give_up "no $edge arrival at $pin in $scene:\n$text"
    }
    expr {$side eq "early" ? $early : $late}
}

# The timer passes no path through an asynchronous clear, so the clear
# arc of the synchronizer is taken from the delay calculator with the
# corner's derate. Its output slew differs from the clocked arc's by a
# few ps, which the stretch after it does not see.
proc clear_delay {scene side} {
    set flop $::release
    set option [expr {$side eq "late" ? "-max" : "-min"}]
    with_output_to_variable text [list report_dcalc -from [get_pins $flop/RESETN] \
        -to [get_pins $flop/QN] -scene $scene $option -digits 3]
    set delays {}
    foreach {match value} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {
        lappend delays $value
    }
    if {[llength $delays] == 0} {
        give_up "no clear arc from RESETN to QN of $flop in $scene"
    }
    set delay [expr {$side eq "late" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}]
    expr {$delay * [dict get $::derates $side]}
}

# Stretch from the synchronizer's output, rising as the clear asserts,
# to the D pin, with the capturing clock and the check at that pin
proc gate_stretch {scene delay register} {
    set paths [find_timing_paths -rise_through [get_pins $::release/QN] \
        -to [get_pins $register/D] -path_delay $delay -scenes $scene]
    if {[llength $paths] != 1} {
        give_up "[llength $paths] paths from $::release/QN to $register/D in $scene"
    }
    set path_end [lindex $paths 0]
    set points [get_property $path_end points]
    set start {}
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq "$::release/QN"} {
            set start [get_property $point arrival]
        }
    }
    if {$start eq ""} {
        give_up "the path to $register/D in $scene does not pass $::release/QN"
    }
    set stretch [expr {[get_property $path_end arrival] - $start}]
    set clock   [expr {[$path_end target_clk_delay] * 1e12}]
    set check   [expr {[$path_end margin] * 1e12}]
    list $stretch $clock $check [get_full_name [get_property [lindex $points end] pin]]
}

set to_sync(slow) [pin_arrival func_slow $release/RESETN f late]
set to_sync(fast) [pin_arrival func_fast $release/RESETN f early]
set clear(slow)   [clear_delay func_slow late]
set clear(fast)   [clear_delay func_fast early]

# A fall at time t clears the state at the edge if t + delay + setup is
# no later than the clock at the register (SS, late), and surely misses
# it if t + delay is past the clock plus hold (FF, early). Times are
# before the edge when negative.
set rows {}
foreach register $registers {
    lassign [gate_stretch func_slow max $register] stretch clock setup
    set delay_slow [expr {$to_sync(slow) + $clear(slow) + $stretch}]
    set clears     [expr {$clock - $setup - $delay_slow}]
    set slow_row   [list $to_sync(slow) $clear(slow) $stretch $delay_slow $clock $setup $clears]

    lassign [gate_stretch func_fast min $register] stretch clock hold
    set delay_fast [expr {$to_sync(fast) + $clear(fast) + $stretch}]
    set misses     [expr {$clock + $hold - $delay_fast}]
    set fast_row   [list $to_sync(fast) $clear(fast) $stretch $delay_fast $clock $hold $misses]

    lappend rows [list $register $slow_row $fast_row [expr {$misses - $clears}]]
}

# ------------------------------------------------------------------
# Recovery and removal at the synchronizer
# ------------------------------------------------------------------

set release_checks {}
foreach flop $sync_flops {
    foreach {scene delay check} {func_slow max recovery func_fast min removal} {
        set paths [find_timing_paths -rise_from [get_ports $reset_port] -to [get_pins $flop/RESETN] \
            -path_delay $delay -scenes $scene]
        if {[llength $paths] == 0} {
            lappend release_checks [list $flop $check none]
            continue
        }
        set path_end [lindex $paths 0]
        lappend release_checks [list $flop $check \
            [get_property $path_end arrival] [expr {[$path_end target_clk_delay] * 1e12}] \
            [expr {[$path_end margin] * 1e12}] [get_property $path_end slack]]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set lines [list "reset_window: [file tail $layout], [file tail $sdc_file], SS [file tail $slow_spef], FF [file tail $fast_spef]"]
if {[llength $input_delay] == 0} {
    lappend lines "$reset_port in the grade's SDC: no input delay"
} else {
    lappend lines "$reset_port in the grade's SDC: [join $input_delay {; }]"
}
foreach line [lsearch -all -inline -not $port_lines set_input_delay*] {
    lappend lines "    $line"
}
lappend lines "measured with input delay 0 on $reset_port from ring_clk, its exceptions taken back," \
    "derates early [dict get $derates early] and late [dict get $derates late], no clock uncertainty" \
    "times in ps from the ideal ring_clk edge at the ring_clk pin, negative before it" \
    "" [format "%-30s %-6s %6s %6s %7s %7s %6s %6s %8s" register corner port clear gate delay clock check fall]
set clear_all ""
set miss_all  ""
foreach row $rows {
    lassign $row register slow_row fast_row width
    lappend lines [format "%-30s %-6s %6.1f %6.1f %7.1f %7.1f %6.1f %6.1f %8.1f" $register SS {*}$slow_row]
    lappend lines [format "%-30s %-6s %6.1f %6.1f %7.1f %7.1f %6.1f %6.1f %8.1f" "" FF {*}$fast_row]
    set clears [lindex $slow_row end]
    set misses [lindex $fast_row end]
    if {$clear_all eq "" || $clears < $clear_all} {
        set clear_all $clears
    }
    if {$miss_all eq "" || $misses > $miss_all} {
        set miss_all $misses
    }
}
lappend lines "fall: at SS the latest fall that clears at the edge (delay and setup before the clock)," \
    "at FF the fall after which the edge is missed (delay less hold after the clock)" "" \
    [format "%-30s %10s %10s %8s" register "SS clears" "FF misses" window]
foreach row $rows {
    lassign $row register slow_row fast_row width
    lappend lines [format "%-30s %10.1f %10.1f %8.1f" $register [lindex $slow_row end] [lindex $fast_row end] $width]
}
lappend lines [format "%-30s %10.1f %10.1f %8.1f" "all three" $clear_all $miss_all [expr {$miss_all - $clear_all}]]

# A release at time t meets recovery at the edge up to the clock less the
# recovery time and the delay, and removal from the clock plus the
# removal time less the delay on
lappend lines "" [format "%-38s %-9s %8s %6s %7s %8s %9s" "synchronizer flop" check arrival clock check rise slack]
foreach check $release_checks {
    if {[lindex $check 2] eq "none"} {
        lappend lines [format "%-38s %-9s   no check in the library or the timer" {*}[lrange $check 0 1]]
        continue
    }
    lassign $check flop kind arrival clock margin slack
    set rise [expr {$kind eq "recovery" ? $clock - $margin - $arrival : $clock + $margin - $arrival}]
    lappend lines [format "%-38s %-9s %8.1f %6.1f %7.1f %8.1f %9.1f" $flop $kind $arrival $clock $margin $rise $slack]
}
lappend lines "rise: the latest release that meets recovery at the edge (SS), the earliest that meets removal (FF);" \
    "slack as the timer gives it with the 0 ps input delay and the SDC's uncertainty"

foreach line $lines {
    puts $line
}
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
