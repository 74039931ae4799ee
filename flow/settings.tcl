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
set shift_sdc_file [setting_from_env SHIFT_SDC_FILE     $project_dir/constraints/shift.sdc]
set capture_sdc_file [setting_from_env CAPTURE_SDC_FILE $project_dir/constraints/capture.sdc]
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

# Outline fixed at RTL freeze: 537 rows give the 52% utilization of the
# frozen netlist after the scan flop swap. Zero derives it again.
set frozen_core_rows  537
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

# Stacked macros stand apart, so that wires to the pins at their
# facing ends keep their spacing
set macro_stack_gap   0.960

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set ring_pin_x            200.0
set ring_pin_reach        15.0
set ring_gap_columns      {W4 W5}
set clock_pin_reach       8.0

# Signal pin places of both grades, written by scripts/pin_list.py
set pin_list              [setting_from_env PIN_LIST $flow_dir/pin_places.txt]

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
set place_dont_use    {*_ASAP7_75t_SL *_ASAP7_75t_SRAM}
set buffer_cell       BUFx2_ASAP7_75t_R
set worst_paths       20

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# Flops that gain a scan twin, and the twin's name pattern, by edge
set scan_flop_pattern {^DFF(H|L)QNx([0-9]+)_ASAP7_75t_(R|L|SL)$}
set scan_twin_format  {SDF%sx%s_ASAP7_75t_%s}
set scan_tie_master   TIELOx1_ASAP7_75t_R
set scan_enable_port  scan_en

set scan_chains       8
set scan_strips       4
set sync_first_stage  {sync.*[./]stage}

# Once the tree is built, each chain is reordered within this many flops
# so that a scan path into a later clock, by more than the tolerance in
# ps at FF, is rare. A scan flop's clock to QN at FF less its hold time
# and the uncertainty leaves about 22 ps, of which the derates on the
# unshared part of the tree take about half between taps.
set scan_reorder_reach     8
set scan_reorder_tolerance 10

# Lockup latch, open while its clock is low, and the hold slack in ps at
# FF before repair below which a scan link between core flops takes one
set scan_lockup_cell       DLLx1_ASAP7_75t_R
set scan_lockup_slack      [setting_from_env SCAN_LOCKUP_SLACK 10]
# A latch on a link longer than this (um) sits by the launching flop
set scan_lockup_link_reach 30.0

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Clusters on a square grid, so that every logic cell has one within the
# reach in um by Manhattan distance, and their keep-outs
set spare_pitch        30.0
set spare_reach        35.0
set spare_rows         4
set spare_macro_clear  3.0
set spare_channel_min  8.0
set spare_spine_clear  4.0
set spare_edge_clear   3.0
set spare_prefix       spare_
set spare_tie_master   TIELOx1_ASAP7_75t_R

# Setup slack in ps at SS that a fix through a cluster may take
set spare_detour_budget 194

# Spares that a metal fix has wired in, by name, none in this stepping
set spare_used         {}

