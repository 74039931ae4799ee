.. ==================================================================
.. 08_release.rst
.. Release 1.0, rebuilt and signed off from a clean checkout
.. ==================================================================

==============
08 Release 1.0
==============

1. Run
======

Release 1.0 is commit b1ccf40. Its flow and constraints are those of run
07, with the hand-off target and the integration notes added. A clean
clone of that commit, with an empty build folder, ran ``make signoff``:
synthesis, the layout from floorplan to GDS with 8 threads, the whole
sign-off command and the own checks, in 18.5 minutes on 15 cores. ``make handoff`` then wrote the views and the
manifest. The routed DEF is byte for byte the one of run 07.

CI (``.ci/run``) ran on another clean clone of the same commit, with an
empty home folder, and passed in 7 minutes 27 seconds.

2. Verdict
==========

The report's last lines were::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: bench_hit_gbps=6.802 bench_miss_slack_cycles=7 synth_cells=28867
        die_area_um2=43306 core_area_um2=42044 cell_area_um2=7651.8
        wire_length_um=4.4992e+05 power_mw=51.323 period_ns=1.176
        setup_slack_ns=0.077911 hold_slack_ns=0.00299 timed_endpoints=47538
        exceptions=11 excepted_endpoints=10564 max_delays_ns=1.176
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS

The lock check ran here, because the clone stood beside the locked limits,
and passed. ``signoff run signoff/dfa_engine.toml --release``, which fails
any open item, then ran every check again on the same database in 8.7
minutes and ended with the same line, ``SIGNOFF PASS dfa_engine: 29
passed``. The five checks not applicable are so for the reasons the
report gives: nothing is frozen, the kit has no antenna rules, no view is
rebuilt, the block holds no hardened block, and no fault is listed.

3. Figures
==========

The figures of the release are those of run 07 (runs/07, section 6), and
the table of targets in the README gives them against the specification.
The clock check gave the insertion delay and skew below, in ps.

=====  ======  ==============  =====
mode   corner  insertion       skew
=====  ======  ==============  =====
func   SS      314.2           55.5
func   FF      226.4           42.0
shift  SS      323.2           64.6
shift  FF      226.4           42.0
=====  ======  ==============  =====

4. Hand-off
===========

``make handoff`` wrote 16 files and the manifest below to
``build/handoff``, each checked to be present and not empty::

    # dfa_engine hand-off, written by make handoff
    commit  b1ccf4090f1eec9a1f91c6dd6d4dcfee1a818af5
    run     08_release
    verdict SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    # sha256 and file
    7669e23f097914a6793dabf9afc6c6698320d3b27e9a01b72f295faef5651ba9  dfa_engine.odb
    cab394782039ed5a76a4f681c24e9fb2edb3993b21b9c8f1cb338fa243e32f5d  dfa_engine.def
    c41c8ea3599cdf9634feaf8a36a9fef4409b0ce9fcfdc9bef44e1e4f69891a92  dfa_engine.gds
    93dca735815b0b70231bfe4c0bf2e628a9d04c0871cd34f78ea120e2f5dca7e1  dfa_engine.lef
    5c23b5aea550e99bc461172c3d276d7549a72597f9ddc297145d579827563cfc  dfa_engine_slow.lib
    8d34133f5bbcd042bc76b3b74e8f24abf57c34f34997faeb4c40add014ed1925  dfa_engine_fast.lib
    75f45edf20efc5f60c8fc5cc424758424a10970bcf90d2c1ad360d791282ef69  dfa_engine.v
    48d91b33514ee9600f64cce2032f6d58e3fbe36e1308d3ce5c73e5b8d246a373  dfa_engine_slow.spef
    1a085510bd9bb726009aa8dffb6513a314e92a47966309003932c91e50846a45  dfa_engine_fast.spef
    bdb7e54a27b69f9f3dbe2cd5ae79b7ae546715941ce31909eeb933f5fab07d46  dfa_engine_func.sdc
    64647b22f2ca116d2d0a5e5300ab5cf4b0c936844b354ca9b7cccd126078c6d9  dfa_engine_shift.sdc
    b8c6d5cb168630b31629f116d13c4c0bc0478efbb3bf4fc4a9dbf4e1f6270f4b  approved_cells.tcl
    d51eb500a07afae5906cd44514df080e04a1a7c7eee03a479de3cad53bbfbb68  removed_cells.txt
    4b7d66ff6a5387531bea45fa6d72becee57e73d8415f446a7d411fd32359ba47  signoff_report.txt
    a22e81eae9df0dbeaf4e4603a62e29d604def2099b5af0cec4a1ef12a1f56825  signoff_report.json
    fe147d3eff8cbd5691c12e3d04dc335231eb798be15215df33944b75e15d6dae  own_checks.txt

5. Not done
===========

The items that stay open are those of runs/07, section 7, and the
integration notes (section 9) list what was not run: capture timing in
test mode, shift in the timing views, the memories' real views, and the
drop with the chip's supply bumps.

6. Release name
===============

An annotated tag ``v1.0`` was made on commit b1ccf40 in the working
repository. It did not reach the landed repository, whose clones hold
branch ``main`` alone, and its message was not kept. Release 1.0 is
therefore named by its commit, b1ccf40.
