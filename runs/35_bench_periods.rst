.. ==================================================================
.. 35_bench_periods.rst
.. Testbench at any core period with a drifting ring clock
.. ==================================================================

==========================
35 Testbench clock periods
==========================

1. Cause
========

The testbench ran ``core_clk`` at ``+period_ns`` and made ``ring_clk``
itself, with its first rising edge at 3.37 ns and one every 10 ns after
it. At 1.176 ns, 147 ring periods are 1,250 core periods, so the ring
edges step across the core period 8 ps apart and drift. At
``+period_ns=1.0`` every ring edge falls 0.13 ns before a rising core edge
and the phase never changes (design review G6).

``ring_reset_catch_write`` needs a ring edge at least 0.3 ns ahead of the
next rising core edge, so that the core side samples the request and the
ring reset at one edge. Its search for that edge ran in zero simulated
time, so at 1.000 ns the ``ring_reset`` run stopped simulated time after
the ring reset sweep and the watchdog could not fire. The testbench of
commit 60ca9c5 printed nothing more in 60 s of wall time after these
lines::

    counters: bytes 262 hits 262 misses 0 flushes 0 matches 122 stalls 95, plain snapshot
    totals:   bytes 29165 hits 29117 misses 48 flushes 0 matches 7341 stalls 17847

The new testbench, given the same arguments, stops at the same place by
name::

    BENCH FAIL no ring edge in the next 500 leaves 0.3 ns to 0.900 ns before the next rising core_clk
    edge, for the write caught by a ring reset (core period 1.000 ns, ring period 10 ns)
    (test ring_reset, 71677.000 ns)

Other places held the ring period at 10 ns, the core period at 1.176 ns or
their ratio as constants. They are listed in section 3.

2. Changes
==========

``+ring_period_ns`` sets the ring period, 10.0 ns by default, and every
time in the testbench that depends on the ring period takes the period
that runs. The core half period, the ring period and the high phase are
kept in whole picoseconds, since the simulator rounds each delay to 1 ps.
A ring period under 10 ns fails at once, as does a high or low phase
under 4 ns. The searches for a clock phase that a fixed phase can starve
are bounded and fail by name (section 4). The snapshot and flush replays and the bypass fill sweep
place their snapshot and clear by core cycles, so they meet the traffic
at the same cycle in either grade. The reset sweep offsets next to the
coming rising edge are taken back from it. The clock phase functions
moved to a section after the run end, which keeps the place of the run's
finish, and so every printed line, as it was at the default periods. The
RTL did not change. The commits are 99a72a0, c9da2fb, 50a5f7c, aaac36f
and 3213fee, and d272f2f sets the ring periods of the 1 GHz grade.

3. Assumptions
==============

Each place that assumed the 10 ns ring period, the 1.176 ns core period
or their ratio is listed below with its change. P is the ring period, T
the core period and H the high phase.

==================================  ================================  ================================
place                               assumed                           now
==================================  ================================  ================================
ring clock generator                low phase ``10.0 - H``            ``P - H``, P from
                                                                      ``+ring_period_ns``
comment on the ring edges           edges every 10 ns drift against   a period that is no whole number
                                    the core edges                    of core periods drifts
first line of each run              ``of 10 ns``                      ``of P ns``, which reads ``10``
                                                                      at the default
phase check                         H at most 6.0 ns                  H at most P - 4 ns, P at least
                                                                      10 ns
watchdog, both settings             400,000 ns                        40,000 ring periods
``ring_phase``, ``near_ring_edge``  rising edges at 3.37 + 10k ns     3.37 + kP ns
``core_gap``                        10 ns between ring edges          P
``ring_reset_catch_write``          the gap of 0.3 ns always comes    searched over 500 ring edges,
                                                                      then fails by name
``wait_reset_moment``               the ring phase always comes       64 core edges, then fails by
                                                                      name
``sweep_offset``                    ``5 + H/2``, 9.7 and 9.9 ns       ``H + (P - H)/2``, P - 0.3 and
                                                                      P - 0.1 ns
sweep summaries and labels          offsets in whole tenths           finer offsets print in ps
comment on ``sweep_offset``         falls at whole tenths never meet  true at 1.176 ns with 10 ns, and
                                    a core edge                       at 1 ns with P a multiple of 4 ps
