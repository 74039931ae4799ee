# ==================================================================
# unit_share.tcl
# Cells, SLVT share and short endpoints by unit
# ==================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow open_stage.tcl]

proc give_up {message} {
    puts "unit_share: $message"
    puts "unit_share: FAIL, the units could not be counted"
    exit 2
}

set layout [setting_from_env UNIT_DB ""]
set spef   [setting_from_env UNIT_SPEF ""]
set budget [setting_from_env UNIT_BUDGET $spare_detour_budget]
set repair [setting_from_env UNIT_REPAIR ""]
set report [setting_from_env UNIT_REPORT ""]
set listed [setting_from_env UNIT_LIST ""]

if {![file isfile $layout]} {
    give_up "no layout database in UNIT_DB ($layout)"
}
if {![file isfile $spef]} {
    give_up "no parasitics in UNIT_SPEF ($spef)"
}

open_stage unit_share {}
read_libraries slow
set ::clock_tree_built 1
read_stage $layout sdc
read_spef $spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Instances of the block
# ------------------------------------------------------------------

set register_masters {}
foreach cell [all_registers -cells] {
    dict set register_masters [get_property $cell ref_name] 1
}

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc is_slvt {master_name} {
    string match *_ASAP7_75t_SL $master_name
}

# Whole block, with macros, taps and fillers known by the flow's master
# names, where the units below go by the database's master types. A
# database whose types disagree with the flow then fails the count.
proc left_out_kind {inst master_name} {
    if {$master_name in $::macro_masters} {
        return macro
    }
    if {$master_name eq $::tap_master} {
        return tap
    }
    foreach pattern $::filler_cells {
        if {[string match $pattern $master_name]} {
            return filler
        }
    }
    if {[string match $::spare_prefix* [$inst getName]]} {
        return spare
    }
    return ""
}

set all_count   0
set all_area    0.0
set all_slvt    0
set left_out    {macro 0 tap 0 filler 0 spare 0}
set left_area   0.0
set left_slvt   0
set spare_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [master_area $master]
    incr all_count
    set all_area [expr {$all_area + $area}]
    if {[is_slvt $master_name]} {
        incr all_slvt
    }
    set kind [left_out_kind $inst $master_name]
    if {$kind ne ""} {
        dict incr left_out $kind
        set left_area [expr {$left_area + $area}]
        if {[is_slvt $master_name]} {
            incr left_slvt
        }
        if {$kind eq "spare"} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set block_count [expr {$all_count - [tcl::mathop::+ {*}[dict values $left_out]]}]
set block_area  [expr {$all_area - $left_area}]
set block_slvt  [expr {$all_slvt - $left_slvt}]

# Graph of cells by signal net, with an id for each instance
set next_id 0
proc inst_id {inst} {
    set name [$inst getName]
    if {![info exists ::id_of($name)]} {
        set id $::next_id
        incr ::next_id
        set ::id_of($name) $id
        set master [$inst getMaster]
        set ::stop($id) [expr {[$master isBlock] || [dict exists $::register_masters [$master getName]]}]
        set ::unit_name($id) ""
        regexp {^([^.\\]+)\.} $name -> ::unit_name($id)
        set ::fanout($id) {}
        set ::fanin($id) {}
    }
    return $::id_of($name)
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [inst_id [$iterm getInst]]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [inst_id [$iterm getInst]]
        }
    }
    foreach driver $drivers {
        lappend fanout($driver) {*}$sinks
    }
    foreach sink $sinks {
        lappend fanin($sink) {*}$drivers
    }
}

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Units are the first name components of the hierarchical cell and
# macro names, unless UNIT_LIST gives them
if {$listed ne ""} {
    set units [lsort $listed]
} else {
    set units {}
    foreach {name id} [array get id_of] {
        if {$unit_name($id) ne "" && $unit_name($id) ni $units} {
            lappend units $unit_name($id)
        }
    }
    set units [lsort $units]
}

# Named cells reached from a cell through its fan-out (or fan-in),
# passing every combinational cell and stopping at registers, macros
# and ports, counted by unit
proc reached_units {start direction} {
    upvar #0 $direction edges
    set seen [dict create $start 1]
    set queue $edges($start)
    set found {}
    while {[llength $queue] > 0} {
        set next {}
        foreach id $queue {
            if {[dict exists $seen $id]} {
                continue
            }
            dict set seen $id 1
            set unit $::unit_name($id)
            if {$unit ne "" && $unit in $::units} {
                dict incr found $unit
            }
            if {!$::stop($id)} {
                lappend next {*}$edges($id)
            }
        }
        set queue $next
    }
    return $found
}

proc largest_unit {found} {
    set best ""
    foreach unit [lsort [dict keys $found]] {
        if {$best eq "" || [dict get $found $unit] > [dict get $found $best]} {
            set best $unit
        }
    }
    return $best
}

