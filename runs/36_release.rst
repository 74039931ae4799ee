.. ==================================================================
.. 36_release.rst
.. Release 4.1 rebuilt and signed off from a clean checkout
.. ==================================================================

==============
36 Release 4.1
==============

1. Run
======

A clean clone of commit 1259958, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 36.6 minutes
on 15 cores: synthesis, the layout to GDS, the sign-off command and the
project's own checks. Its routed DEF and GDS are byte for byte those of
runs 32 and 33 (MD5 83ed43b7... for the DEF, 0f758dd7... for the GDS), so
release 4.0's layout figures hold for release 4.1. The functional
constraints now take the core period as a setting, the sign-off
configuration shares its memories, scan, crossings and lockups with the
1 GHz grade, the tree stage keeps a database before its repair and the
spare detour budget is 194 ps, and none of these moved the database.

The first clean run, of commit 2371f59, failed::

    SIGNOFF FAIL dfa_engine (not signed off): 26 passed; failed: power, ir, record

With the test modes in the shared include, shift came first among the
modes, and the sign-off command took its 10 ns as the workload's period
(``period_ns: 10, recorded as 1.176``). Commit 1259958 lists func first in
each grade's configuration again. ``--only power,ir,record,sdc`` on the
first run's build then passed, and the clean run of 1259958 below passed.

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

``bench`` passed all twelve runs on the RTL (``rtl_simulation_s`` 33.4 s),
``gatesim`` passed all twelve on both netlists from three random starts
and from all ones (24 of 24 items), ``mutants`` caught 29 of 30 and 18 of
20 (survivors 22, 95 and 107, as in run 30), ``coverage`` read 100% of
lines and branches, ``goals`` passed the cell area goal (7,434.3 against
at most 7,540 um2), and ``record`` passed 17 of 17 figures against run
32's record.

The 1 GHz grade's checks ran on the same build, as a target of their own::

    make GRADE=1ghz bench_checks
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 33 s
    figures: bench_hit_gbps=7.999 bench_miss_slack_cycles=7

3. Clock trunk arrivals
=======================

``make tap_arrivals`` on this build (``TAP_STAGE=4_cts``, with
``TAP_RULES=1``, and ``TAP_STAGE=6_final`` with sign-off's SS parasitics)
gave the buffer arrivals of run 34 to the tenth of a picosecond, and at
the sinks::

    sinks 10128, earliest 284.5 ps ..., latest 349.5 ps ..., skew 65.0 ps   (as balanced)
    sinks 10128, earliest 266.3 ps ..., latest 341.5 ps ..., skew 75.3 ps   (extraction rules)
    sinks 10128, earliest 260.3 ps ..., latest 335.3 ps ..., skew 75.0 ps   (sign-off SS)

4. Release checks and hand-off
==============================

``signoff run --release`` passed in 14.0 minutes::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the views and the manifest, whose head
reads::

    commit    12599585eefd479776c76b3d8590bb2d0d94d4d0
    run       36_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

with the checksums of 18 files. CI (``.ci/run`` with an empty home) passed
on a clean clone of commit 1259958 in 10.8 minutes beside the release run,
the grade's lock, design and bench checks included, and on one of commit
2371f59 in 8.6 minutes.

5. Not run
==========

The 1 GHz grade has no layout, gate-level runs or sign-off. At-speed
capture, pattern generation and fault coverage were not run. The window of
a ring reset fall before an edge, a rise in the recovery window and pulses
under 0.4 ns rest on the timing of run 32, not on simulation.
