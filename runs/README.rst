.. ==================================================================
.. README.rst
.. Table of layout and sign-off runs
.. ==================================================================

====
Runs
====

1. Table
========

Each row is one run that decided something. Slacks are in ps at the SS
corner with 5% OCV. Placement figures use ideal clocks and placement
parasitics. Area is the standard-cell area without fill and taps, memories
apart. The record of each run is the file named in the first column.

========================  =======  =========  ======  =======  ====  ========  ===  ========  =========
record                    commit   stage      WNS     TNS      hold  overflow  DRC  area um2  instances
========================  =======  =========  ======  =======  ====  ========  ===  ========  =========
``01_first_synthesis``    ae4b010  synthesis  -272    -26160   n/a   n/a       n/a  4980      28585
``02_clock_mux``          ae4b010  placement  -4005   -431297  n/a   44        n/a  n/a       n/a
``03_trial_placement``    b92708c  placement  +31.6   0        n/a   44        n/a  6564      38221
``04_first_mutants``      e8135f9  routing    -6.6    -19.3    -173  0         6    n/a       n/a
``05_first_full_pass``    8ac3014  sign-off   +111    0        -156  0         0    7389      42434
``06_signoff_pass``       bc6445e  sign-off   +85.7   0        +6.1  0         0    7921      47113
``07_hold_padding``       df66887  sign-off   +77.9   0        +3.0  0         0    7652      42910
``08_release``            b1ccf40  sign-off   +77.9   0        +3.0  0         0    7652      42910
``09_capture_padding``    6c4c7c8  sign-off   +111.6  0        +4.1  0         0    7497      40920
``10_release``            f577f8e  sign-off   +111.6  0        +4.1  0         0    7497      40920
``11_eco_patch``          650c5d1  synthesis  n/a     n/a      n/a   n/a       n/a  n/a       n/a
``12_eco``                5c5c807  sign-off   +18.9   0        +2.5  0         0    7521      41088
``13_release``            5c5c807  sign-off   +18.9   0        +2.5  0         0    7521      41088
``14_base_netlist``       9ad260f  routing    +46.4   0        +8.0  0         n/a  n/a       41593
``15_spares``             ecc71ae  routing    +110.5  0        +8.6  0         n/a  n/a       42546
``16_mutant_seeds``       9ad260f  RTL        n/a     n/a      n/a   n/a       n/a  n/a       n/a
``17_release``            6bf0f3b  sign-off   +110.5  0        +8.6  0         0    7596      42546
``18_bypass_fix``         af7bc69  sign-off   +110.5  0        +8.6  0         0    7596      42546
``19_mutant_survivors``   113d7e3  RTL        n/a     n/a      n/a   n/a       n/a  n/a       n/a
``20_release``            0a64f34  sign-off   +110.5  0        +8.6  0         0    7596      42546
``21_padding_report``     d2bb700  report     n/a     n/a      n/a   n/a       n/a  n/a       n/a
``22_ring_both_edges``    d5e391d  sign-off   +163.6  0        +5.0  0         n/a  7488      39225
``23_clock_skew``         e94d760  sign-off   +133.3  0        +5.4  0         n/a  n/a       n/a
``24_spare_plan``         de8880f  routing    +149.8  0        +5.6  0         n/a  7488      39225
``25_release``            de8880f  sign-off   +163.6  0        +5.0  0         0    7488      39225
``26_reset_sweeps``       ebcf166  RTL        n/a     n/a      n/a   n/a       n/a  n/a       n/a
``27_mutant_survivors``   ebcf166  RTL        n/a     n/a      n/a   n/a       n/a  n/a       n/a
``28_release``            1bd13bd  sign-off   +163.6  0        +5.0  0         0    7488      39225
``29_clear_review``       1970db9  review     n/a     n/a      n/a   n/a       n/a  n/a       n/a
``30_reset_clear``        be02234  RTL        n/a     n/a      n/a   n/a       n/a  n/a       n/a
``31_ring_walk``          2568c37  tree       n/a     n/a      n/a   n/a       n/a  n/a       n/a
``32_layout``             fe06b37  sign-off   +138.9  0        +2.5  0         0    7434      40435
``33_release``            76223b8  sign-off   +138.9  0        +2.5  0         0    7434      40435
``34_grade_trial``        08a5911  global     -148.0  -1130    -66   1508      n/a  n/a       41569
``35_bench_periods``      3d080d0  RTL        n/a     n/a      n/a   n/a       n/a  n/a       n/a
``36_release``            1259958  sign-off   +138.9  0        +2.5  0         0    7434      40435
``37_grade_layout``       109f23e  sign-off   +58.9   0        +8.5  1055      0    7439      39444
``38_congestion``         08a5911  global     n/a     n/a      n/a   1508      n/a  n/a       n/a
``39_base_stepping``      109f23e  sign-off   +121.8  0        +7.5  49        0    7360      39496
``40_pins_and_regions``   0a488a1  sign-off   +2.6    0        +7.1  312       0    7468      40255
``41_clock_and_signoff``  fa081a3  sign-off   +40.4   0        +6.2  954       0    7504      40212
``41_clock_and_signoff``  fa081a3  sign-off   +140.8  0        +8.1  47        0    7363      39483
``42_release``            fa081a3  sign-off   +40.4   0        +6.2  954       0    7504      40212
``42_release``            fa081a3  sign-off   +140.8  0        +8.1  47        0    7363      39483
``43_ring_node_busy``     2fccbe5  sign-off   +47.1   0        +5.0  43        0    7411      39087
``43_ring_node_busy``     2fccbe5  sign-off   +46.0   0        +7.1  39        0    7445      40442
``44_release``            887f624  sign-off   +47.1   0        +5.0  43        0    7411      39087
``44_release``            887f624  sign-off   +46.0   0        +7.1  39        0    7445      40442
``45_reach_column``       2d1b04a  slack      +10.2   0        +2.0  8         n/a  n/a       n/a
``45_reach_column``       2d1b04a  slack      +106.9  0        +3.5  5         n/a  n/a       n/a
``46_release``            2d1b04a  sign-off   +47.1   0        +5.0  43        0    7411      39087
``46_release``            2d1b04a  sign-off   +46.0   0        +7.1  39        0    7445      40442
========================  =======  =========  ======  =======  ====  ========  ===  ========  =========

