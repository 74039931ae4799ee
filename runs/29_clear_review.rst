.. ==================================================================
.. 29_clear_review.rst
.. Direct reset clear of the ring node, chosen and reviewed
.. ==================================================================

====================================
29 Direct reset clear, design review
====================================

1. Choice
=========

Release 3.0 cleared the ring node's command state (``held``, ``request``
and ``pending``) through the falling-edge copy of the synchronized ring
reset, one edge late after a fall in the low phase of ``ring_clk``. After a
pulse that fell and rose within one low phase, the node took the command
of the flit before the fall, the core side carried it out about 8 ns after
the fall, and the first flit after the release got error 1 (design review
V1, run 26). Specification section 10.4 named two fixes. The table below
compares them.

=============================  ===============================  ===============================
item                           direct clear                     core side arms on an echo
=============================  ===============================  ===============================
change                         ``held``, ``request`` and        a ``sync_bit`` from the node's
                               ``pending`` clear when the       reset copy to the core side, and
                               synchronized reset or its copy   a new arming rule
                               is low
new paths                      three same-edge paths from       a new ring-to-core crossing and
                               ``u_ring_reset_sync``            its constraint
command of the flit before     never taken, as in release 2.1   taken, then never carried out
the fall
node after a short pulse       free at the first flit           busy until the echo returns,
                                                                unless the node also drops it
estimated cost                 about 51 pad buffers and three   two flops, their padding and
                               gates, about 5.5 um2             the arming logic
=============================  ===============================  ===============================

The direct clear was chosen. It restores the clear timing of release 2.1,
which the reset sweeps of run 26 passed, and it changes no crossing and no
rule of the core side. The change was written into specification sections
8.2 and 10.4 and interface sections 7.3 and 8.1 (commit 98d6e19) before
the RTL changed. The first flit after a release is the one at the third
rising edge after ``ring_rst_n`` rises, as before. The direct term is
still active at the second edge, with the copy, and inactive from the
third, so it changes no cycle of the ring ports.

2. Review
=========

One review read only the requirements, the specification and the
interface, and worked the V1 case and its neighbours edge by edge: falls
in the high and the low phase next to each edge and between, pulses from
0.4 ns to several periods, commands requested, carried out or with their
answer waiting at the fall, a core reset meeting a ring reset in either
order, shift and capture, and phases of 4 and 6 ns. It found that the
change removes the V1 case in every one of them. Its findings are the rows
N1 to N17 of the design review, committed (1970db9) before the RTL change
(033df31). The table below gives their spread.

========  ========  =====================================================
severity  findings  action
========  ========  =====================================================
moderate  N1, N2    testbench checks tightened (run 30), the window of a
                    fall before an edge given from the timing (run 32)
low       N3-N17    documents corrected (commit 2c56395), trials added for
                    N8, N9 and N13 where the testbench can place them
                    (run 30)
========  ========  =====================================================

N2 found that a fall coming less than the delay of the reset into the
command state before a rising edge counts as a fall after that edge, and
that the hold padding of the new paths makes that delay about 1 ns, not
tens of picoseconds. The core side must then see a request raised at that
edge before it can see the end of the reset, at least two core periods
after the rise, so that delay, the clock-to-output of ``request`` and the
crossing delay must add up to less than 2,352 ps. Run 32 gives the
figures. The paths keep their padding, like the synchronizer hops. A hold
exception on them, which the clear through the copy at the release edge
would justify, was not taken.

3. Not checked
==============

The review read documents only, and ran nothing. The window of N2 rests on
the timing of the final layout, and N7, N11 and N14 (a rise in the
recovery window, pulses under 0.2 ns, a pulse on ``ring_out_valid`` after
the release edge) cannot be placed by the zero-delay simulation of the
testbench.
