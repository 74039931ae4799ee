.. ==================================================================
.. 46_release.rst
.. Release 6.1 rebuilt and signed off from a clean checkout
.. ==================================================================

================
46 Release 6.1
================

1. Change
=========

Release 6.1 changes the testbench alone. The bypass sweep of
``snapshot_bypass`` judges each fill by whether a later lookup of its key
hits, and took for trial d the classes 1 + 2d and 2 + 2d as fresh keys.
The refused enable writes that run just before it leave up to 80 words of
random traffic queued, and those words run on the sweep's table image. A
random byte among them (81h to BEh) fills one of the sweep's keys first,
that lookup hits whatever bypass did, and the sweep fails with no fault
in the design::

    BENCH FAIL bypass sweep offset 12: the earlier fill was written and the later one not (test snapshot_bypass, 276539.928 ns)

Which key is filled depends only on the random sequence, so the failure
came with the four-state simulator at 1.176 ns (runs/43), with Verilator
at seeds 3 and 8, and at a 10.064 ns ring clock in the 1 GHz grade
(runs/35), and not in the sign-off runs. Each trial now takes the next two
classes whose keys the reference model has not seen filled in the epoch,
and the sweep fails by name if none are left. The runs that failed before
pass. At 1.176 ns the other eleven runs give the same logs in Verilator
apart from times and line numbers, and the twelve runs of the 1 GHz grade
pass. In the
default run of ``snapshot_bypass`` one key had been filled by a left-over
byte at offset 17, where both fills are written anyway; it is now a real
miss, so every counters line after the sweep reads one hit fewer and one
miss more.

2. Clean rebuild
================

A clean clone of commit 2d1b04a, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 64.3
minutes: the 850 MHz grade in 30 minutes, the first 11 of them beside CI,
and the 1 GHz grade in 35. Both routed DEFs and GDS files are byte for
byte those of release 6.0 (runs/44), and the record check compared each
grade's figures with ``runs/signoff.csv`` (run 43's rows).

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS
    grade 850mhz: 30 minutes

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS
    grade 1ghz: 35 minutes

The testbench's figures of the sign-off command are listed below.

==============================  ===================  ===================
figure                          850 MHz              1 GHz
==============================  ===================  ===================
hit rate                        6.802 Gb/s           7.999 Gb/s
miss slack                      7 cycles             7 cycles
mutants caught                  29 of 30, 18 of 20   29 of 30, 18 of 20
coverage, lines and branches    100%, 100%           100%, 100%
RTL simulation                  24.6 s               39.4 s
==============================  ===================  ===================

The survivors are those of release 6.0 (22, 95 and 107). The layout
figures are release 6.0's, since the databases are the same.

3. Release checks and hand-off
==============================

``signoff run --release``, which fails on any open item, then ran every
check again on the same build, one grade at a time, in 13 minutes each.
Their last lines::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff HANDOFF_RUN=46_release`` and ``make GRADE=1ghz handoff
HANDOFF_RUN=46_release`` wrote both grades' views. Every view file has
the checksum of release 6.0's (runs/44), and only the manifests and the
sign-off reports differ. The manifests begin::

    commit    2d1b04acf0f6f1052ea45428f573485c683a9f55
    grade     850mhz
    run       46_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

    commit    2d1b04acf0f6f1052ea45428f573485c683a9f55
    grade     1ghz
    run       46_release
    verdict   SIGNOFF PASS dfa_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

``make lef_pins`` found the two grades' LEF views equal::

    lef_pins: size 294.300 x 147.150 um, 243 pins, signal pins by side: east 109, north 57, south 57, west 18
    lef_pins: the views have the same outline and pins

4. Four-state bench runs
========================

``make bench_sim`` runs every bench run of the grade's design file in the
four-state simulator at the grade's core period, with the pass rule of
the scan and reset runs. The twelve runs of each grade pass, in 12 and
13 s. With the testbench of commit a2b5b14 the target fails::

    bench_sim: +test=snapshot_bypass: status 1
    BENCH FAIL bypass sweep offset 12: the earlier fill was written and the later one not (test snapshot_bypass, 276539.928 ns)
    bench_sim: 1 of 12 runs failed, logs in /var/cache/bench4/old_case

CI runs it for both grades from commit c5e1ccd on. The sign-off command
and the release checks run the bench in Verilator only, as before.

5. CI
=====

``.ci/run`` with an empty home passed on a clean clone of commit 35084a9,
whose code is that of 2d1b04a, in 11.2 minutes, beside the 850 MHz part
of the rebuild of section 2, and on a clean clone of commit c5e1ccd, with
the four-state bench runs, in 10.2 minutes. Later commits change
documents only.
