#!/usr/bin/env tclsh
# ==================================================================
# approved_cells.tcl
# Restricted ASAP7 Liberty and LEF for approved cells
# ==================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: approved_cells.tcl OUTPUT_FOLDER"
    exit 2
}
set output [lindex $argv 0]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "approved_cells: FLOW_HOME is not set"
    exit 2
}
set kit [file join $env(FLOW_HOME) platforms asap7]

# ------------------------------------------------------------------
# Kit files
# ------------------------------------------------------------------

# The date tags are those the platform's own file lists use
set families {
    AO      211120 .lib.gz
    INVBUF  220122 .lib.gz
    OA      211120 .lib.gz
    SIMPLE  211120 .lib.gz
    SEQ     220123 .lib
}
set flavours {LVT L  RVT R  SLVT SL  SRAM SRAM}
set corners  {SS TT FF}

# ------------------------------------------------------------------
# Removal rules
# ------------------------------------------------------------------

proc removal_reason {cell sequential} {
    if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $cell -> base flavour]} {
        return "not a cell of the kit"
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
        return ""
    }
    if {[regexp {x[0-9]*p[0-9]+} $base]} {
        return "fractional drive"
    }
    if {[regexp {^(AOI|OAI|AO|OA)333} $base]} {
        return "3-3-3 gate"
    }
    if {$flavour eq "SL" && [dict exists $sequential $cell]} {
        return "SLVT sequential"
    }
    if {$flavour eq "SL" && [string match CKINVDC* $base]} {
        return "SLVT clock inverter"
    }
    return ""
}

# ------------------------------------------------------------------
# File helpers
# ------------------------------------------------------------------

proc read_file {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

# Write beside the target and rename, so an interrupted run leaves no
# truncated library behind
proc write_file {path text} {
    set partial $path.partial
    set channel [open $partial wb]
    if {[string match *.gz $path]} {
        zlib push gzip $channel -level 6
    }
    puts -nonewline $channel $text
    close $channel
    file rename -force $partial $path
}

proc liberty_cells {text} {
    set names {}
    foreach {whole name} [regexp -all -inline -line \
            {^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{} $text] {
        lappend names $name
    }
    return $names
}

# Returns the text without the cell groups whose names are in drop.
# Cell groups are found by brace depth, so a brace inside a comment or
# string would throw the count off; the final depth check catches that.
proc strip_liberty {text drop path} {
    set headers [regexp -all -indices -inline -line \
            {^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{} $text]
    set opening {}
    foreach {whole name} $headers {
        set cell [string range $text {*}$name]
        dict set opening [lindex $whole 1] [list [lindex $whole 0] $cell]
    }

    set depth 0
    set inside ""
    set spans {}
    foreach brace [regexp -all -indices -inline {[{}]} $text] {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} {
            if {$inside eq "" && [dict exists $opening $at]} {
                lassign [dict get $opening $at] start cell
                set inside $cell
                set floor $depth
            }
            incr depth
        } else {
            incr depth -1
            if {$inside ne "" && $depth == $floor} {
                if {$inside in $drop} {
                    set end $at
                    if {[string index $text [expr {$end + 1}]] eq "\n"} {
                        incr end
                    }
                    lappend spans $start $end
                }
                set inside ""
            }
        }
    }
    if {$depth != 0 || $inside ne ""} {
        error "$path: unbalanced braces, cell groups not found reliably"
    }

    set kept {}
    set from 0
    foreach {start end} $spans {
        lappend kept [string range $text $from [expr {$start - 1}]]
        set from [expr {$end + 1}]
    }
    lappend kept [string range $text $from end]
    return [join $kept ""]
}

# LEF macros run from "MACRO name" to "END name"
proc strip_lef {text drop path} {
    set kept {}
    set skipping ""
    set found {}
    foreach line [split $text "\n"] {
        if {$skipping eq "" && [regexp {^MACRO\s+(\S+)} $line -> cell]} {
            lappend found $cell
            if {$cell in $drop} {
                set skipping $cell
                continue
            }
        }
        if {$skipping ne ""} {
            if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $skipping} {
                set skipping ""
            }
            continue
        }
        lappend kept $line
    }
    if {$skipping ne ""} {
        error "$path: macro $skipping has no END line"
    }
    return [list [join $kept "\n"] $found]
}

# ------------------------------------------------------------------
# SLVT sequential library
# ------------------------------------------------------------------

set sequential {}
foreach corner $corners {
    set path [file join $kit lib NLDM asap7sc7p5t_SEQ_SLVT_${corner}_nldm_220123.lib]
    foreach cell [liberty_cells [read_file $path]] {
        dict set sequential $cell 1
    }
}
if {[dict size $sequential] == 0} {
    puts stderr "approved_cells: no cells found in the SLVT sequential library"
    exit 2
}

# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

file mkdir $output
set approved {}
set removed {}

puts [format "%-46s %6s %8s" library kept removed]
foreach {family date suffix} $families {
    foreach {flavour tag} $flavours {
        foreach corner $corners {
            set name asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${date}${suffix}
            set source [file join $kit lib NLDM $name]
            set text [read_file $source]
            set cells [liberty_cells $text]
            if {[llength $cells] == 0} {
                error "$source: no cell groups found"
            }

            set drop {}
            foreach cell $cells {
                set reason [removal_reason $cell $sequential]
                if {$reason eq ""} {
                    dict set approved $cell 1
                } else {
                    lappend drop $cell
                    dict set removed $cell $reason
                }
            }

            # The whole SLVT sequential library goes, so no file is written
            if {[llength $drop] == [llength $cells]} {
                file delete [file join $output $name]
                puts [format "%-46s %6d %8d  not written" $name 0 [llength $drop]]
                continue
            }

            set header "/* Restricted copy for the approved cell list, [llength $drop] cells removed */\n"
            set restricted [strip_liberty $text $drop $source]
            set left [liberty_cells $restricted]
            if {[llength $left] != [llength $cells] - [llength $drop]} {
                error "$source: [llength $left] cells left, expected [expr {[llength $cells] - [llength $drop]}]"
            }
            write_file [file join $output $name] $header$restricted
            puts [format "%-46s %6d %8d" $name [llength $left] [llength $drop]]
        }
    }
}

# ------------------------------------------------------------------
# Cell LEF
# ------------------------------------------------------------------

foreach {flavour tag} $flavours {
    set name asap7sc7p5t_28_${tag}_1x_220121a.lef
    set source [file join $kit lef $name]
    set text [read_file $source]

    set drop {}
    foreach {whole cell} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
        set reason [removal_reason $cell $sequential]
        if {$reason eq ""} {
            dict set approved $cell 1
        } else {
            lappend drop $cell
            dict set removed $cell $reason
        }
    }

    lassign [strip_lef $text $drop $source] restricted found
    set left [expr {[llength $found] - [llength $drop]}]
    write_file [file join $output $name] "# Restricted copy for the approved cell list, [llength $drop] cells removed\n$restricted"
    puts [format "%-46s %6d %8d" $name $left [llength $drop]]
}

# ------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------

set counts {}
dict for {cell reason} $removed {
    dict incr counts $reason
}
puts ""
dict for {reason count} $counts {
    puts [format "removed %-22s %4d" $reason $count]
}
puts [format "approved %-21s %4d" cells [dict size $approved]]

set lines {}
dict for {cell reason} $removed {
    lappend lines "$cell $reason"
}
write_file [file join $output removed_cells.txt] "[join [lsort $lines] \n]\n"

# Written last, as the stamp of a complete run
write_file [file join $output approved_cells.txt] "[join [lsort [dict keys $approved]] \n]\n"
