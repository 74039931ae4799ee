.. ==================================================================
.. 15_spares.rst
.. Spare clusters placed and routed with the new netlist
.. ==================================================================

===============================
15 Spare clusters in the layout
===============================

1. Run
======

The layout of run 14 was run again with the spare clusters of
specification section 15 (``make route gds``, eight threads, 29 minutes),
from the scripts that commit ecc71ae holds for the placement, clock tree
and routing stages. The spare check ran on the placed and the routed
database, with its three failing cases, and the sign-off command timed
the routed database with ``--only slack,electrical``. The trial grid was
first run on the globally placed database of run 14, which decided the
keep-outs of design review S1.

2. Spare count and spread
=========================

The trials of the grid on run 14's placement are listed below. The
distances are from every logic cell to the nearest cluster centre.

==========================================  ========  ==========================
keep-outs                                   clusters  worst distance
==========================================  ========  ==========================
halo + 3 um, channel under 20 um between    29        95.3 um (review S1)
keep-outs
halo + 3 um, channel under 20 um between    40        49.5 um, 179 cells over
halos                                                 35 um
halo + 3 um, channel under 8 um between     42        33.5 um
halos
==========================================  ========  ==========================

With the channel rule of the first plan, the follow and store channels
(19.98 um between keep-outs) had no cluster. Measured between halos they
take clusters, but the ring slave's gap between W4 and W5 (10 um between
halos) still held 179 cells more than 35 um from a cluster, the
``ring_out`` port buffers at the south edge among them (49.5 um). With
narrow channels under 8 um between halos, the gap takes three clusters on
its centre line and every cell is within reach. The placement stage then
reported::

    spares: 42 clusters, 798 spares and 42 tie cells, box 2.65 x 1.08 um

Eight grid points stand inside the macro columns W1 to W3 and have no
free place in their squares. The largest shift of a cluster from its grid
point is 11.1 um (``x03y01``, moved west of the store macro of W3).

3. Timing and hold
==================

The figures are listed below against run 14. Slacks are the sign-off
command's, at SS for setup and at FF for hold.

===================================  ===========  ===========
item                                 run 14       this run
===================================  ===========  ===========
placement WNS, ideal clocks (ps)     +25.6        +35.0
setup, func, SS (ps)                 +46.4        +110.5
hold, func, FF (ps)                  +11.9        +13.2
hold, shift and capture, FF (ps)     +8.0         +8.6
hold buffers                         4,441        4,544
instances, taps and fill apart       41,593       42,546
of which spares and tie cells        0            840
instances without spares             41,593       41,706
===================================  ===========  ===========

The worst setup path is again a counter, ``u_lookup.l3_valid`` to
``u_ring.u_control.g_counter[2].value[31]`` at +110.5 ps. The spares took
no slack: the fixed clusters shift the placement of the logic around
them, and the counter paths came out shorter. Hold repair added 103
buffers more than in run 14. The repair stage found 7 endpoints with less
setup slack than the 147 ps detour budget, 3 in ``u_lookup``, 1 in
``u_insert`` and 3 in ``u_ring``, where a fix needs more than metal.

The repair stages left the 42 tie nets, with 45 pins each, as they were,
since the tie nets are dont_touch. The tree
stage held the 84 spare flops dont_touch at its end, after the tree
builder, and kept the trunk cells 3 um clear of the clusters.

4. Spare check
==============

The spare check on the routed database gave::

    ok    kinds: 42 clusters of 19 spares and a tie cell, 798 spares
    ok    ties: every free spare input on its cluster's tie net, every output open, 0 spares used
    ok    chains: no spare among the 10278 flops of the 8 chains
    ok    status: every spare fixed and dont_touch
    ok    keep-outs: no cluster in a macro keep-out, channel, the spine strip or beside 112 trunk cells
    ok    reach: 41706 logic cells within 33.4 um of a cluster (limit 35.0, worst rebuffer3578)
    check_spares: PASS

Each failing case fails it, on copies of the placed database:

========  =========================================  ==================================
case      change                                     check's verdict
========  =========================================  ==================================
untied    one NAND2 input moved to ``scan_en``       ties miss, FAIL
chained   a spare flop linked into chain 2           ties, outputs and chains miss, FAIL
far       the three follow channel clusters removed  2,639 cells out of reach, FAIL
========  =========================================  ==================================

The picture below shows the routed layout's M2 to M5 with the clusters
marked in red (``make spare_picture``).

.. image:: ../doc/images/dfa_engine_spares.png
   :width: 600
   :alt: routed layout with the spare clusters marked

5. Not checked
==============

A fix through the spares was not made or timed on this database. The
detour figures of section 15.3 come from the review's timing run on run
14's placement, and the clock stub of a fix register from the review's
estimate (design review, S3 and S4).
