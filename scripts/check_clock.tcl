# ==================================================================
# check_clock.tcl
# Core clock insertion delay and skew of a layout
# ==================================================================

# Run in the open timer, one mode and corner a session:
#   CLOCK_DEF=LAYOUT.def CLOCK_MODE=func|shift|capture CLOCK_CORNER=slow|fast \
#       openroad -exit scripts/check_clock.tcl
# CLOCK_MAX_LATENCY and CLOCK_MAX_SKEW (ps) may replace the
# specification's 350 and 80 ps. SDC_FILE names the grade's functional
# constraints. In shift and capture core_clk also
# reaches the ring domain through the test clock mux, and its registers
# count as sinks.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

# A check that cannot run must not pass
proc give_up {message} {
    puts "check_clock: $message"
    puts "check_clock: FAIL, the check could not run"
    exit 2
}

set layout      [setting_from_env CLOCK_DEF ""]
set corner      [setting_from_env CLOCK_CORNER slow]
set mode        [setting_from_env CLOCK_MODE func]
set constraints [dict get [list func $sdc_file shift $shift_sdc_file capture $capture_sdc_file] \
    [expr {$mode in {func shift capture} ? $mode : "func"}]]
set max_latency [setting_from_env CLOCK_MAX_LATENCY 350]
set max_skew    [setting_from_env CLOCK_MAX_SKEW 80]
set clock_name  core_clk

if {![file isfile $layout]} {
    give_up "no layout DEF in CLOCK_DEF ($layout)"
}
if {$mode ni {func shift capture}} {
    give_up "mode $mode is not func, shift or capture"
}
if {![file isfile $constraints]} {
    give_up "$constraints not found"
}
if {![string is double -strict $max_latency] || ![string is double -strict $max_skew]} {
    give_up "limits must be numbers in ps"
}
switch -- $corner {
    slow    { set libs $slow_libs }
    fast    { set libs $fast_libs }
    default { give_up "corner $corner is neither slow nor fast" }
}
if {[llength $libs] == 0 || [llength $cell_lefs] == 0} {
    give_up "no approved LEF or $corner Liberty in $approved_dir"
}

# ------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------

if {[catch {
    read_lef $tech_lef
    foreach path [concat $cell_lefs $macro_lefs] {
        read_lef $path
    }
    foreach path [concat $libs $macro_libs] {
        read_liberty $path
    }
    read_def $layout
    set ::clock_tree_built 1
    read_sdc $constraints
    source $rc_file
} message]} {
    give_up $message
}
set_propagated_clock [all_clocks]

# The open timer passes no rising edge through a clock gate whose SE is
# held at 1, which would leave the gated registers without an arrival in
# shift. Releasing scan_en only opens the gates, so the tree is timed as
# the tester clocks it.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable_port]
}

# Routed clock wires are extracted, placed ones estimated on the layer
# that the leaf clusters are routed on
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The extraction reaches the timer only through a SPEF file
if {$routed} {
    define_process_corner -ext_model_index 0 X
    set spef_channel [file tempfile spef check_clock.spef]
    close $spef_channel
    if {[catch {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } message]} {
        file delete $spef
        give_up $message
    }
    file delete $spef
    set wires extracted
} else {
    set_wire_rc -clock -layer $leaf_wire_layer
    estimate_parasitics -placement
    set wires estimated
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

# Register clock pins that the clock reaches under the mode's case
# analysis, less clock gates (whose outputs are clocks), and the SRAM
# clock pins
proc reached {pin} {
    expr {$::clock_name in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {![reached $pin]} {
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks $pin
    }
}
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        if {[reached $pin]} {
            lappend sinks $pin
            incr macro_pins
        }
    }
}
if {[llength $sinks] == 0} {
    give_up "$clock_name reaches no register"
}

# ------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------

# Late arrival of the rising edge at each sink, derates included
set latest   -1e9
set earliest 1e9
set missing  {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend missing [get_full_name $pin]
        continue
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
if {[llength $missing] > 0} {
    give_up "[llength $missing] sinks have no arrival, such as [lindex $missing 0]"
}
set skew [expr {$latest - $earliest}]

puts [format "check_clock: %s in %s at %s, %s wires, %d sinks (%d SRAM clock pins)" \
    $clock_name $mode $corner $wires [llength $sinks] $macro_pins]
puts [format "check_clock: earliest %7.1f ps  %s" $earliest $earliest_pin]
puts [format "check_clock: latest   %7.1f ps  %s" $latest $latest_pin]
puts [format "check_clock: insertion delay %7.1f ps (limit %s)" $latest $max_latency]
puts [format "check_clock: skew            %7.1f ps (limit %s)" $skew $max_skew]

set failed 0
if {$latest > $max_latency} {
    puts "check_clock: insertion delay over its limit"
    set failed 1
}
if {$skew > $max_skew} {
    puts "check_clock: skew over its limit"
    set failed 1
}
if {$failed} {
    puts "check_clock: FAIL"
    exit 1
}
puts "check_clock: PASS"
