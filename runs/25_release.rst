.. ==================================================================
.. 25_release.rst
.. Release 3.0 rebuilt and signed off from a clean checkout
.. ==================================================================

==============
25 Release 3.0
==============

1. Run
======

A clean clone of commit de8880f, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 34.9
minutes on 15 cores: synthesis, the layout to GDS, the sign-off command
and the project's own checks. Its routed DEF is byte for byte that of
runs 22 and 24, whose figures therefore hold for the release.
``signoff run --release`` then ran, and ``make handoff`` wrote the views.
CI (``.ci/run`` with an empty home) passed on a second clean clone of the
same commit in 9.7 minutes, beside the release run.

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

The ``goals`` check passed on the cell area goal (7,487.6 against at most
7,540 um2), and ``record`` passed 17 of 17 figures against the record
written from run 22's layout. ``equiv`` proved the netlist equal to the
RTL, the 110 falling-edge copies included. The scan shift simulation
passed through every chain with the copies at the chain heads, and the
floorplan check found no link from a rising-edge to a falling-edge flop.

3. Figures against release 2.1
==============================

The figures below are the sign-off command's and the own checks' against
release 2.1's fixed database (run 20). Slacks are in ps. Shift and
capture setup is the setup check alone; the sign-off figure of those
modes, +654.8 ps, is the recovery of ``core_rst_n``.

==================================  ================  ================
figure                              release 2.1       release 3.0
==================================  ================  ================
setup func SS, FF                   +110.5, +414.4    +163.6, +346.8
hold func SS, FF                    +39.2, +13.2      +39.7, +5.0
setup shift and capture SS          +4,777.5          +697.2, +694.9
hold shift and capture SS, FF       n/a, +8.6         +35.0, +7.1
clock insertion, skew SS            332.5, 78.2       318.0, 72.0
clock insertion, skew FF            227.6, 52.8       225.2, 55.8
mean clock arrival SS, FF           280.2, 196.2      273.9, 192.5
ring clock mean arrival SS, FF      157.0, 85.9       133.9, 76.2
hold padding, buffers               4,544             2,853
ring registers                      1,472             91
ring ports                          1,672             1,654
SRAM inputs                         878               624
core ports                          263               222
core registers                      55                98
scan paths in shift                 204               164
lockup latches                      408               495
cell area                           7,596.4 um2       7,487.6 um2
instances (placed cells)            42,546            39,225
SLVT share                          2.3%              2.6%
wire                                475,465 um        463,830 um
power                               51.5 mW           51.5 mW
IR drop, worse rail                 0.82%             0.82%
spare detour budget                 147 ps            196 ps
spare reach, worst logic cell       33.4 um           33.7 um
endpoints under the budget          7                 40
coverage, lines and branches        100%, 99.1%       99.8%, 98.7%
mutants caught                      29 of 30          29 of 30
==================================  ================  ================

The clock figures are the same in func, shift and capture. The setup of
shift and capture fell because ``scan_in`` is timed from the falling edge
of ``core_clk`` (interface section 9), and the worst path in func at SS is
now a scan input into a copy. Coverage fell by 0.2 and 0.4 points. The
uncovered list holds the counters' new select at a step of 3, which no
event makes, and two other branches (a bucket write branch
in ``insert`` and a field select of the fill in ``lookup``). Power and the
memory paths are estimates on the memories' typical-only views. The
layout picture of the release is ``doc/images/dfa_engine_spares.png``.

4. Release checks and hand-off
==============================

``signoff run --release`` passed in 12.2 minutes::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the views and the manifest, whose head
reads::

    commit    de8880fb7b25f7bbebf269930a823a9fa3ea1135
    run       25_release
    verdict   SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    spares    0 used, 798 free, 42 tie cells

``make ring_ports`` on the same database gave the figures of the
integration notes::

    ring_ports: earliest change at ring_out, FF     384.3 ps after the edge (ring_out_data[2], hold slack 9.2 ps)
    ring_ports: latest change at ring_out, SS      1149.5 ps after the edge (ring_out_data[12], setup slack 3687.9 ps)
    ring_ports: hold slack of ring_in, FF, for a change at the mean clock arrival 5.6 ps

5. Not run
==========

At-speed capture, pattern generation and fault coverage were not run.
The mutant draws with other seeds were not repeated, since the testbench
is locked.
