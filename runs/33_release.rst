.. ==================================================================
.. 33_release.rst
.. Release 4.0 rebuilt and signed off from a clean checkout
.. ==================================================================

==============
33 Release 4.0
==============

1. Run
======

A clean clone of commit 76223b8, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 36.9
minutes on 15 cores: synthesis, the layout to GDS, the sign-off command
and the project's own checks. Its routed DEF and GDS are byte for byte
those of run 32 (MD5 83ed43b7... for the DEF, 0f758dd7... for the GDS), so
run 32's figures hold for the release. ``signoff run --release`` then ran,
and ``make handoff`` wrote the views. CI (``.ci/run`` with an empty home)
passed on a second clean clone of the same commit in 11.6 minutes, beside
the release run.

2. Verdicts
===========

The sign-off run and the own checks read::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS

``bench`` passed all twelve runs on the RTL, and ``gatesim`` passed all
twelve on the synthesized and the final netlist from three random starts
and from all ones (24 of 24 items), the new ring reset checks and the
trials with both resets included. ``mutants`` caught 29 of 30 and 18 of
20, ``coverage`` read 100% of lines and of branches, ``equiv`` proved the
netlist equal to the RTL, ``goals`` passed the cell area goal (7,434.3
against at most 7,540 um2), and ``record`` passed 17 of 17 figures
against the record of run 32.

The bench check noted that its runs took 40 s in all (``rtl_simulation_s``
40.4 s), over the 40 s that the command's guidance gives, which slows
``gatesim`` and ``mutants`` but fails nothing. The same runs read 34.9 to
54.6 s on this machine in run 30, as its speed varied.

3. Figures
==========

The layout figures are run 32's. The figures that the testbench gives are
listed below against release 3.1 (run 28).

==================================  ================  ================
figure                              release 3.1       release 4.0
==================================  ================  ================
runs failing on the RTL             0                 0
k-0 commands carried out after a    4 writes,         0
fall, full ring sweep               2 snapshots
first flits refused as busy         8                 0
RTL simulation of the twelve runs   26.4 s            40.4 s
simulated time of the twelve runs   1,203 us          1,241 us
lines, branches covered             99.8%, 99.1%      100%, 100%
mutants, sign-off draw              29/30, 18/20      29/30, 18/20
hit throughput                      6.802 Gb/s        6.802 Gb/s
uncontended miss slack              7 cycles          7 cycles
==================================  ================  ================

4. Release checks and hand-off
==============================

``signoff run --release`` passed in 18.0 minutes::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the views and the manifest, whose head
reads::

    commit    76223b8e4115e98c2c0c86e125db5e1a7e45faac
    run       33_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

with the checksums of 18 files. The database is run 32's byte for byte,
so the ring port figures of run 32 and of the integration notes hold for
it.

5. Not run
==========

At-speed capture, pattern generation and fault coverage were not run. The
window of a ring reset fall before an edge, a rise in the recovery window
and pulses under 0.4 ns rest on the timing of run 32, not on simulation.
