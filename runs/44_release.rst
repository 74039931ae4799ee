.. ==================================================================
.. 44_release.rst
.. Release 6.0 rebuilt and signed off from a clean checkout
.. ==================================================================

================
44 Release 6.0
================

1. Clean rebuild
================

A clean clone of commit 887f624, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 63.8
minutes: synthesis, layout, GDS, the sign-off command and the six own
checks of the 850 MHz grade in 32 minutes, then the same for the 1 GHz
grade in 32 minutes, the first 12 of them beside CI. Both routed DEFs and
GDS files are byte for byte those of run 43. The record check compared
each grade's figures with ``runs/signoff.csv``.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS
    grade 850mhz: 32 minutes

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS
    grade 1ghz: 32 minutes

The own check ``approved_cells`` includes the clock rule of the cell
check, which found no SLVT instance in either clock network.

2. Release checks and hand-off
==============================

``signoff run --release``, which fails on any open item, then ran every
check again on the same build, one grade at a time: 11.8 minutes for the
850 MHz grade and 12.2 minutes for the 1 GHz grade. Their last lines::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff HANDOFF_RUN=44_release`` and ``make GRADE=1ghz handoff
HANDOFF_RUN=44_release`` (33 s together) wrote each grade's GDS, LEF,
Liberty at SS and FF, netlist, SPEF, the SDC of func, shift and capture,
the approved and spare cell lists and the sign-off reports. The
manifests begin::

    commit    887f6244aa4259164115cc176450bf88b3a87df6
    grade     850mhz
    run       44_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

    commit    887f6244aa4259164115cc176450bf88b3a87df6
    grade     1ghz
    run       44_release
    verdict   SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

3. Pins of the two grades
=========================

``make lef_pins`` compared the two hand-off LEF views::

    lef_pins: size 294.300 x 147.150 um, 243 pins, signal pins by side: east 109, north 57, south 57, west 18
    lef_pins: the views have the same outline and pins

The pins come from the committed pin list, as in release 5.0. The views
were not compared with release 5.0's, whose hand-off was not written
again on this machine.

4. CI
=====

``.ci/run`` with an empty home passed on a clean clone of commit 887f624
in 12.1 minutes, beside the 850 MHz part of the rebuild of section 1. It
ran the sign-off of the RTL and testbench with coverage and mutants, the
placement, early sign-off and equivalence of the placed netlist, the scan
shift and reset simulations, the own checks with their failing cases (the
two new cell check cases among them) and the 1 GHz grade's checks::

    pass  slvt_clock (exit 1)
    pass  slvt_traced (exit 1)
    SCAN PASS: 8 chains shifted at 10.0 ns

Later commits change documents only.