``both_resets_trial``               ``(offset + gap) / 10.0``         ``/ P``
``set_test_mode``                   ``9.5 - H``                       ``P - 0.5 - H``
``phase_period``                    gcd of T with 10,000 ps, and a    gcd of T with P in ps, and a
                                    comment on 147 to 1,250           general comment
``aligned_edge``                    147 ring periods to wait          fails by name beyond 400
snapshot sweep lead                 9 ring edges, about 76 core       76 core cycles in ring edges,
                                    cycles                            rounded
flush search start                  ring edge 925, about 7,866 core   7,866 core cycles in ring
                                    cycles                            edges, rounded
flush search over core edges        9 edges cover a ring period       P / T, rounded up
bypass fill sweep offsets           8 to 27, the first 26 core edges  the first 26 core edges before
                                    before the clear's edge           the clear's edge (14 to 33 at
                                                                      1 ns)
bypass throughput cycles            ``(k2 - k1) * 10.0 / T``          ``(k2 - k1) * P / T``
``FIGURE hit_gbps``                 ``bytes * 8 / ((k2 - k1) * 10)``  ``bytes * 8 / ((k2 - k1) * P)``
abandoned clearing snapshots        ``offset / 10.0``,                ``offset / P``,
                                    ``offset - 10.0 * lead``          ``offset - P * lead``
periods in the simulator            T an even and P a whole number    both kept as they run
                                    of ps
==================================  ================================  ================================

Fixed times from a ring edge were kept, because each lies inside a ring
period of 10 ns or more and means a time after that edge: the random
run's ring reset offsets of 0.5 to 9.5 ns, the bypass ring resets at 2.2
and 6.7 ns, the snapshot ring resets at 2.3 and 7.1 ns, the abandoned
reads at 0.1, 5.1, 9.5 and 7.8 to 8.2 ns, the both-resets offsets and
the 3 ns wait of the ring output check.

4. Bounded waits
================

Three searches for a clock phase are bounded and fail by name. The write
gap is the search of ``ring_reset_catch_write``, the reset moment that of
``wait_reset_moment`` and the replay phase the wait of ``aligned_edge``.
Each was seen to fail once on the input listed below, with the final
testbench built privately.

================================  =====================================  ==========================================
wait                              bad input                              failure
================================  =====================================  ==========================================
write gap, 500 ring edges         ``ring_reset`` at 1.000 ns with        no ring edge in the next 500 leaves 0.3 ns
                                  ``+ring_period_ns=10.0``               to 0.900 ns before the next rising core_clk
                                                                         edge, at 71,677 ns
reset moment, 64 core edges       ``workload`` at ``+period_ns=10.0``    no rising core_clk edge in 64 met a moment
                                                                         0.30 core periods later that lies 0.3 to
                                                                         3.5 ns after a ring edge, at 675 ns
replay phase, 400 ring periods    ``snapshot_bypass`` at 1.000 ns with   ring edges meet core_clk at one phase only
                                  ``+ring_period_ns=10.013``             every 1000 ring periods, at 15,778.845 ns
================================  =====================================  ==========================================

The two checks of the arguments failed as listed below.

===============================  =====================================  ==========================================
check                            bad input                              failure
===============================  =====================================  ==========================================
ring period at least 10 ns       ``+ring_period_ns=9.99``               ring_clk period 9.99 ns, below the 10 ns of
                                                                        the interface
each phase at least 4 ns         ``+ring_period_ns=10.05``              each ring_clk phase must last at least 4 ns
                                 ``+ring_high_ns=6.1``
===============================  =====================================  ==========================================

Every other wait advances simulated time on each pass, so the watchdog
ends it. ``wait_finished``, ``wait_sent``, ``wait_records``, ``probe``,
``wait_idle`` and the workload's search for a window without misses were
bounded and named before. ``wait_taken``, ``ring_settle``, the loops to a
given ring edge, the flush lead searches and ``set_test_mode`` are not.
``set_test_mode`` waits for a falling core edge in a low phase, at least
0.5 ns before the next rise. That window lasts 3.5 ns or more, so it takes
such an edge at any core period up to 3.5 ns, and no argument that was
tried kept the edge from coming.

