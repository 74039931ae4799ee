# ==================================================================
# tap_arrivals.tcl
# Clock arrival at each trunk buffer of a layout
# ==================================================================

# Run in the layout tool (make tap_arrivals): TAP_DB names the database
# and TAP_SPEF its extracted parasitics. Without TAP_SPEF the wires are
# estimated as the clock tree stage estimates them while it balances the
# taps, that is before the trunk's wide rule goes on, and TAP_HOOK names
# a script sourced before the estimate. Arrivals are the latest rising
# ones at the buffer inputs, at the slow corner in func.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]

proc give_up {message} {
    puts "tap_arrivals: $message"
    puts "tap_arrivals: FAIL, the arrivals could not be given"
    exit 2
}

set layout [setting_from_env TAP_DB ""]
set spef   [setting_from_env TAP_SPEF ""]
set report [setting_from_env TAP_REPORT ""]
set hook   [setting_from_env TAP_HOOK ""]

if {![file isfile $layout]} {
    give_up "no layout database in TAP_DB ($layout)"
}
if {$spef ne "" && ![file isfile $spef]} {
    give_up "no parasitics in TAP_SPEF ($spef)"
}

open_stage tap_arrivals {}
read_libraries slow
set ::clock_tree_built 1
read_stage $layout sdc

set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk_(root|rib_|tap_)|sram_)} [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
if {[llength $buffers] == 0} {
    give_up "the layout has no clock trunk"
}

if {$spef ne ""} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} else {
    foreach net [$block getNets] {
        if {[string match clock_trunk* [$net getName]]} {
            $net setNonDefaultRule NULL
        }
    }
    set_wire_rc -clock -layer $leaf_wire_layer
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    set wires "estimated as the tree stage balances"
    if {$hook ne ""} {
        source $hook
        set wires "$wires, after [file tail $hook]"
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

set lines [list "tap_arrivals: [file tail $layout], slow corner, func, wires $wires" \
    [format "%-28s %9s %9s %10s" buffer x y "arrival"]]
foreach name [lsort -dictionary $buffers] {
    set inst [$block findInst $name]
    set location [$inst getLocation]
    set pin [get_pins $name/A]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        give_up "no arrival at $name/A"
    }
    lappend lines [format "%-28s %9.2f %9.2f %10.1f" $name \
        [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}] $arrival]
}

# Every sink of core_clk alone, register clock pins and SRAM clock pins alike
set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
foreach pin [get_pins -quiet */u_macro/clk] {
    lappend sinks $pin
}
set earliest {}
set latest {}
set counted 0
set register_sum 0.0
set register_count 0
set sram_times {}
foreach pin $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "core_clk"} {
        continue
    }
    incr counted
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    if {[string match *.u_macro/clk [get_full_name $pin]]} {
        lappend sram_times $arrival
    } else {
        set register_sum [expr {$register_sum + $arrival}]
        incr register_count
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
if {$latest eq ""} {
    give_up "no core_clk sink has an arrival"
}
lappend lines [format "sinks %d, earliest %.1f ps at %s, latest %.1f ps at %s, skew %.1f ps" \
    $counted [lindex $earliest 0] [lindex $earliest 1] \
    [lindex $latest 0] [lindex $latest 1] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
if {$register_count > 0 && [llength $sram_times] > 0} {
    lappend lines [format "registers %d, mean arrival %.1f ps; SRAM clocks %d, from %.1f to %.1f ps" \
        $register_count [expr {$register_sum / $register_count}] [llength $sram_times] \
        [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
}

foreach line $lines {
    puts $line
}
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    close $channel
}
