# ==================================================================
# handoff.tcl
# Abstract, timing view, netlist, parasitics and constraints
# ==================================================================

source [file join [file dirname [file normalize [info script]]] open_stage.tcl]

set corner      [setting_from_env HANDOFF_CORNER slow]
set handoff_dir [setting_from_env HANDOFF_DIR $project_dir/build/handoff]
file mkdir $handoff_dir

switch -- $corner {
    constraints -
    slow    { set library_corner slow }
    fast    { set library_corner fast }
    default { error "handoff: $corner is not slow, fast or constraints" }
}
open_stage handoff [list $results_dir/6_final.odb]
read_libraries $library_corner
read_db $results_dir/6_final.odb
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Constraints, abstract and netlist
# ------------------------------------------------------------------

if {$corner eq "constraints"} {
    read_sdc -mode func    $sdc_file
    read_sdc -mode shift   $shift_sdc_file
    read_sdc -mode capture $capture_sdc_file
    write_sdc -mode func    $handoff_dir/${design}_func.sdc
    write_sdc -mode shift   $handoff_dir/${design}_shift.sdc
    write_sdc -mode capture $handoff_dir/${design}_capture.sdc
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
    write_verilog $handoff_dir/$design.v

    # Spare cells for the ECO team, lower left corners in um
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set spares [open $handoff_dir/spare_cells.txt w]
    puts $spares "# spare cells of $design, written by make handoff"
    puts $spares [format "# %-30s %-22s %9s %9s %-6s %-7s %s" name master x y orient cluster state]
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![regexp "^${spare_prefix}(x\[0-9\]+y\[0-9\]+)_" [$inst getName]]} {
            continue
        }
        set cluster [lindex [split [$inst getName] _] 1]
        lassign [$inst getLocation] x y
        if {[string match *_tie [$inst getName]]} {
            set state tie
        } elseif {[is_free_spare $inst]} {
            set state free
        } else {
            set state used
        }
        puts $spares [format "%-32s %-22s %9.3f %9.3f %-6s %-7s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $cluster $state]
        incr count
    }
    close $spares
    if {$count == 0} {
        error "handoff: no spare cell in the database"
    }
    puts "handoff: constraints, abstract and netlist in $handoff_dir"
    exit
}

# ------------------------------------------------------------------
# Parasitics and timing view at one corner
# ------------------------------------------------------------------

# One corner a session, because with both loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top. The view
# is written without the port drivers, which the top's own constraints
# give.
set ::timing_view 1
read_sdc $sdc_file
source $rc_file

set spef_file $handoff_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
puts "handoff: $corner view in $handoff_dir"
