.. ==================================================================
.. 13_release.rst
.. Release 1.2, rebuilt and signed off from a clean checkout
.. ==================================================================

==============
13 Release 1.2
==============

1. Run
======

Release 1.2 is commit 5c5c807. A clean clone of the commit, beside the
locked limits and with an empty build folder, ran ``make signoff``. It
rebuilt release 1.1's database from synthesis to GDS with 8 threads, ran
the whole sign-off command on it in func, shift and capture
(``signoff/dfa_engine.toml``) and then the own checks. It then
synthesized the patched RTL, derived the patch, ran the ECO stage on that
database, streamed its GDS, checked the list of removed cells, ran the
whole sign-off command on the ECO database (``signoff/dfa_engine_eco.toml``)
and the own checks again. The run took 50.2 minutes on 15 cores, with a
CI run of the same commit beside it for the first 13 minutes.

The rebuilt routed DEF of release 1.1 is byte for byte that of run 10,
and the ECO's routed DEF is byte for byte that of run 12.

2. Verdicts
===========

The last lines of the two reports and the own checks were::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS

    PASS  frozen       7 of 7 items passed, 211 s
    PASS  crossings    8 of 8 items passed, 241 s
    PASS  slack        63 of 63 items passed, 429 s
    PASS  equiv        6 of 6 items passed, 560 s
    PASS  rtl          7 of 7 items passed, 659 s
    PASS  mutants      2 of 2 items passed, 726 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_gbps=6.802 bench_miss_slack_cycles=7 synth_cells=28862 die_area_um2=43306
        core_area_um2=42044 cell_area_um2=7520.7 wire_length_um=4.5865e+05 power_mw=51.457 ...
    SIGNOFF PASS dfa_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own   eco_scan_shift: PASS
    own   eco_reset_unknown: PASS
    own   eco_approved_cells: PASS
    own   eco_clock_tree: PASS
    own   eco_floorplan: PASS

The ECO configuration counts 30 checks against the base's 29 because its
``frozen`` check has a table to judge. Its bench ran the twelve runs of
the patched bench, ``snapshot`` among them, and its extra bench ran the
eleven runs of the frozen bench on the patched RTL, each ending in
``BENCH PASS`` (coverage logs, ``test=workload`` to ``test=random,seed=3``).

3. Figures
==========

The slacks of each mode of the ECO database are listed below, in ps,
from the report. Setup in shift and capture is that of the setup checks
alone.

=======  ==========  ==========  ========  ========
mode     setup SS    setup FF    hold SS   hold FF
=======  ==========  ==========  ========  ========
func     +18.9       +394.7      +34.6     +2.9
shift    +4,621.3    +4,806.7    +31.5     +3.1
capture  +4,621.3    +4,806.7    +31.5     +2.5
=======  ==========  ==========  ========  ========

The ECO figures were cells_added 941, cells_removed 773, cells_resized 0,
cells_moved 0 and nets_rerouted 2,214, within the targets of run 11. The
clock check gave 321.1 ps of insertion and 70.8 ps of skew at SS and
227.3 ps and 60.2 ps at FF, in all three modes. Run 12 compares the ECO
database with release 1.1.

4. Release runs and hand-off
============================

``signoff run --release``, which fails any open item, then ran every check
again on each database, one configuration at a time, and ``make handoff``
wrote the views of the ECO database. The last lines were::

    signoff run signoff/dfa_engine.toml --release      (11.8 minutes)
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dfa_engine_eco.toml --release  (12.0 minutes)
    SIGNOFF PASS dfa_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The manifest that ``make handoff`` wrote began::

    # dfa_engine hand-off, written by make handoff
    commit    5c5c807bd45b63c8c1c2b54ca4e7732a01f9b7f4
    base run  13_release, release 1.1 database
    eco run   13_release, snapshot clear ECO on that database
    verdict   base: SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    verdict   eco:  SIGNOFF PASS dfa_engine-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    # sha256 and file
    56a8d35c97411c56c2cccbf13568a67e013aa54baa30592ec62178a2c72af384  dfa_engine.odb
    bea921de60a24c23324e8c583934332586fd92cfd70fd93bf156f3557ef04fca  dfa_engine.def
    6c3f27174aa7ae2a95f8022b0f7a05e7826595e54b34dcfca97f84e77d4dc714  dfa_engine.gds

It lists 19 files, whose DEF is the ECO's routed DEF (the netlist holds
the ``eco_cell_*`` cells), with the reports and own checks of both
databases. CI (``.ci/run`` with an empty home) passed on a clean clone of
the same commit in 13.3 minutes, run beside the release run.

5. Not done
===========

The hand-off views were not read back by a top. Run 12 lists what the
ECO left open.