5. Ring periods of the 1 GHz grade
==================================

Each run of ``design_1ghz.json`` takes the ring period listed below. Every
period is a multiple of 4 ps. The ring edges then lie 2 ps (modulo 4)
off the 0.5 ns grid of the core edges, so no ring edge lands exactly on a
core edge, which the simulator would order by its own event order, and a
reset at whole tenths from a ring edge never meets one either. At
10.013 ns ring edge 10 and every 1,000th after it fall on a rising core
edge. The drift is the step of the ring edges against the core period in
each ring period.

====================================  ========  =======  ===============
run                                   period    drift    phase repeats
                                      (ns)      (ps)     (ring periods)
====================================  ========  =======  ===============
``workload``                          10.004    4        250
``miss``                              10.012    12       250
``flush``                             10.028    28       250
``backpressure``                      10.044    44       250
``reload``                            10.052    52       250
``core_reset``                        10.068    68       250
``ring_reset``                        10.076    76       250
``errors``                            10.084    84       250
``random`` seed 1                     10.092    92       250
``random`` seed 2, 4 ns high phase    10.036    36       250
``random`` seed 3, 6 ns high phase    10.020    20       50
``snapshot_bypass``                   10.056    56       125
====================================  ========  =======  ===============

The runs spread the drift from 4 to 92 ps a period, so that their
crossings meet the core clock at different rates. ``snapshot_bypass``
needs a phase that comes back within the replay bound, and 10.056 ns gives
125 ring periods, against 147 at 1.176 ns. The hit window is timed by
ring edges while the bytes are counted between two copies in the core
domain, so the figure moves by up to one byte in 12,000 with the phase
of the window. ``workload`` reads 7.999 Gb/s at 10.004 ns (12,014 bytes in
1,201 ring periods), 8.000 at 10.012 and 10.013 ns and 8.001 at 10.036 ns
(12,054 bytes). No run keeps an exact ratio. At 10.000 ns the workload
run reads exactly 8.000 Gb/s (12,010 bytes), but every crossing of that
run would meet the core clock 0.13 ns ahead of its edge.

The default runs of ``design.json`` keep 10.0 ns.

6. Line-for-line comparison
===========================

The testbench of commit 60ca9c5 in a second clone and the new testbench
ran the twelve runs of ``design.json`` with the sign-off command's bench
check, twice each and in turn. Each run's log was compared line for line,
leaving out the simulator's two lines that carry wall time and CPU time.
All twelve logs are identical, the place of ``$finish`` (line 4554)
included. The folder of the clone in that line is the only text that
differs, since the clones stand in different folders.

7. Results at 1.000 ns
======================

The bench check of the 1 GHz grade (``signoff run
signoff/dfa_engine_1ghz.toml --only lock,design,bench``) passes with all
twelve runs::

    PASS  bench        16 of 16 items passed, 40 s
            pass clock/core_clk: period_ns is 1.0; the runs applied 1.0 ns
            pass clock/ring_clk: period_ns is 10.0; the runs applied 10.0, 10.01, 10.02, 10.03, 10.04 and 5 more ns
    figures: bench_hit_gbps=7.999 bench_min_hit_gbps=7.999 bench_max_hit_gbps=7.999 bench_miss_slack_cycles=7
    bench_min_miss_slack_cycles=7 bench_max_miss_slack_cycles=7 rtl_simulation_s=42.142

The figures of both grades are listed below.

=============================  ================  ================
figure                         1.176 ns          1.000 ns
=============================  ================  ================
``hit_gbps``                   6.802             7.999
``miss_slack_cycles``          7                 7
snapshot sweep trial           5                 11
flush trial, copying cycle     926/6             783/7
bypass fill offsets            8 to 27           14 to 33
bypass A = 8, cycles a byte    14.11             14.06
bypass A = 32, cycles a byte   43.83             43.94
=============================  ================  ================

