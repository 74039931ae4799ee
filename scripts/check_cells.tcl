#!/usr/bin/env tclsh
# ==================================================================
# check_cells.tcl
# Approved cells, SLVT share and SLVT in the clock
# ==================================================================

set usage "usage: check_cells.tcl \[-approved LIST\] \[-slvt_limit PERCENT\] \[-macros PATTERN\] \[-clocks PORTS\] \[-lef FOLDER\] NETLIST.v|LAYOUT.def"

set root [file dirname [file dirname [file normalize [info script]]]]
set approved_list [file join $root build approved approved_cells.txt]
set slvt_limit 25.0
set macro_pattern fakeram*
set clock_ports {core_clk ring_clk}
set lef_folder ""
if {[info exists env(FLOW_HOME)]} {
    set lef_folder [file join $env(FLOW_HOME) platforms asap7 lef]
}

set design ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -approved   { set argv [lassign $argv approved_list] }
        -slvt_limit { set argv [lassign $argv slvt_limit] }
        -macros     { set argv [lassign $argv macro_pattern] }
        -clocks     { set argv [lassign $argv clock_ports] }
        -lef        { set argv [lassign $argv lef_folder] }
        default {
            if {$design ne "" || [string match -* $word]} {
                puts stderr $usage
                exit 2
            }
            set design $word
        }
    }
}
if {$design eq "" || ![string is double -strict $slvt_limit]} {
    puts stderr $usage
    exit 2
}

# A check that cannot run must not pass
proc give_up {message} {
    puts stderr "check_cells: $message"
    puts "FAIL: the check could not run"
    exit 2
}

proc read_file {path} {
    if {![file isfile $path]} {
        give_up "$path not found"
    }
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Instances of a structural netlist
# ------------------------------------------------------------------

# Cell, optional parameters, instance name, optional array range, pins
set instance_pattern {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\([^)]*\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^]]*\]\s*)?\(}

