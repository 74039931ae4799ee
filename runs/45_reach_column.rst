.. ==================================================================
.. 45_reach_column.rst
.. Trial floorplans against the global route's congestion
.. ==================================================================

===============================================
45 Trial floorplans against global congestion
===============================================

1. Run
======

Release 6.0's global route ends with 39 congested edges at 850 MHz and
43 at 1 GHz, all but a few on M6, and detailed routing starts from there
(runs/43). This run looked for the cause on release 6.0's databases and
tried floorplans that remove it, each laid out from the same netlists at
8 threads and judged at global route, then by sign-off's ``--only
slack,electrical`` and the project's clock check. No trial was adopted,
and release 6.0's floorplan stays. Two weaknesses of the layout scripts
were found on the way (section 5).

2. Cause
========

The congested edges lie in two short columns of gcells. At 850 MHz 29
of them lie at x = 133.9 to 135.1 um, y = 78 to 100 um, on the east edge
of W3 where the reach macro stands on store 0, 7 at x = 65.0 um on the
west edge of W2 and 3 in the follow channel. Each is one or two tracks
over the edge's capacity (mostly 7 on 6).
The reach macro's pins face the store channel, but its row register and
the accumulator sit in the follow channel (``u_subset.reach_q`` at x = 44
to 62 um, y = 71 to 107 um), so the 256 read-data nets of the row cross
W3 and W2 on M6, which is the only horizontal signal layer over the
macros (they block M1 to M4). Of the 665 nets that span W2, 256 are the
reach row and 392 are driven by repair buffers.

Settings of the global route alone do not move it. On release 6.0's tree
stage databases, 200 congestion rounds and ``-keep_to_tracks`` gave the
same 40 and 45 edges. Layer adjustments other than 0.25 on every layer
left 5 to 31 edges and raised the tightest area from 105% to 110-115% of
what detailed routing can fill, and a region adjustment only cuts
capacity further.

3. Trials
=========

Each trial changed the macro columns of ``flow/settings.tcl`` and the
targets of the floorplan check. The table gives the congested edges at
the routing stage's global route and the layout timer's worst setup at
the end of the repair stage, 850 MHz / 1 GHz.

=====================================================  =========  =================
floorplan                                              edges      setup (ps)
=====================================================  =========  =================
release 6.0                                            39 / 43    +26.1 / +77.0
4 um stack gaps in W2 and W3                           37 / 35    not kept
reach in W2 between follow 3 and 2, channels 30 / 30   11 / 10    +113.2 / +36.4
reach at the south of W2, channels 30 / 30             13 / 28    +135.3 / +100.0
reach in W2 between follow 3 and 2, channels 34 / 26   1 / 11     +158.4 / +53.0
same, channels 36 / 24                                 2 / 8      +144.8 / +0.8
same as 34 / 26 with store 0 at the north of W3        35 / 40    +44.1 / +30.3
=====================================================  =========  =================

With the reach macro in W2 and its pins toward the follow channel, the
row stays inside the channel and the M6 demand falls from 193,244 to
about 155,000. The channels 34 and 26 um wide take the reach staging
registers into the follow channel. The check of the spare cells then
failed on that layout, because three clusters of column x02 stood within
3 um of the halo of W2 (section 5). With a wider spare box the trial was
laid out again and measured in full, as listed below.

=====================================  =================  =================
figure                                 850 MHz            1 GHz
=====================================  =================  =================
congested edges, global route          5 (39)             8 (43)
tightest area, share that detailed     103% (105%)        99% (103%)
routing can fill
setup, sign-off ``--only slack`` (ps)  +106.9 (+46.0)     +10.2 (+47.1)
hold at FF, same (ps)                  +3.5 (+7.1)        +2.0 (+5.0)
insertion / skew at SS, clock check    342.5 / 72.0       333.7 / 71.4
(ps)                                   (330.3 / 65.0)     (326.4 / 77.0)
hold buffers after repair              2,893 (3,071)      2,636 (2,514)
=====================================  =================  =================

Release 6.0's figures are in brackets. Every remaining edge lies at
x = 69.0 um, on the west edge of W2 over the reach macro's write-data and
address pins, where the buses between the channels cross W2. The 1 GHz
clock figures come from the same floorplan with the clearance change of
section 5, which moved SRAM clock drivers by about 2 um.

4. Decision
===========

The trial does not reach a global route without congestion, and it costs
what the block can least spare. W2 now runs down to the south strip, so
the spine's first two ribs stand 84.5 um apart (73.6 um in release 6.0)
and the 850 MHz insertion delay rises to 342.5 ps, 7.5 ps inside the
350 ps limit. The worst setup of both grades becomes ``scan_in`` into the
ring domain's chain heads (+10.2 ps at 1 GHz). Those wires leave the west
edge south of W1 and now cross W2 and W3 together, 70.5 um without a
buffer site, where release 6.0 left the south of W2 open. Hold at FF falls
to +2.0 ps. The current set and T would also cross two columns
instead of one, which changes the plan's floorplan (specification,
section 9.2). The trial was reviewed against the requirements and the
plan alone, and the review showed the spine stretch, a strip under W2
and in the W2-W3 gap that no spare cluster reaches within 35 um, stale
spare counts and the channel widths' derivation as faults of the change.
The floorplan stays as released, and the congestion stays listed.

5. Weaknesses found
===================

Two weaknesses of the layout scripts showed up in the trial. Each fix
moves cells of release 6.0's layout as well, so neither is taken while
its database stands, and both are listed in the README.

The tree stage moves a trunk cell out of a macro's clearance to the
nearest edge of that clearance, one clearance after the other. The
clearances of W2 and W3 overlap by 2 um, as do those of stacked macros,
so a point moved out of one clearance can land in another. A version
that follows such moves to the nearest point outside every clearance was
tried. On release 6.0's floorplan it moved SRAM clock drivers and a tap
by 2 to 3 um, which changes both grades' layouts. In
release 6.0 no root, rib, tap or SRAM clock driver lies more than 0.3 um
inside a clearance of 3 um, which is the legalization's rounding.

The spare cells' box allows for one tap a row, but a cell that stops
short of a tap leaves up to its own width unused, so a cluster can reach
past its box. In the trial three clusters of column x02 did, and the
spare check failed on them ("cluster x02y03 within 3.0 um of the halo of
u_subset.g_follow[2].u_follow.u_macro"). A box wider by the widest spare
cell (3.89 um, from 2.65 um) passed it. Release 6.0's clusters pass the
check.

6. Not run
==========

No trial was signed off in full or taken to a release. The trials'
1 GHz clock check ran in func and shift only. The region and layer
adjustment tests ran on the global route alone.
