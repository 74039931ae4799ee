.. ==================================================================
.. 24_spare_plan.rst
.. Spare plan from the measured fix
.. ==================================================================

===================================
24 Spare plan from the measured fix
===================================

1. Measurement
==============

Release 2.0 set the spare detour budget at an eighth of the period (147
ps) from a placed estimate of one spare between two 28 um legs (118 ps),
and the cluster grid so that every logic cell has a cluster centre within
35 um. The cache bypass fix of release 2.1 (run 18) measured, on the
routed database at SS, the detours below.

============================================  ===========  ======  ===========
fix input                                     legs (um)    stages  detour (ps)
============================================  ===========  ======  ===========
scan input of a valid flop                    53.4         0       68.5
answer word bit 1                             52.9, 13.6   2       73.9
bank write enable and valid decoder gates     53.4, 11.1   2       80.4 to
(five loads behind one INVx1)                                      184.9
============================================  ===========  ======  ===========

2. Diagnosis
============

A leg runs from the cluster to the farthest pin of the net that it joins,
so it is the cluster distance plus that net's span, 51 to 53 um with the
35 um rule met. A gating fix takes two spare stages, a gate and an
inverter for the polarity. The three detours over 147 ps took the write
enable after the three inverters of its buffer branch and drove five
loads from one INVx1 of the cluster.

3. Plan
=======

Specification 15.3 now derives the budget from the slowest measured fix
with the 5% derate (184.9 x 1.05 = 194 ps), a sixth of the period, 196
ps, and states the reach of a leg as 55 um and the rules that the slow
detours broke: a fix takes a signal at the shallowest point of its
buffer tree, and a spare stage that drives more than two loads is a
BUFx2. The grid and the mix meet these figures and stay. The layout
settings carry the budget (``spare_detour_budget``), so the repair stage
lists the endpoints under it.

4. Result on release 3.0
========================

On the routed database of release 3.0 (run 22, rebuilt in run 25) the
spare check passes with the same rules and its three failing cases fail
as before::

    ok    kinds: 42 clusters of 19 spares and a tie cell, 798 spares
    ok    ties: every free spare input on its cluster's tie net, every output open, 0 spares used
    ok    reach: 38385 logic cells within 33.7 um of a cluster (limit 35.0, worst remap8972)

The repair stage lists 40 core-domain endpoints with less setup slack at
SS than 196 ps::

    repair: 40 endpoints under the spare detour budget of 196 ps, by unit {u_insert 8 u_lookup 19 u_unpacker 13}

They are the cache bank addresses and enables (16), ``l1_byte`` (3), the
state store addresses (7) and ``equal_q`` of the insert unit, and the
unpacker's FIFO levels, entry gate enables and ``payload_ready_reg``
(13), between +149.8 and +195.6 ps. Specification 15.9 gives each group
with the reason it stays: every one lies on a path whose stage count the
hit recurrence, the miss bound or a port budget fixes. The event counters
of the ring control, release 2.1's worst setup paths at +110.5 ps, were
lifted in the RTL (commit d5e391d) and are not in the list. Release 2.1's
layout listed 7 endpoints under the old budget of 147 ps, and no list at
196 ps was made on it.
