# ==================================================================
# synth.tcl
# Synthesis of dfa_engine with gatesyn
# ==================================================================

# Paths and choices come from tools/synth.mk as NAME VALUE pairs
set settings [dict create \
    approved build/approved \
    sdc      constraints/func.sdc \
    netlist  build/synth/dfa_engine.v \
    reports  build/synth \
    flavours {LVT RVT} \
    threads  8]
foreach {name value} $argv {
    if {![dict exists $settings $name]} {
        error "synth.tcl: unknown setting $name"
    }
    dict set settings $name $value
}

set_thread_count [dict get $settings threads]

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# Slow corner of the approved copies only. The first file sets the
# units (ps, fF), so the memories come last.
set approved  [dict get $settings approved]
set kit       [file join $env(FLOW_HOME) platforms asap7]
set macros    {fakeram_256x64 fakeram_256x128 fakeram7_256x256 fakeram7_64x256}
set libraries {}
foreach flavour [dict get $settings flavours] {
    set found [lsort [glob -nocomplain [file join $approved asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]]]
    if {[llength $found] == 0} {
        error "synth.tcl: no $flavour libraries in $approved"
    }
    lappend libraries {*}$found
}
foreach macro $macros {
    lappend libraries [file join $kit lib NLDM $macro.lib]
}

# Flops without a scan twin stay out, so that layout can swap every
# flop for an SDFH, or an SDFL on the falling edge. The reset synchronizers keep DFFASRHQNx1, since no
# scan flop has an asynchronous reset and they stay off the chains.
set barred {DFFHQx4_* DFFLQx4_* DHL*_* DLL*_* SDF*_*}
read_liberty -dont_use $barred $libraries

read_lef [file join $kit lef asap7_tech_1x_201209.lef]
foreach flavour [dict get $settings flavours] {
    set tag [dict get {LVT L RVT R SLVT SL} $flavour]
    read_lef [file join $approved asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [file join $kit lef $macro.lef]
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set sources [list rtl/dfa_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
read_rtl -top dfa_engine {*}$sources

# Registers pair by name and value with the RTL for sign-off's checks,
# and the outline is sized from this netlist, so nothing is merged away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# gatesyn does not carry the case analysis on scan_mode through the
# test clock mux, so core_clk would also reach the ring-domain flops and
# set the aim by paths that do not exist in operation. Disabling the
# mux's test arc here leaves the ring domain on ring_clk alone.
set_disable_timing -from A2 -to Y [get_cells u_ring_clock_mux.u_cell]

set reports [dict get $settings reports]
file mkdir $reports
synthesize -stages [file join $reports stages]

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

report_results               > [file join $reports results.txt]
report_cell_usage            > [file join $reports cells.txt]
report_estimate              > [file join $reports estimate.txt]
report_checks -path_count 20 > [file join $reports paths.txt]
report_memories              > [file join $reports memories.txt]

write_netlist [dict get $settings netlist]