# A cell with a hierarchical name belongs to its unit. A flat-named cell
# belongs to the unit that owns most of the named cells in its fan-out,
# else in its fan-in, else to top. A tie goes to the unit first by name.
foreach unit [concat $units top] {
    dict set share $unit {count 0 area 0.0 slvt 0 named 0 fanout 0 fanin 0}
}
set unassigned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [string match ENDCAP* [$master getType]] || [string match $spare_prefix* [$inst getName]]} {
        continue
    }
    set id [inst_id $inst]
    set unit $unit_name($id)
    set rule named
    if {$unit eq ""} {
        set rule fanout
        set unit [largest_unit [reached_units $id fanout]]
        if {$unit eq ""} {
            set rule fanin
            set unit [largest_unit [reached_units $id fanin]]
        }
        if {$unit eq ""} {
            set rule top
            set unit top
        }
    }
    if {![dict exists $share $unit]} {
        lappend unassigned [$inst getName]
        continue
    }
    set assigned($id) $unit
    dict set share $unit count [expr {[dict get $share $unit count] + 1}]
    dict set share $unit area [expr {[dict get $share $unit area] + [master_area $master]}]
    if {[is_slvt [$master getName]]} {
        dict set share $unit slvt [expr {[dict get $share $unit slvt] + 1}]
    }
    if {$rule ne "top"} {
        dict set share $unit $rule [expr {[dict get $share $unit $rule] + 1}]
    }
}

if {[llength $unassigned] > 0} {
    give_up "[llength $unassigned] instances in no unit of {$units}, such as [lrange $unassigned 0 4]"
}

set sum_count 0
set sum_area  0.0
set sum_slvt  0
foreach unit [dict keys $share] {
    incr sum_count [dict get $share $unit count]
    set sum_area [expr {$sum_area + [dict get $share $unit area]}]
    incr sum_slvt [dict get $share $unit slvt]
}
if {$sum_count != $block_count || $sum_slvt != $block_slvt || abs($sum_area - $block_area) > 0.001} {
    give_up [format "units hold %d instances, %.3f um2 and %d SLVT, the block %d, %.3f um2 and %d" \
        $sum_count $sum_area $sum_slvt $block_count $block_area $block_slvt]
}

set lines [list "unit_share: [file tail $layout], [file tail $sdc_file], units {$units}" \
    "standard cells without macros, taps, fillers and spares ([dict get $left_out spare] spares left out)" \
    [format "%-24s %9s %11s %6s %7s   %7s %7s %6s" unit instances "area (um2)" SLVT share named fan-out fan-in]]
dict for {unit figures} $share {
    set count [dict get $figures count]
    set slvt  [dict get $figures slvt]
    if {$count == 0 && $unit eq "top"} {
        continue
    }
    lappend lines [format "%-24s %9d %11.1f %6d %6.1f%%   %7d %7d %6d" $unit $count \
        [dict get $figures area] $slvt [expr {$count ? 100.0 * $slvt / $count : 0.0}] \
        [dict get $figures named] [dict get $figures fanout] [dict get $figures fanin]]
}
lappend lines [format "%-24s %9d %11.1f %6d %6.1f%%" block $block_count $block_area $block_slvt \
    [expr {100.0 * $block_slvt / $block_count}]]
lappend lines [format "%-24s %9d %11.1f %6d %6.1f%%" "block with spares" [expr {$block_count + [dict get $left_out spare]}] \
    [expr {$block_area + $spare_area}] $block_slvt [expr {100.0 * $block_slvt / ($block_count + [dict get $left_out spare])}]]

# ------------------------------------------------------------------
# Endpoints under the budget
# ------------------------------------------------------------------

# Names as the timer gives them, without the escapes of the database
foreach {name id} [array get id_of] {
    set timer_id([string map {\\ {}} $name]) $id
}

set macro_pin_groups {
    addr_in   address
    ce_in     enable
    we_in     {write enable}
    wd_in     data
    w_mask_in mask
}

proc endpoint_place {endpoint} {
    if {![regexp {^(.*)/([^/]+)$} $endpoint -> instance pin]} {
        regsub {\[[0-9]+\]$} $endpoint {} base
        return [list port $base]
    }
    regsub {\[[0-9]+\]$} $pin {} pin_base
    if {![info exists ::timer_id($instance)]} {
        give_up "no instance $instance in the database"
    }
    set id $::timer_id($instance)
    if {![info exists ::assigned($id)]} {
        set unit $::unit_name($id)
    } else {
        set unit $::assigned($id)
    }
    if {[regexp {([^.]+)\.u_macro$} $instance -> holder]} {
        regsub {^[gu]_} $holder {} role
        set group $pin_base
        if {[dict exists $::macro_pin_groups $pin_base]} {
            set group [dict get $::macro_pin_groups $pin_base]
        }
        return [list $unit "$role $group"]
    }
    regsub {\$.*$} $instance {} base
    regsub -all {\[[0-9]+\]} $base {} base
    set parts [split $base .]
    set base [lindex $parts end]

    # Clock gates and their copies go by the gate's own name
    if {[regexp {^u_cell(_copy[0-9]+)?$} $base]} {
        regsub {^u_} [lindex $parts end-1] {} base
        if {$base eq "gate"} {
            set base "[regsub {^g_} [lindex $parts end-2] {}] gate"
        }
    }
    if {$pin_base ne "D"} {
        append base " ($pin_base)"
    }
    list $unit $base
}

