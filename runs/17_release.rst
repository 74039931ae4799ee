.. ==================================================================
.. 17_release.rst
.. Release 2.0, rebuilt and signed off from a clean checkout
.. ==================================================================

==============
17 Release 2.0
==============

1. Run
======

Release 2.0 is commit 6bf0f3b. A clean clone of the commit, beside the
locked limits and with an empty build folder, ran ``make signoff``. It
built the block from synthesis to GDS with 8 threads, ran the whole
sign-off command in func, shift and capture (``signoff/dfa_engine.toml``)
and then the own checks, in 21.7 minutes on 15 cores, with a CI run of the
same commit beside it for the first 7 minutes. ``signoff run --release``
and ``make handoff`` followed. The routed DEF and GDS are byte for byte
those of run 15 and of the clean build of commit fcad001, on whose
database ``signoff run --record`` wrote ``runs/signoff.csv``.

2. Verdicts
===========

The last lines of the report and the own checks were::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_gbps=6.802 bench_miss_slack_cycles=7 synth_cells=28862 die_area_um2=43306
        core_area_um2=42044 cell_area_um2=7596.4 wire_length_um=4.7526e+05 power_mw=51.522
        period_ns=1.176 setup_slack_ns=0.11051 hold_slack_ns=0.008643 ...
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own   scan_shift: PASS
    own   reset_unknown: PASS
    own   approved_cells: PASS
    own   clock_tree: PASS
    own   floorplan: PASS
    own   spares: PASS

The own checks' own lines were::

    chain 0: 1285 flops, inverted at scan_out, 201 of 201 bits out right, 0 edges with flops wrong
    chain 6: 1284 flops, true at scan_out, 202 of 202 bits out right, 0 edges with flops wrong
    netlist: RESET PASS
    off the approved list         0   limit 0
    SLVT share                 2.3%   979 of 42546, limit 25%
    check_clock: insertion delay   332.5 ps (limit 350)
    check_clock: skew               78.2 ps (limit 80)
    ok    chains: lengths {1285 1285 1285 1285 1285 1285 1284 1284}, ring-domain segments {1 1 1 1 1 1 1 1}
    ok    scan enable: 10278 scan flops take SE from scan_en through buffers
    ok    kinds: 42 clusters of 19 spares and a tie cell, 798 spares
    ok    reach: 41706 logic cells within 33.4 um of a cluster (limit 35.0, worst rebuffer3578)
    check_spares: PASS

3. Figures
==========

The slacks of each mode are listed below, in ps, from the report. Setup in
shift and capture is that of the setup checks alone. The sign-off
command's own figure of those modes, +881.9 ps at SS, counts the recovery
of ``core_rst_n`` at its synchronizer.

=======  ==========  ==========  ========  ========
mode     setup SS    setup FF    hold SS   hold FF
=======  ==========  ==========  ========  ========
func     +110.5      +414.7      +39.2     +13.2
shift    +4,777.5    +4,848.5    +34.7     +8.6
capture  +4,777.4    +4,848.4    +34.7     +8.6
=======  ==========  ==========  ========  ========

The block is compared below with release 1.1 (run 10) and the ECO
database of release 1.2 (run 13).

===================================  ===========  ===========  ===========
item                                 release 1.1  release 1.2  release 2.0
===================================  ===========  ===========  ===========
setup, func, SS (ps)                 +111.6       +18.9        +110.5
hold, FF (ps)                        +4.1         +2.5         +8.6
instances, taps and fill apart       40,920       41,088       42,546
of which spare and tie cells         0            0            840
cell area (um2)                      7,496.9      7,520.7      7,596.4
of which spares                      0            0            107.8
wire (um)                            443,199      458,650      475,256
hold buffers                         5,002        n/a          4,544
lockup latches                       415          415          408
SLVT share                           n/a          1.0%         2.3%
clock, SS, insertion and skew (ps)   320.1, 70.9  321.1, 70.8  332.5, 78.2
clock, FF, insertion and skew (ps)   226.5, 59.4  227.3, 60.2  227.6, 52.8
power (mW)                           51.4         51.5         51.5
static IR drop                       n/a          0.82%        0.82%
===================================  ===========  ===========  ===========

The worst setup path is a counter of the ring control
(``u_lookup.l3_valid`` to ``u_ring.u_control.g_counter[2].value[31]``),
so the counters regain 91.6 ps over the ECO's cones of release 1.2 in
this placement. The same netlist without spares had +46.4 ps on a counter
path (run 14). The hold padding by class, clock tree stage plus repair
stage (``make hold_padding``), is listed below against release 1.1.

=============================  ===========  ===============
class                          release 1.1  release 2.0
=============================  ===========  ===============
ring registers and ports       3,204        1,472 + 1,672
SRAM inputs                    1,294        878
scan paths                     202          180
core ports                     233          263
core registers and crossings   69           79
total                          5,002        4,544
=============================  ===========  ===============

The ring entry gives the ring registers and the ring ports apart. The
SRAM inputs take 416 buffers fewer, and the other classes stay within a
few tens of their release 1.1 counts. The repair stage found 7 endpoints
with less setup slack than the 147 ps detour of a spare fix, 3 in
``u_lookup``, 1 in ``u_insert`` and 3 in ``u_ring``.

4. Release run and hand-off
===========================

``signoff run --release``, which fails any open item, ran every check
again in 9.4 minutes, and ``make handoff`` wrote the views. The last lines
were::

    signoff run signoff/dfa_engine.toml --release
    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The manifest that ``make handoff`` wrote began::

    # dfa_engine hand-off, written by make handoff
    commit    6bf0f3b619eb57b362dedcaac227e267d47365ef
    run       17_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    840 cells, tie cells included
    # sha256 and file
    58e3ebc1593a3bd9d81cdc22d03bd517b5b25b02345eee945df7d72858f0fe81  dfa_engine.odb
    1193b0494ea026f2f80627ebaa065080015d80049ad9b8834b8a54b927babda7  dfa_engine.def
    4ff15df067394d6c5010f8905149a05446255b933ac94cbf30d1d15f24b12744  dfa_engine.gds

It lists 17 files. ``spare_cells.txt`` holds the 798 spares and 42 tie
cells with master, lower left corner, orientation and cluster, for
example::

    spare_x00y00_aoi21_0             AOI21x1_ASAP7_75t_R       17.172    15.660 R0     x00y00

CI (``.ci/run`` with an empty home) passed on a clean clone of the same
commit in 7.0 minutes, run beside the release run.

5. Not done
===========

No fix through the spares was made, and the hand-off views were not read
back by a top. The clock skew at SS leaves 1.8 ps of the 80 ps limit.
