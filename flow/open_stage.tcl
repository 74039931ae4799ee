# ==================================================================
# open_stage.tcl
# Opening shared by the layout stages
# ==================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]
source $flow_dir/timing.tcl

# ------------------------------------------------------------------
# Run and inputs
# ------------------------------------------------------------------

proc open_stage {stage inputs} {
    set ::stage_name $stage
    set_thread_count $::thread_count
    file mkdir $::results_dir $::reports_dir
    foreach path $inputs {
        if {![file isfile $path]} {
            error "$stage: $path not found"
        }
    }
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Cell Liberty of each corner named, then the macros'. With -corner,
# which needs define_corners first, each corner's files go to that
# corner and the macros to every corner.
proc read_libraries {args} {
    set by_corner [expr {[lindex $args 0] eq "-corner"}]
    set corners [lrange $args $by_corner end]
    foreach corner $corners {
        set libs [set ::${corner}_libs]
        if {[llength $libs] == 0} {
            error "$::stage_name: no $corner Liberty in $::approved_dir"
        }
        set option [expr {$by_corner ? [list -corner $corner] : {}}]
        foreach path $libs {
            read_liberty {*}$option $path
        }
    }
    foreach path $::macro_libs {
        if {$by_corner} {
            foreach corner $corners {
                read_liberty -corner $corner $path
            }
        } else {
            read_liberty $path
        }
    }
}

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

# The stage's database, its constraints and the platform's wire RC.
# The constraints are those of the functional mode (sdc) or of every
# mode at both corners (scenes).
proc read_stage {database constraints} {
    read_db $database
    switch -- $constraints {
        sdc     { read_sdc $::sdc_file }
        scenes  { define_timing_scenes }
        default { error "$::stage_name: constraints are sdc or scenes, not $constraints" }
    }
    uplevel #0 [list source $::rc_file]
}

# ------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------

# Estimates from here on price wires by the extraction rules, through a
# script of the layout tool. The platform's wire RC read the clock
# spine about a fifth late on placement wires, and the ribs up to four
# times late on global routes.
proc estimate_from_rules {} {
    if {$::estimate_hook eq "" || ![file isfile $::estimate_hook]} {
        error "$::stage_name: no wire estimate from the extraction rules (ESTIMATE_HOOK '$::estimate_hook')"
    }
    uplevel #0 [list source $::estimate_hook]
}
