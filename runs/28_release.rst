.. ==================================================================
.. 28_release.rst
.. Release 3.1 rebuilt and signed off from a clean checkout
.. ==================================================================

==============
28 Release 3.1
==============

1. Run
======

A clean clone of commit 1bd13bd, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 32
minutes on 15 cores: synthesis, the layout to GDS, the sign-off command
with the testbench of runs 26 and 27, and the project's own checks.
Release 3.0 was rebuilt the same way from a clean clone of its commit
de8880f on the same machine first, and gave ``SIGNOFF PASS`` with the
figures of run 25. The routed DEF and the GDS of the two builds are
byte for byte equal (MD5 6b7788f2... for the DEF, c14da1a2... for the
GDS), so release 3.1 is release 3.0's database. ``signoff run
--release`` then ran, and ``make handoff`` wrote the views. CI
(``.ci/run`` with an empty home) passed on a second clean clone of the
same commit in 9.4 minutes.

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
and from all ones (24 of 24 items), the reset sweeps, the test-mode shift
and the flush window included. ``mutants`` caught 29 of 30 and 18 of 20,
``coverage`` read 99.8% of lines and 99.1% of branches, and ``record``
passed 17 of 17 figures against release 3.0's record.

3. Figures
==========

Every layout figure is that of run 25, since the database is the same.
The figures that the testbench gives are listed below against release
3.0.

==================================  ================  ================
figure                              release 3.0       release 3.1
==================================  ================  ================
runs failing on the RTL             0                 0
RTL simulation of the twelve runs   19.1 s            26.4 s
ring reset trials, full sweep       2 offsets         163
core reset trials, full sweep       3 widths          27
least ``ring_clk`` phases run       none              4 ns high, 4 ns low
lines, branches covered             99.8%, 98.7%      99.8%, 99.1%
mutants, sign-off draw              29/30, 18/20      29/30, 18/20
mutants, seed 3 and seed 7          28/30, 29/30      30/30, 30/30
hit throughput                      6.802 Gb/s        6.802 Gb/s
uncontended miss slack              7 cycles          7 cycles
==================================  ================  ================

4. Release checks and hand-off
==============================

``signoff run --release`` passed in 12 minutes::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff HANDOFF_RUN=28_release`` then wrote the views and the
manifest, which names commit 1bd13bd7, the verdict above and "spares 0
used, 798 free, 42 tie cells", with the checksums of 18 files. The
Makefile's default run name for the manifest was still 25_release at the
release commit, so the name was given on the command line, and the
default moved to 28_release in the documents that followed.

5. Not checked
==============

At-speed capture, pattern generation and fault coverage were not run. The
memory figures rest on typical-only views and are estimates.
