.. ==================================================================
.. 42_release.rst
.. Release 5.0 rebuilt and signed off from a clean checkout
.. ==================================================================

================
42 Release 5.0
================

1. Clean rebuild
================

A clean clone of commit fa081a3, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 75.2
minutes: synthesis, layout, GDS, the sign-off command and the six own
checks of the 850 MHz grade in 34 minutes, then the same for the 1 GHz
grade in 41 minutes, which shared the machine with CI for its first 13.
Both routed DEFs and GDS files are byte for byte those of run 41. The
record check compared each grade's figures with ``runs/signoff.csv``.

::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_gbps=6.802 bench_miss_slack_cycles=7 synth_cells=29344 ... cell_area_um2=7362.9 ... power_mw=51.396 period_ns=1.176 setup_slack_ns=0.14081 hold_slack_ns=0.008144 ...
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS
    grade 850mhz: 34 minutes

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_gbps=7.999 bench_miss_slack_cycles=7 synth_cells=29492 ... cell_area_um2=7503.9 ... power_mw=60.419 period_ns=1 setup_slack_ns=0.040382 hold_slack_ns=0.006229 ...
    SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS
    grade 1ghz: 41 minutes

The sum of the testbench runs' wall times read 30.7 s for the 850 MHz
grade and 37.9 s for the 1 GHz grade, the second with CI running beside
it.

2. Release checks and hand-off
==============================

``signoff run --release``, which fails on any open item, then ran every
check again on the same build, one grade at a time: 16.9 minutes for the
850 MHz grade and 15.2 minutes for the 1 GHz grade. Their last lines::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff HANDOFF_RUN=42_release`` (19.8 s) and ``make GRADE=1ghz
handoff HANDOFF_RUN=42_release`` (27.9 s) wrote each grade's GDS, LEF,
Liberty at SS and FF, netlist, SPEF, the SDC of func, shift and capture,
the approved and spare cell lists and the sign-off reports. The
manifests begin::

    commit    fa081a3526ee3521066f6a52ef4765ef27891ebb
    grade     850mhz
    run       42_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

    commit    fa081a3526ee3521066f6a52ef4765ef27891ebb
    grade     1ghz
    run       42_release
    verdict   SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

3. Pins of the two grades
=========================

``make lef_pins`` compared the two hand-off LEF views::

    python3 scripts/lef_pins.py build/handoff/dfa_engine.lef build/1ghz/handoff/dfa_engine.lef
    lef_pins: size 294.300 x 147.150 um, 243 pins, signal pins by side: east 109, north 57, south 57, west 18
    lef_pins: the views have the same outline and pins

The 1 GHz view also equals release 4.0's view (run 33's hand-off) in
outline and pins by the same script.

Release 4.0's view and run 37's 1 GHz view differ in 204 pins by the same
script, which is how it was seen to fail.

4. CI
=====

``.ci/run`` with an empty home passed on a clean clone of commit ffa8f7c
in 13.2 minutes, while the 1 GHz grade's sign-off of section 1 ran beside
it. It runs the lock, design and bench checks of both grades, the
placement and early sign-off of both, and the project's own check tests,
the floorplan stage's pin list case included::

    pass  pin_list (the floorplan stops on a pin off its side)