From run 05 on, slacks are the sign-off command's over every mode at SS
and FF with extracted wires, and the instance count leaves out taps and
fill. Overflow counts the gcell edges short of tracks at the end of
global routing. The global router also reports some 42 to 58 tracks over
their edges' capacity in those runs, one a gcell edge, which detailed
routing resolves (0 violations). ``runs/signoff.csv`` is written by ``signoff run --record`` and
holds the main figures of the last recorded run, which the sign-off
command's ``record`` check compares with each new run.

Runs 12 and 13 give the figures of the ECO database of release 1.2,
whose sign-off configuration ``signoff/dfa_engine_eco.toml`` stands at
its commit. The release 1.1 database, which run 13 rebuilt and signed off
first, keeps the figures of run 10. ``runs/signoff.csv`` holds one set of
rows for each configuration, under its name, and the rows of
``dfa_engine-eco`` are those of release 1.2.

From run 14 on the design is the new base stepping of release 2.0. Runs
14 and 15 were timed with ``--only slack,electrical``, so their slacks are
the sign-off command's and the other columns that it did not measure are
n/a. Their instance counts are the placed cells without taps and fill,
and from run 15 on they hold the 840 spare and tie cells, as does the
area of run 17 (107.8 um2 of it). Run 16 ran the mutant check alone.

From run 18 on the figures are those of the fixed database of release
2.1, signed off with ``signoff/dfa_engine_fix.toml``, whose rows in
``runs/signoff.csv`` stand under ``dfa_engine-fix``. Its base database
keeps the figures of run 17, and the rows of ``dfa_engine-eco`` are those
of release 1.2. Run 19 ran the mutant check alone.

