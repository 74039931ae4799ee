#!/usr/bin/env tclsh
# ==================================================================
# check_cells.tcl
# Approved cell list and SLVT share of a design
# ==================================================================

set usage "usage: check_cells.tcl \[-approved LIST\] \[-slvt_limit PERCENT\] \[-macros PATTERN\] NETLIST.v|LAYOUT.def"

set root [file dirname [file dirname [file normalize [info script]]]]
set approved_list [file join $root build approved approved_cells.txt]
set slvt_limit 25.0
set macro_pattern fakeram*

set design ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -approved   { set argv [lassign $argv approved_list] }
        -slvt_limit { set argv [lassign $argv slvt_limit] }
        -macros     { set argv [lassign $argv macro_pattern] }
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
        }
    }
    if {[llength $cells] != $declared} {
        give_up "COMPONENTS declares $declared instances, [llength $cells] read"
    }
    return $cells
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

set text [read_file $design]
if {[regexp {\.def(\.gz)?$} $design]} {
    set cells [def_instances $text]
} else {
    set cells [netlist_instances $text]
}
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
# Report
# ------------------------------------------------------------------

puts "check_cells: $design"
puts [format "  %-22s %8d" instances [llength $cells]]
puts [format "  %-22s %8d" macros $macros]
puts [format "  %-22s %8d" "fill, decap and tap" $physical]
puts [format "  %-22s %8d   limit 0" "off the approved list" $off_count]
puts [format "  %-22s %7.1f%%   %d of %d, limit %g%%" "SLVT share" $share $slvt $logic $slvt_limit]
foreach cell [lsort [dict keys $off_list]] {
    puts [format "    off the list: %-30s %6d" $cell [dict get $off_list $cell]]
}

set failures {}
if {$off_count > 0} {
    lappend failures "$off_count instances off the approved list"
}
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.1f%% over %g%%" $share $slvt_limit]
}
if {[llength $failures]} {
    puts "FAIL: [join $failures {, }]"
    exit 1
}
puts "PASS"