proc netlist_instances {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {\mendmodule\M} $text "endmodule;" text

    set skip {
        module endmodule input output inout wire reg tri supply0 supply1
        assign parameter localparam defparam specify endspecify timescale
    }
    set modules {}
    set instances {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set keyword [lindex [regexp -inline {^\S+} $statement] 0]
        if {$keyword eq "module"} {
            regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*|\\\S+)} $statement -> name
            dict set modules $name 1
            continue
        }
        if {$keyword in $skip || [string match `* $keyword]} continue

        if {![regexp $::instance_pattern $statement -> cell instance]} {
            give_up "cannot read the statement \"[string range $statement 0 60]\""
        }
        lappend instances $cell
    }

    # Instances of modules defined in the file are hierarchy, not cells
    set cells {}
    foreach cell $instances {
        if {![dict exists $modules $cell]} {
            lappend cells $cell
        }
    }
    return $cells
}

# ------------------------------------------------------------------
# Instances of a DEF
# ------------------------------------------------------------------

proc def_instances {text} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$start < 0 || $end < 0} {
        give_up "no COMPONENTS section"
    }
    set section [string range $text $start $end]
    if {![regexp {^\s*COMPONENTS\s+(\d+)\s*;} $section whole declared]} {
        give_up "the COMPONENTS line holds no count"
    }
    set section [string range $section [string length $whole] end]
    set cells {}
    foreach statement [split $section ";"] {
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> instance cell]} {
            lappend cells $cell
            dict set ::masters $instance $cell
        }
    }
    if {[llength $cells] != $declared} {
        give_up "COMPONENTS declares $declared instances, [llength $cells] read"
    }
    return $cells
}

# Fills net_pins (net to instance and pin pairs), instance_pins (instance
# to pin and net) and clock_uses (nets of USE CLOCK). A DEF without a
# NETS section returns 0.
proc def_nets {text} {
    set start [string first "\nNETS " $text]
    if {$start < 0} {
        return 0
    }
    set end [string first "\nEND NETS" $text $start]
    if {$end < 0} {
        give_up "the NETS section has no end"
    }
    set section [string range $text $start $end]
    if {![regexp {^\s*NETS\s+(\d+)\s*;} $section whole declared]} {
        give_up "the NETS line holds no count"
    }
    set section [string range $section [string length $whole] end]
    set count 0
    foreach statement [split $section ";"] {
        if {![regexp {^\s*-\s+(\S+)((?:\s*\([^)]*\))*)} $statement -> net connections]} continue
        incr count
        set pairs {}
        foreach {whole instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $connections] {
            lappend pairs $instance $pin
            if {$instance ne "PIN"} {
                dict set ::instance_pins $instance $pin $net
            }
        }
        dict set ::net_pins $net $pairs
        if {[regexp {\+\s*USE\s+CLOCK\M} $statement]} {
            lappend ::clock_uses $net
        }
    }
    if {$count != $declared} {
        give_up "NETS declares $declared nets, $count read"
    }
    return 1
}

# ------------------------------------------------------------------
# Pins of the kit's cells
# ------------------------------------------------------------------

# Fills lef_pins (master to pin to direction and use) from every LEF of
# the folder
proc read_lef_pins {folder} {
    set files [lsort [glob -nocomplain -directory $folder *.lef]]
    if {![llength $files]} {
        give_up "no LEF in \"$folder\""
    }
    foreach path $files {
        set master ""
        set pin ""
        foreach line [split [read_file $path] "\n"] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set master $name
                dict set ::lef_pins $master {}
            } elseif {$master eq ""} {
                continue
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
                dict set ::lef_pins $master $pin {direction "" use SIGNAL}
            } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> value]} {
                dict set ::lef_pins $master $pin direction $value
            } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> value]} {
                dict set ::lef_pins $master $pin use $value
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
                if {$name eq $pin} {
                    set pin ""
                } elseif {$name eq $master} {
                    set master ""
                }
            }
        }
    }
}

# A master is a macro, combinational, a flop or latch (clock pins, data
# outputs Q or QN) or a clock gate (clock pin, output GCLK). Anything
# else cannot be traced, so the check stops.
proc cell_kind {master} {
    if {[dict exists $::kinds $master]} {
        return [dict get $::kinds $master]
    }
    set clocked 0
    set outputs {}
    dict for {pin attributes} [dict get $::lef_pins $master] {
        set direction [dict get $attributes direction]
        set use [dict get $attributes use]
        if {$use in {POWER GROUND}} continue
        switch -- $direction {
            INPUT  { if {$use eq "CLOCK"} { set clocked 1 } }
            OUTPUT { lappend outputs $pin }
            default { give_up "pin $pin of $master has direction \"$direction\"" }
        }
    }
    if {[string match $::macro_pattern $master]} {
        set kind macro
    } elseif {!$clocked} {
        set kind combinational
    } elseif {$outputs eq "GCLK"} {
        set kind gate
    } elseif {[llength $outputs] && [llength [lsearch -all -not -regexp $outputs {^QN?[0-9]*$}]] == 0} {
        set kind sequential
    } else {
        give_up "cannot tell what $master is from its pins"
    }
    dict set ::kinds $master $kind
    return $kind
}

# ------------------------------------------------------------------
# Count
# ------------------------------------------------------------------

set approved {}
foreach line [split [read_file $approved_list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        dict set approved $line 1
    }
}
if {[dict size $approved] == 0} {
    give_up "$approved_list lists no cells"
}

set masters {}
set instance_pins {}
set net_pins {}
set clock_uses {}
set text [read_file $design]
if {[regexp {\.def(\.gz)?$} $design]} {
    set cells [def_instances $text]
    set has_nets [def_nets $text]
    set clock_note "the DEF has no NETS section"
} else {
    set cells [netlist_instances $text]
    set has_nets 0
    set clock_note "the input is a netlist"
}
unset text
if {[llength $cells] == 0} {
    give_up "$design holds no cell instances"
}

set macros 0
set physical 0
set logic 0
set slvt 0
set off_list {}
foreach cell $cells {
    if {[string match $macro_pattern $cell]} {
        incr macros
        continue
    }
    if {![dict exists $approved $cell]} {
        dict incr off_list $cell
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr physical
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $cell]} {
        incr slvt
    }
}

set off_count 0
dict for {cell count} $off_list {
    incr off_count $count
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]

# ------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------

# Forward from the clock ports and every net of USE CLOCK through
# combinational cells and the gated outputs of clock gates, stopping at
# flops, latches and macros. The memory LEFs mark no clock pin, so every
# macro pin ends the trace.
set network {}
set clock_nets {}
set sources {}
if {$has_nets} {
    set lef_pins {}
    set kinds {}
    if {$lef_folder eq ""} {
        give_up "FLOW_HOME is not set and -lef names no LEF folder"
    }
    read_lef_pins $lef_folder
    foreach master [lsort -unique [dict values $masters]] {
        if {![dict exists $lef_pins $master]} {
            give_up "no LEF in $lef_folder has $master"
        }
    }
    dict for {instance pins} $instance_pins {
        if {![dict exists $masters $instance]} {
            give_up "a net connects $instance, which COMPONENTS does not hold"
        }
        set master [dict get $masters $instance]
        foreach pin [dict keys $pins] {
            if {![dict exists $lef_pins $master $pin]} {
                give_up "$master of $instance has no pin $pin"
            }
        }
    }

    set queue {}
    dict for {net pairs} $net_pins {
        foreach {instance pin} $pairs {
            if {$instance eq "PIN" && $pin in $clock_ports} {
                lappend queue $net
                lappend sources $pin
            }
        }
    }
    set queue [concat $queue $clock_uses]
    if {![llength $queue]} {
        give_up "no clock port ($clock_ports) and no net of USE CLOCK in the DEF"
    }

    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net 1
        foreach {instance pin} [dict get $net_pins $net] {
            if {$instance eq "PIN"} continue
            set master [dict get $masters $instance]
            set attributes [dict get $lef_pins $master $pin]
            set direction [dict get $attributes direction]
            if {[dict get $attributes use] in {POWER GROUND}} {
                give_up "power pin $pin of $instance is on net $net"
            }
            if {$direction eq "OUTPUT"} {
                dict set network $instance drives $net
                continue
            }
            if {![dict exists $network $instance takes]} {
                dict set network $instance takes $net
            }
            switch -- [cell_kind $master] {
                combinational { set passes 1 }
                gate          { set passes [expr {[dict get $attributes use] eq "CLOCK"}] }
                default       { set passes 0 }
            }
            if {!$passes} continue
            dict for {output output_net} [dict get $instance_pins $instance] {
                if {[dict get $lef_pins $master $output direction] eq "OUTPUT"} {
                    lappend queue $output_net
                }
            }
        }
    }
}

set clock_slvt {}
dict for {instance ends} $network {
    set master [dict get $masters $instance]
    if {[string match *_ASAP7_75t_SL $master]} {
        if {[dict exists $ends drives]} {
            set where "drives [dict get $ends drives]"
        } else {
            set where "takes [dict get $ends takes]"
        }
        dict set clock_slvt $instance [list $master $where]
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts "check_cells: $design"
puts [format "  %-22s %8d" instances [llength $cells]]
puts [format "  %-22s %8d" macros $macros]
puts [format "  %-22s %8d" "fill, decap and tap" $physical]
puts [format "  %-22s %8d   limit 0" "off the approved list" $off_count]
puts [format "  %-22s %7.1f%%   %d of %d, limit %g%%" "SLVT share" $share $slvt $logic $slvt_limit]
if {$has_nets} {
    set from "[llength $clock_uses] nets of USE CLOCK"
    if {[llength $sources]} {
        set from "[join [lsort -unique $sources] {, }] and $from"
    }
    puts [format "  %-22s %8d   from %s" "clock nets" [dict size $clock_nets] $from]
    puts [format "  %-22s %8d   of %d instances, limit 0" "SLVT in clock network" [dict size $clock_slvt] [dict size $network]]
} else {
    puts [format "  %-22s %8s   not checked, %s" "SLVT in clock network" - $clock_note]
}
foreach cell [lsort [dict keys $off_list]] {
    puts [format "    off the list: %-30s %6d" $cell [dict get $off_list $cell]]
}
foreach instance [lsort [dict keys $clock_slvt]] {
    lassign [dict get $clock_slvt $instance] master where
    puts [format "    SLVT in the clock: %-30s %-24s %s" $instance $master $where]
}

set failures {}
if {$off_count > 0} {
    lappend failures "$off_count instances off the approved list"
}
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% over %g%%" $share $slvt_limit]
}
if {[dict size $clock_slvt]} {
    lappend failures "[dict size $clock_slvt] SLVT instances in the clock network"
}
if {[llength $failures]} {
    puts "FAIL: [join $failures {, }]"
    exit 1
}
if {!$has_nets} {
    puts "PASS, the clock rule not checked"
    exit 0
}
puts "PASS"