set short_paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $budget -sort_by_slack]
set short {}
set kinds {}
foreach path_end $short_paths {
    set clock [get_property $path_end endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "core_clk"} {
        continue
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    dict set short $endpoint $slack
    set key [endpoint_place $endpoint]
    dict lappend kinds $key $slack
}

lappend lines "" "core_clk endpoints with setup slack under $budget ps at SS, [file tail $spef]: [dict size $short]" \
    [format "%-24s %-34s %6s  %s" unit endpoint count "slack (ps)"]
set rows {}
foreach key [dict keys $kinds] {
    set slacks [lsort -real [dict get $kinds $key]]
    lappend rows [list {*}$key [llength $slacks] [lindex $slacks 0] [lindex $slacks end]]
}
foreach row [lsort -index 0 [lsort -integer -decreasing -index 2 $rows]] {
    lassign $row unit kind count low high
    set range [expr {$count == 1 ? [format %.1f $low] : [format "%.1f to %.1f" $low $high]}]
    lappend lines [format "%-24s %-34s %6d  %s" $unit $kind $count $range]
}
foreach unit [concat $units top port] {
    set count 0
    foreach key [dict keys $kinds] {
        if {[lindex $key 0] eq $unit} {
            incr count [llength [dict get $kinds $key]]
        }
    }
    if {$count > 0} {
        lappend by_unit "$unit $count"
    }
}
lappend lines "by unit: [join $by_unit {, }]"

# ------------------------------------------------------------------
# Against the repair stage's count
# ------------------------------------------------------------------

if {$repair eq "" || ![file isfile $repair]} {
    lappend lines "" "no repair stage report ($repair) to compare with"
} else {
    set repaired {}
    set channel [open $repair]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(\S+)$} $line -> slack endpoint]} {
            dict set repaired $endpoint $slack
        }
    }
    close $channel
    set only_repair {}
    foreach endpoint [dict keys $repaired] {
        if {![dict exists $short $endpoint]} {
            lappend only_repair $endpoint
        }
    }
    set only_here {}
    foreach endpoint [dict keys $short] {
        if {![dict exists $repaired $endpoint]} {
            lappend only_here $endpoint
        }
    }
    lappend lines "" [format "repair stage (%s): %d endpoints, here %d, difference %+d" \
        [file tail $repair] [dict size $repaired] [dict size $short] [expr {[dict size $short] - [dict size $repaired]}]]

    # Why each endpoint of the repair stage alone is not counted here
    set reasons {}
    set objects {}
    foreach endpoint $only_repair {
        if {[string first / $endpoint] >= 0} {
            lappend objects {*}[get_pins -quiet $endpoint]
        } else {
            lappend objects {*}[get_ports -quiet $endpoint]
        }
    }
    set timed {}
    if {[llength $objects] > 0} {
        foreach path_end [find_timing_paths -path_delay max -to $objects \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [get_property $path_end endpoint_clock]
            dict set timed [get_full_name [get_property $path_end endpoint]] \
                [list [expr {$clock eq "" ? "none" : [get_name $clock]}] [get_property $path_end slack]]
        }
    }
    set over {}
    foreach endpoint $only_repair {
        if {![dict exists $timed $endpoint]} {
            dict incr reasons "not timed in func"
            continue
        }
        lassign [dict get $timed $endpoint] clock slack
        if {$clock ne "core_clk"} {
            dict incr reasons "$clock endpoint"
        } else {
            dict incr reasons "core_clk, slack here at or over $budget ps"
            lappend over [list $endpoint [dict get $repaired $endpoint] $slack]
        }
    }
    lappend lines "in the repair report alone: [llength $only_repair]"
    dict for {reason count} $reasons {
        lappend lines [format "    %-60s %5d" $reason $count]
    }
    if {[llength $over] > 0} {
        lappend lines [format "    %-60s %7s %7s" "core_clk endpoint" repair here]
        foreach entry [lrange [lsort -real -index 1 $over] 0 9] {
            lappend lines [format "    %-60s %7.1f %7.1f" {*}$entry]
        }
    }
    lappend lines "here alone: [llength $only_here]"
    foreach endpoint [lrange $only_here 0 9] {
        lappend lines [format "    %-60s %7.1f" $endpoint [dict get $short $endpoint]]
    }
}

foreach line $lines {
    puts $line
}
if {$report ne ""} {
    set channel [open $report w]
    puts $channel [join $lines \n]
    puts $channel ""
    puts $channel "# slack (ps), core_clk endpoint under the budget"
    dict for {endpoint slack} $short {
        puts $channel [format "%8.1f  %s" $slack $endpoint]
    }
    close $channel
}
