.. ==================================================================
.. 22_ring_both_edges.rst
.. First layout of the ring domain on both edges
.. ==================================================================

=================================================
22 First layout of the ring domain on both edges
=================================================

1. Run
======

The RTL of commit d5e391d (the bypass in the RTL, the ring node's 110
falling-edge copies of specification 10.4, the event counters' sums
taken from the count alone) ran from synthesis to the routed database
with the flow's stock settings at four threads (``make route``), then
``make hold_padding``, ``make check_clock``, ``make final_floorplan``,
``make scan_sim`` and ``signoff run --only slack,electrical,clocks,goals``.
A first trial of the RTL of commit 4aa9636, before the counters changed and before
the constraints of the review (B5, B6), stopped at global route with
-242.9 ps on ``match_ready`` and payload inputs, whose hold padding at the
tree stage had grown to 1,036 buffers. That trial is not analysed further,
because the run below, with the counters and constraints changed and the
stitch and reorder of the review, met every stage.

2. Padding
==========

Synthesis mapped the copies to DFFLQNx1 (110) and the layout swapped
them for SDFL. The padding report gives the classes below against
release 2.1 (run 21), tree stage and repair added.

=============================  ===========  =======
class                          release 2.1  run 22
=============================  ===========  =======
ring registers                 1,472        91
ring ports                     1,672        1,654
SRAM inputs                    878          624
core ports                     263          222
core registers                 55           98
scan paths in shift            204          164
total                          4,544        2,853
=============================  ===========  =======

The ring register share fell to 91 buffers, under the target of 147. All
of it pads the six synchronizer hops that keep one edge, 14 to 16
buffers each::

    others   -270.1  func_fast   u_ring_reset_sync.release_n$_DFF_PN0_/D <- u_ring_reset_sync.stage$_DFF_PN0_/QN
    others   -258.7  func_fast   u_ring.u_node.u_core_running_sync.q$_DFF_P_/D <- u_ring.u_node.u_core_running_sync.stage$_DFF_P_/QN
    others   -212.7  func_fast   u_ring.u_node.u_core_running_sync.stage$_DFF_P_/D <- u_ring.u_node.u_core_reset_sync.release_n$_DFF_PN0_/QN

No endpoint of flit forwarding, command capture, state or the answer
path misses hold before repair. The half-period paths keep 2,784 ps of
setup slack at SS with the 1.3 ns of uncertainty that includes the duty
cycle.

3. Result
=========

The figures below are from the flow and the sign-off command's slack
check against release 2.1's routed database (run 20).

==============================  ===========  ==========
figure                          release 2.1  run 22
==============================  ===========  ==========
setup func SS                   +110.5 ps    +163.6 ps
hold func FF                    +13.2 ps     +5.0 ps
hold shift and capture FF       +8.6 ps      +7.1 ps
clock SS, insertion and skew    332.5, 78.2  318.0, 72.0
clock FF, insertion and skew    227.6, 52.8  225.2, 55.8
cell area                       7,596.4 um2  7,487.6 um2
instances                       42,546       39,225
lockup latches                  408          495
==============================  ===========  ==========

The worst setup path at SS is now a scan input into a copy in func
(+163.6 ps), then the lookup's ``l2_valid`` into ``payload_ready_reg``
(+164.5 ps); the counters left the worst paths. The clock check reads
the same figures in func, shift and capture. The chains keep one ring
segment each at their heads, with no link from a rising-edge to a
falling-edge flop on the placed or the routed database, and the scan
shift simulation passes on both (201 or 202 bits out right on each
chain, no flop wrong at any edge).

4. Not run
==========

The run timed slack, electrical rules and clocks only. DRC, LVS, power,
IR, equivalence and the bench on the netlists waited for the release run.