# A free spare holds every input on its cluster's tie net. Only free
# spare flops stay off the chains, so a spare that a fix has wired in
# meets every scan rule.
proc is_free_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![regexp {^spare_x[0-9]+y[0-9]+_tie_net$} [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Kind, master and count of a cluster
set spare_mix {
    inv    INVx1_ASAP7_75t_R    3
    buf    BUFx2_ASAP7_75t_R    2
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    nand3  NAND3x1_ASAP7_75t_R  1
    nor3   NOR3x1_ASAP7_75t_R   1
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    aoi22  AOI22x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    xor2   XOR2x2_ASAP7_75t_R   1
    xnor2  XNOR2x2_ASAP7_75t_R  1
    dff    SDFHx1_ASAP7_75t_R   2
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Clock tree, repairs and routing time setup at SS and hold at SS and FF
set fast_libs     [lsort [glob -nocomplain $approved_dir/asap7sc7p5t_*_FF_*.lib*]]
set corner_names  {slow fast}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Designed trunk (1), or the tree builder alone from the port (0)
set clock_trunk        [setting_from_env CLOCK_TRUNK 1]

# Trunk cells, the spine row above the core's south edge, and the grid
# of taps (columns from west to east, rows within each column) that
# share the core clock sinks evenly
set trunk_root_cell    BUFx24_ASAP7_75t_L
set trunk_rib_cell     BUFx16f_ASAP7_75t_L
set trunk_tap_cell     BUFx16f_ASAP7_75t_L
set trunk_spine_row    1
set trunk_columns      [setting_from_env TRUNK_COLUMNS 8]
set trunk_rows         [setting_from_env TRUNK_ROWS 4]
set trunk_macro_clear  3.0
set tap_group_passes   [setting_from_env TAP_GROUP_PASSES 8]

# The test clock mux, which clocks the ring domain from core_clk in
# shift, the cell of its tap and of the ring domain's root buffer
set test_clock_mux     u_ring_clock_mux.u_cell
set ring_tap_cell      BUFx16f_ASAP7_75t_L
set ring_root_cell     BUFx16f_ASAP7_75t_L

# A ring-domain reset synchronizer farther than this from the test clock
# mux (um) moves beside it
set ring_sync_reach    80.0

# SRAM clock drivers on the ribs. The SRAM clocks lead the latest
# register by the skew aim less the estimate's error and half an SRAM
# delay step, which puts the earliest SRAM as far ahead as the skew
# allows. The lead is the hold that the SRAM inputs gain.
set sram_clock_cell    BUFx8_ASAP7_75t_L
set clock_skew_aim     75
set estimate_error     7

# The SRAM drivers are delayed in finer steps than the taps, a first
# guess of the delay of each at SS in ps
set sram_delay_cell    BUFx2_ASAP7_75t_L
set sram_delay_step    12

# Wires are estimated from the extraction rules while the taps are
# balanced, by a script of the layout tool
set estimate_hook      [setting_from_env ESTIMATE_HOOK ""]

# The widths that the technology allows on M6 and M7 are 0.032, 0.16,
# 0.288 and up; trunk wires take 0.16 with four times the spacing
set trunk_rule         clock_trunk
set trunk_width        {M6 0.160 M7 0.160}
set trunk_spacing      {M6 0.128 M7 0.128}
set trunk_layers       M6-M7

# Gates over this many registers are copied, one copy per share, and
# gates over a few registers take the stronger cell
set gate_copy_limit    [setting_from_env GATE_COPY_LIMIT 16]
set gate_copy_size     [setting_from_env GATE_COPY_SIZE 14]
set gate_strong_loads  8
set gate_strong_cell   ICGx5_ASAP7_75t_L

set leaf_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                        BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_wire_layer    M5
set leaf_max_skew      [setting_from_env LEAF_MAX_SKEW 25]
set leaf_max_slew      [setting_from_env LEAF_MAX_SLEW 65]

# Delay buffers that even out the taps, a first guess of the delay of
# each at SS in ps, and the most rounds of balancing
set balance_cell       BUFx4_ASAP7_75t_L
set balance_step       20
set balance_rounds     8

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

set setup_margin       10
set repair_max_slew    200
set repair_max_fanout  24
# A net of 180 um from an INVx1 read 120 ps of slew in the flow and 472 ps
# at sign-off, so long nets are buffered whatever their estimated slew
set repair_max_wire    100
set hold_margin        [setting_from_env HOLD_MARGIN 5]

# Hold padding budget of each grade, derived in the specification: the
# measured padding of a reference layout and a margin of 250 buffers.
# Repair stops just past it, and a stage whose padding passes it fails.
# The 1 GHz grade pads its SRAM inputs more, because its reach and bucket
# writers sit on early leaves of the tree.
set hold_buffer_budgets {func.sdc 3100 func_1ghz.sdc 3565}
if {![dict exists $hold_buffer_budgets [file tail $sdc_file]]} {
    error "settings: no hold padding budget for [file tail $sdc_file]"
}
set hold_buffer_budget [setting_from_env HOLD_BUFFER_BUDGET \
    [dict get $hold_buffer_budgets [file tail $sdc_file]]]
set hold_dont_use      {*_ASAP7_75t_SL *_ASAP7_75t_SRAM BUF*}

# Setup repair may take SLVT for logic, never the SRAM threshold flavour,
# which serves only as hold padding
set slvt_cells         {*_ASAP7_75t_SL}
set sram_vt_cells      {*_ASAP7_75t_SRAM}

# Hold padding takes one buffer, the approved one with the most delay
# at FF, both per instance and per area (19.3 ps a stage, driving its
# own kind)
set hold_pad_cell      BUFx4_ASAP7_75t_SRAM
set slvt_share_limit   0.25

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Setup slack in ps at global route, after its repair, below which
# detailed routing is not started
set route_setup_reach  50
# Margins in ps of the repair on the routed database, which is timed
# with extracted wires
set repair_hold_margin  5
set repair_setup_margin 5

# Each threshold voltage's implant needs fillers of its own
set filler_cells       {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
                        FILLER*_ASAP7_75t_SRAM}
