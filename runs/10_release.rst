.. ==================================================================
.. 10_release.rst
.. Release 1.1, rebuilt and signed off from a clean checkout
.. ==================================================================

==============
10 Release 1.1
==============

1. Run
======

Release 1.1 is commit f577f8e. Its flow, constraints and own checks are
those of run 09, with the sign-off record of that layout and the hand-off
run name. A clean clone of the commit, beside the locked limits and with
an empty build folder, ran ``make signoff``: synthesis, the layout from
floorplan to GDS with 8 threads, the whole sign-off command in func, shift
and capture, and the own checks, in 22.9 minutes on 15 cores. The routed
DEF is byte for byte the one of the clean build of commit 6c4c7c8 in run
09. ``signoff run signoff/dfa_engine.toml --release``, which fails any
open item, then ran every check again on the same database in 9.1
minutes, and ``make handoff`` wrote the views.

2. Verdict
==========

Lines of the report, its last ones included, were::

    PASS  lock         3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       18 of 18 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  sdc          30 of 30 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: bench_hit_gbps=6.802 bench_miss_slack_cycles=7 synth_cells=28867
        die_area_um2=43306 core_area_um2=42044 cell_area_um2=7496.9
        wire_length_um=4.432e+05 power_mw=51.425 period_ns=1.176
        setup_slack_ns=0.11159 hold_slack_ns=0.004074 timed_endpoints=72543
        exceptions=13 excepted_endpoints=10588 max_delays_ns=1.176
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS

The lock check compared the limits and the locked testbench. The
``--release`` run ended with the same line, ``SIGNOFF PASS dfa_engine: 29
passed``. The structure check lists the 415 lockup latches by their
names. The exceptions check notes the SI hold exception of func, whose
proof is the floorplan check's scan enable item (specification, section
12).

3. Figures
==========

The slacks of each mode are listed below, in ps, from the report.

=======  ==========  ==========  ========  ========
mode     setup SS    setup FF    hold SS   hold FF
=======  ==========  ==========  ========  ========
func     +111.6      +395.9      +39.6     +4.1
shift    +4,624.7    +4,807.9    +31.2     +4.5
capture  +4,624.7    +4,807.9    +31.2     +4.3
=======  ==========  ==========  ========  ========

An earlier version of this table gave +828.3 and +999.9 ps for setup in
shift and capture, the sign-off command's figures
``setup_slack_shift_SS_ns`` and ``setup_slack_shift_FF_ns``. Those figures
take the recovery check too, and their least slack in the test modes is
the recovery of ``core_rst_n`` at the core reset synchronizer. The table
now gives the setup checks alone.

The clock check gave the same insertion delay and skew in the three
modes, 320.1 ps and 70.9 ps at SS and 226.5 ps and 59.4 ps at FF, over
10,552 sinks in func and 10,725 in the test modes, the ten SRAM clock
pins included. The earliest sink is an SRAM clock pin in every mode.

The figures of release 1.0 and this release are compared below.

==============================  ===============  ===============
figure                          release 1.0      release 1.1
==============================  ===============  ===============
instances, taps and fill apart  42,910           40,920
hold buffers                    7,505            5,002
lockup latches                  0                415
cell area (um2)                 7,651.8          7,496.9
leakage (mW, typical)           1.320            1.312
power (mW), memories 42.2       51.3             51.4
clock power (mW)                7.0              7.1
wire length (um)                449,919          443,199
SLVT share                      2.1%             0.8%
sign-off clock skew (ps)        58.9             71.1
sign-off port skew (ps)         23.3             25.7
IR drop                         0.82%            0.82%
==============================  ===============  ===============

4. Hand-off
===========

``make handoff`` wrote 17 files and the manifest below to
``build/handoff``, each checked to be present and not empty::

    # dfa_engine hand-off, written by make handoff
    commit  f577f8ed97016d1946ad2900e90530fb646f4b0d
    run     10_release
    verdict SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults
    # sha256 and file
    592c4026bffdc6248d250ffc7a5696bf831eb3f5008a1c69d0708ed2ca6b47fd  dfa_engine.odb
    98c9c21cfcfca196ea0a0249aa7a8b696d140b5f5718db820f24fda014628726  dfa_engine.def
    50bf0f952b52c2ecba1f2c34a7f0daa6c066a0e45b7060338d124dc95d48dc19  dfa_engine.gds
    93dca735815b0b70231bfe4c0bf2e628a9d04c0871cd34f78ea120e2f5dca7e1  dfa_engine.lef
    d8ba712e0316ddc7db670ad0013009ad268c8514636da6db3b0d37a18db60a85  dfa_engine_slow.lib
    e7f4f1cc836b0ef2ac3dce43a9eb794a3c9fa971fb1d48ce055a9291693e9ac6  dfa_engine_fast.lib
    5a8a2ee38673fda373498eacefb4b25a868531a0fec4114487d34c5364a87b2c  dfa_engine.v
    3579e94ab6419b2fa939fd603b3a9da5bf9068d020c6dd4c7c0837000bf730ae  dfa_engine_slow.spef
    df211d5922024f67c0790221972e8443e830cd9830638dd54098d4a6b5a94338  dfa_engine_fast.spef
    d057bfabad94f0e831df4da57a9b23551f299495acdcc1c1eaa519ecf9a873c8  dfa_engine_func.sdc
    4657d32f689738e8077dc833e8ab7135a0a526cf42961776c2dea0334d0587e3  dfa_engine_shift.sdc
    c33ef38ec06a66f841013dce742c14da1734dbbdd73fa77be04e2962ad8b21b4  dfa_engine_capture.sdc
    bd2d0137e29d4c6cd37952b29628074015028e12877e9257cc011d84f32c22d5  approved_cells.tcl
    50cd9074ef4922279033be76b77486d2a789b60b9a4f8d95caaee37e16a338cd  removed_cells.txt
    3c61e0f64992aee057b186904d30736990f50578006eeb995e195590f17deeb6  signoff_report.txt
    e9a4495c3469c7dbe3e24333103e4fbf5359d2eb9a3df35559a8729fc7b24bf9  signoff_report.json
    fe147d3eff8cbd5691c12e3d04dc335231eb798be15215df33944b75e15d6dae  own_checks.txt

5. Release name
===============

The release is named by its commit, f577f8e. An annotated tag ``v1.1``
was made on it in the working repository, and tags do not reach the
landed repository. Its message was::

    Release 1.1 of dfa_engine

    Capture mode signed off at 100 MHz, and hold padding taken down at its
    causes. A clean checkout gave SIGNOFF PASS in func, shift and capture
    (29 passed) with every own check passing. Setup +111.6 ps at SS, hold
    +4.1 ps at FF, 40,920 instances with 5,002 hold buffers and 415 lockup
    latches, clock skew 70.9 ps at SS over every sink.

6. Not done
===========

Capture at 850 MHz was not constrained or run, and no pattern generation
or fault coverage was run. The timing views hold func only. The memory
paths, the power and the IR drop rest on the memories' typical-only views
and are estimates. CI (``.ci/run``) passed on a clean clone of commit
6c4c7c8 and again, with an empty home folder, on commit 5897df4, which
holds this release and its documents, in 6.1 minutes.