The twelve runs also passed at 1.050 ns with 10.020 ns, 1.100 and 1.150 ns
with 10.000 ns, 1.123 ns (run as 1.124 ns) with 10.012 ns, 1.060 ns with
10.044 ns, 1.000 ns with 10.008 and 10.088 ns, and 1.176 ns with 10.036
ns. At 1.170 ns with 10.012 ns and at 1.000 ns with 10.013 ns the
``snapshot_bypass`` run fails by name at the replay bound (585 and 1,000
ring periods), and the other eleven runs pass. At 1.000 ns with 10.000 ns,
a fixed phase, only the ``ring_reset`` run fails, by name at the write
gap.

8. Simulation time
==================

The bench check ran twice for each grade on the final testbench, in turn
with two checks of commit 60ca9c5's testbench. The runs' simulated time
and their wall time in each check are listed below.

====================================  =========  ======  ======  =========  ======  ======
run                                   1.176 ns   s       s       1.000 ns   s       s
                                      (us)                       (us)
====================================  =========  ======  ======  =========  ======  ======
``workload``                          29         0.74    0.63    28         0.87    0.76
``miss``                              53         1.97    1.14    53         1.31    1.30
``flush``                             83         2.72    2.56    74         1.93    1.96
``backpressure``                      29         1.09    1.39    27         0.96    0.84
``reload``                            165        4.68    4.84    161        3.81    4.08
``core_reset``                        137        3.25    3.03    137        3.36    3.79
``ring_reset``                        105        2.74    2.84    111        2.81    2.80
``errors``                            54         2.25    2.49    53         1.39    1.28
``random`` seed 1                     58         2.02    1.31    62         1.94    1.70
``random`` seed 2                     107        3.55    3.08    121        3.00    3.19
``random`` seed 3                     68         2.28    2.02    109        3.25    2.82
``snapshot_bypass``                   353        9.31    10.00   330        8.08    7.79
all (``rtl_simulation_s``)            1,241      36.6    35.3    1,266      32.7    32.3
====================================  =========  ======  ======  =========  ======  ======

The checks of commit 60ca9c5 between them read 32.2 and 27.1 s, and
earlier checks of the new testbench in the same session read 43.8 s at
1.176 ns and 42.1 s at 1.000 ns, so the machine's load moved the figure
by more than the two testbenches differ. Both cost the simulator the
same work, and the ``errors`` run takes 9.544 x 10^9 instructions with
commit 60ca9c5's testbench and 9.536 x 10^9 with the new one. The
guidance of 40 s was met in the four checks of the table and exceeded in
the two earlier ones. At 1.000 ns the random runs draw other events,
since their random draws follow the timing, so seed 3 runs 109 us
against 68 us.

9. Mutants and coverage
=======================

The sign-off draw ran once at each period on the final testbench. Both
draws hold the same mutants with the same verdicts, and are listed below
against run 30.

========  ==============  ==============  ===============
period    run 30          run 35          survivors
========  ==============  ==============  ===============
1.176 ns  29/30, 18/20    29/30, 18/20    22, 95, 107
1.000 ns  n/a             29/30, 18/20    22, 95, 107
========  ==============  ==============  ===============

Each draw took 3.2 minutes. Coverage at 1.176 ns reads 100% of lines (566
of 566) and of branches (225 of 225), as in run 30.

10. Not checked
===============

The bypass fill sweep assumes that its key classes are fresh, but words
left from the drain in ``bypass_refused`` start flows with random bytes
under the fresh-key tables. At 1.000 ns with 10.064 ns one such word
(byte 9C starting a flow on context 1) had filled key class 28, so at the
sweep's offset 13 context 1 hit, its record came first and the sweep
failed falsely::

    BENCH FAIL bypass sweep offset 13: the earlier fill was written and the later one not
    (test snapshot_bypass, 304131.000 ns)

At 1.176 ns classes 11, 12, 28 and 36 were looked up the same way before
the sweep, with no effect on its outcome. Passing over the classes that
the reference has seen in the epoch makes that case pass, but it moves
one lookup from hit to miss in the default ``snapshot_bypass`` run's
counters, so it was not taken. The grade's 10.056 ns passes.

The abandoned reads at 7.8 to 8.2 ns are timed for a core side that drops
its acknowledge only after the next rising ring edge. At 1.000 ns the core
side sees the reset up to about 0.5 ns sooner, and whether that timeline
still holds was not traced. The trials' checks pass. The gate-level runs
of the 1 GHz grade were not run, since the grade has no netlist yet.