From run 21 on the design is the new base stepping of release 3.0. Run
21 broke release 2.1's padding down and timed nothing new. Runs 22 and 23
were timed with ``--only slack,electrical,clocks``, and run 23's row is
the tree stage trial on release 3.0's netlist that was not kept. Run 24's
slacks are the repair stage's own timer. The full sign-off of the release
3.0 layout was recorded with ``--record`` before the release run, so the
rows of ``dfa_engine`` in ``runs/signoff.csv`` are release 3.0's, and
those of ``dfa_engine-fix`` stay from release 2.1.

Runs 26 and 27 changed the testbench of release 3.1 and ran its checks
on the RTL of release 3.0 (bench, coverage and mutants), with no new
layout. Run 28 rebuilt the release 3.0 database from release 3.1's
commit and signed it off with the new testbench.

From run 29 on the design is the new base stepping of release 4.0. Run 29
chose and reviewed the direct reset clear of the ring node before the RTL
changed, and run 30 ran the testbench on both RTLs, with coverage and the
mutant draws. Run 31 rebuilt placement and the clock tree of release
3.1's netlist with one walk of the ring domain and compared the chains
and latches, so it has no figures of its own. Run 32 is the layout of
release 4.0, signed off with ``--record``, so the rows of ``dfa_engine``
in ``runs/signoff.csv`` are release 4.0's. Run 33 rebuilt it from the
release commit byte for byte and signed it off.

Run 34 is the trial layout of the 1 GHz grade at 1.000 ns on release 4.0's
RTL and scripts, which stopped at global route. Its figures are the
routing stage's own timer at global route, the overflow column holds the
global route's congestion count (32 for release 4.0), and the instances
are those after the tree stage. Run 35 changed the testbench and ran its
checks at both core periods, with no new layout. Run 36 rebuilt release
4.0's database from the commit of release 4.1 byte for byte and signed it
off, so the rows of ``dfa_engine`` in ``runs/signoff.csv`` stay those of
run 32. The 1 GHz grade has no rows there, since it has no layout.

Run 37 made the shared fixes of the grade's closure (wire estimates from
the extraction rules in the tree stage and at global route, setup repair
at global route, ``scan_in`` in func from the rising edge, the SRAM clock
lead from the skew aim) and laid out both grades. Its row is the 1 GHz
grade's first routed sign-off, recorded with ``--record``, so the rows of
``dfa_engine_1ghz`` in ``runs/signoff.csv`` are run 37's, with the
global route's congestion count in the overflow column. Run 38 found the
cause of the grade's congestion on the trial's database, so its figures
are the trial's. Run 39 laid out the 850 MHz grade again with run 37's flow
and signed it off with ``--record``, so the rows of ``dfa_engine`` in
``runs/signoff.csv`` are run 39's, a new base stepping that no release
holds yet.

Run 40 placed both grades' pins from release 4.0's list, tried placement
regions at the placement stage (no row, the figures are in its record),
and signed off a 1 GHz layout whose clock check then failed. Runs 41 to
44 have two rows each, the 1 GHz grade first and the 850 MHz grade
second. Run 41 fixed the clock tree and signed off both grades with
``--record``. Run 42 rebuilt both from a clean checkout of release 5.0,
with the same DEF and GDS, and ran the release checks and the hand-off.
Run 43 laid out both grades again after the ring node fix and signed them
off with ``--record``, so the rows of ``runs/signoff.csv`` are run 43's.
Run 44 rebuilt both from a clean checkout of release 6.0, with the same
DEF and GDS, and ran the release checks and the hand-off. Run 45 laid
out trial floorplans from release 6.0's netlists with the layout scripts
of commit 2d1b04a and the column settings given in its record, and its
rows are the trial that was measured with ``--only slack,electrical``;
it was not taken. Run 46 rebuilt both grades from a clean checkout of
release 6.1, with release 6.0's DEF and GDS, and ran the release checks
and the hand-off. The overflow column of runs 37 to 46 holds the global
route's congestion count.
