# ==================================================================
# settings.tcl
# Layout paths and settings by flow stage
# ==================================================================

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_dir      [file dirname [file normalize [info script]]]
set project_dir   [file dirname $flow_dir]
set platform_dir  [file join $::env(FLOW_HOME) platforms asap7]

set approved_dir  [setting_from_env APPROVED_DIR        $project_dir/build/approved]
set netlist_file  [setting_from_env SYNTH_NETLIST_FILES $project_dir/build/synth/dfa_engine.v]
set sdc_file      [setting_from_env SDC_FILE            $project_dir/constraints/func.sdc]
set results_dir   [setting_from_env RESULTS_DIR         $project_dir/build/layout]
set reports_dir   $results_dir/reports

set design        dfa_engine
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set tracks_file   $platform_dir/openRoad/make_tracks.tcl
set rc_file       $platform_dir/setRC.tcl

set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram_256x64}
set macro_lefs    {}
set macro_libs    {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# The approved folder holds only cells that production may use
set cell_lefs     [lsort [glob -nocomplain $approved_dir/asap7sc7p5t_28_*.lef]]
set slow_libs     [lsort [glob -nocomplain $approved_dir/asap7sc7p5t_*_SS_*.lib*]]

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

set thread_count  [setting_from_env NUM_CORES 4]

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core_utilization  0.52
set core_aspect       0.5
set site_name         asap7sc7p5t
set row_height        0.270
set site_width        0.054

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Role word in the hierarchical name, master and count
set macro_roles {
    follow  fakeram7_64x256   4
    reach   fakeram7_64x256   1
    store   fakeram7_256x256  2
    bucket  fakeram_256x128   1
    cache   fakeram_256x64    2
}

# Column, anchor, gap after the anchor in um, macros from south to
# north, orientation and flush edge. W2 and W3 stand back to back, two
# halos apart. The ring slave takes the gap between W4 and W5.
set macro_columns {
    W1  west   0.0   {follow1 follow0}  MY  north
    W2  W1    30.0   {follow3 follow2}  R0  north
    W3  W2     4.0   {store0 reach}     MY  south
    W4  W3    30.0   {store1}           R0  south
    W5  W4    14.0   {bucket}           MY  south
    W6  W5    30.0   {cache1 cache0}    R0  north
}
set macro_halo        {2.0 2.0}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set ring_pin_x            200.0
set ring_pin_reach        15.0
set ring_gap_columns      {W4 W5}
set clock_pin_reach       8.0

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set layer_adjust   0.25

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

# Layer, width, spacing, pitch and offset of each strap set. The M7
# straps are centred under the M9 straps, where they join M6 to M8.
set grid_rail_width   0.018
set grid_straps {
    M5  0.120  0.072   5.400   0.300
    M6  0.288  0.096   5.400   0.513
    M7  0.544  9.456  20.000   4.528
    M8  1.600  8.400  20.000   2.000
    M9  1.600  8.400  20.000   4.000
}
set grid_pin_layer    M9
set grid_macro_halo   {2.0 2.0 2.0 2.0}

# Via cut pitches that keep the vias inside the rule deck's spacing
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density     0.50
set place_dont_use    {*_ASAP7_75t_SL}
set buffer_cell       BUFx2_ASAP7_75t_R
set worst_paths       20

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Flops that gain a scan twin, and the twin's name pattern
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_twin_format  {SDFHx%s_ASAP7_75t_%s}
set scan_tie_master   TIELOx1_ASAP7_75t_R
set scan_enable_port  scan_en

set scan_chains       8
set scan_strips       4
set sync_first_stage  {sync.*[./]stage}
