.. ==================================================================
.. 12_eco.rst
.. Snapshot clear ECO on the routed database of release 1.1
.. ==================================================================

==========================
12 Snapshot clear ECO
==========================

1. Run
======

The ECO stage (``make eco_layout``, ``flow/functional_eco.tcl``) applied
the patch of run 11 to the routed database of release 1.1, rebuilt from
the scripts of commit 4ad9019, in which the timing repair was renamed.
Its routed DEF and GDS are byte for byte those of run 10. Each trial of
the ECO stage took about two minutes with 8 threads. The
sign-off command then ran on the ECO database, first with
``--only frozen,slack,electrical`` after each trial and at last in full
with ``--record`` (11.3 minutes), followed by the own checks of the ECO
database. The final stage is that of commit 5c5c807.

2. Trials
=========

The trials that decided the stage are listed below.

=====  ==================================  ========================================
trial  stage as run                        result
=====  ==================================  ========================================
A      patch of 198 inputs (before E2),    hold repair on placement parasitics
       signed-off cells dont_touch         padded 206 endpoints outside the patch;
                                           17 signed-off cells moved one site;
                                           setup +11.4 ps, hold +1.3 ps
B      390 inputs; nets that reach no      0 cells moved, frozen failed only on the
       new cell dont_touch; signed-off     773 removed cells (not yet listed);
       cells put back before each          hold -4.1 ps at FF in func, shift and
       legalization                        capture
C      clock nets held while routing,      clock wires 17,624.0 to 17,623.9 um,
       ``-remap`` on new cones, rounds     frozen, slack and electrical pass,
       while a miss remains                setup +18.9 ps, hold +2.5 ps
=====  ==================================  ========================================

In trial A the first setup repair moved signed-off neighbours to make room
for larger cells, although they were dont_touch and ``-skip_cell_moves``
was given. The stage now puts every signed-off cell back to its place
before each legalization, which then moves the new cells instead, and it
stops if a signed-off cell has moved at the end.

Trial B failed hold on one path, from ``payload_valid`` to
``payload_valid_seen``, which reads its data unchanged (arrival 222.0 ps)
but took its capture clock 9.3 ps later. The incremental global route had
taken up and routed again the wires of 23 clock nets around the new cells,
among them the trunk rib ``clock_trunk_rib_3_net`` (162.2 to 173.6 um) and
its tap ``clock_trunk_tap_3_0_net`` (48.2 to 48.9 um), whose load went
from 27.1 to 29.4 fF. Lowering the global route's layer adjustment to 0
for the ECO cut the rib's growth to 1.2 um but did not stop it. The
clock nets are now marked special while the routers run, so no router
takes them up. One new pin lay under a held clock wire (a short on M2 at
180.6, 89.3 um), and the router was run a second time with that one clock
net, ``_12343__copy11``, released.

3. Result
=========

The ECO figures of the final sign-off run are listed below against the
targets of run 11.

================  =======  ======  =============================================
figure            result   target  note
================  =======  ======  =============================================
cells_added       941      1,400   830 cone cells, 91 rebuffer, 15 slew, 4 hold,
                                   1 wire length buffer
cells_removed     773      900     685 gates of the old cones, 61 remap, 15 hold,
                                   5 slew, 4 rebuffer and 3 fanout buffers
cells_resized     0        0
cells_moved       0        0
nets_rerouted     2,214    3,500
================  =======  ======  =============================================

Three of the 833 cone cells were merged by repair. Of the new cells, 727
are RVT, 78 LVT, 132 SLVT (for setup, in the counters' carry chains) and 4
SRAM threshold hold buffers.

The main figures of release 1.1 and of the ECO database are compared
below. Slacks are the sign-off command's, with extracted wires and 5% OCV.

======================================  ============  ============
figure                                  release 1.1   ECO
======================================  ============  ============
instances, taps, fill and macros apart  40,920        41,088
cell area, um2                          7,496.9       7,520.7
wire, um                                443,199       458,650
setup, func, SS                         +111.6 ps     +18.9 ps
setup, func, FF                         +395.9 ps     +394.7 ps
setup, shift and capture, SS            +4,624.7 ps   +4,621.3 ps
hold, func, SS                          +39.6 ps      +34.6 ps
hold, func, FF                          +4.1 ps       +2.9 ps
hold, shift, FF                         +4.5 ps       +3.1 ps
hold, capture, FF                       +4.3 ps       +2.5 ps
clock insertion and skew, SS            320.1, 70.9   321.1, 70.8
clock insertion and skew, FF            226.5, 59.4   227.3, 60.2
SLVT share                              0.8%          1.0%
power, typical                          51.4 mW       51.5 mW
======================================  ============  ============

The wires were written again on every signal layer, M2 to M7, as the
router's totals show below in um. M1, M8 and M9 carry no new wire.

=====  =========  =========
layer  release    ECO
=====  =========  =========
M2     52,714     54,843
M3     99,506     102,142
M4     92,002     95,409
M5     70,975     73,980
M6     97,198     100,042
M7     30,803     32,231
=====  =========  =========

The ten worst setup endpoints in func at SS are listed below. Before the
ECO the counters' most significant bits were already the worst core
paths, from the match FIFO's write pointer through the match count. The
new cones carry the counters' increment as a ripple chain, as the patched
RTL synthesized, and the ECO's repair sizes it but keeps its form, so all
ten are now counter bits.

======  ===============================================  ======  ===============================================
before  endpoint                                         after   endpoint
======  ===============================================  ======  ===============================================
+111.6  ``g_counter[4].value[30]``                       +18.9   ``g_counter[0].value[31]``
+115.0  ``g_counter[4].value[31]``                       +20.6   ``g_counter[1].value[31]``
+119.3  ``g_store[1]`` ``addr_in[0]``                    +24.1   ``g_counter[0].value[30]``
+120.4  ``g_store[0]`` ``addr_in[0]``                    +24.1   ``g_counter[3].value[30]``
+123.9  ``g_context[7].u_fifo.level[5]``                 +25.3   ``g_counter[5].value[31]``
+125.3  ``u_node.command_data[1]`` (max delay)           +26.1   ``g_counter[3].value[31]``
+129.0  ``g_store[1]`` ``addr_in[7]``                    +35.4   ``g_counter[5].value[30]``
+130.1  ``g_store[0]`` ``addr_in[7]``                    +39.4   ``g_counter[3].value[29]``
+130.9  ``g_counter[4].value[27]``                       +40.0   ``g_counter[1].value[30]``
+131.0  ``u_node.held`` (max delay)                      +41.3   ``g_counter[0].value[29]``
======  ===============================================  ======  ===============================================

The worst hold path is the one of release 1.1 in every mode at FF, from
``payload_valid`` to ``payload_valid_seen``. It lost 1.2 to 1.8 ps to
small changes of the extracted clock wires beside the new cells, although
their shapes stayed.

4. Checks
=========

The final sign-off run gave ``SIGNOFF PASS dfa_engine-eco: 29 passed``,
with ``equiv`` against the ECO's synthesized netlist and ``rtl`` against
the patched RTL. The lines of the report for the checks that the ECO
bears on were::

    PASS  frozen       7 of 7 items passed, 207 s
    PASS  crossings    8 of 8 items passed, 219 s
    PASS  slack        63 of 63 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 471 s
    PASS  rtl          7 of 7 items passed, 634 s
            note: not a full proof: 19 of 33407 compare points rest on 20000 random cycles (u_lookup.fill_word[51], ...)
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS dfa_engine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check leaves the same 19 compare points of the lookup's fill
word to random cycles on release 1.1's database as well.

The own checks of the ECO database all passed: the scan shift through the
eight chains (1,284 to 1,285 flops, unchanged), the four-state reset of the
patched RTL and of the ECO's synthesized netlist, the approved list (0 off
the list, SLVT 1.0%, 410 of 41,088), the clock check in func, shift and
capture at SS and FF, and the floorplan check.

``make eco_removed_check`` was seen to fail once, on a copy of the
removed-cell list without ``_34851_``::

    eco_removed_check: the ECO removed other cells than signoff/dfa_engine_eco_removed.toml lists

5. Picture
==========

.. image:: ../doc/images/dfa_engine_eco_routed.png
   :width: 600
   :alt: routed ECO database

The picture (``make eco_picture``) shows the routed ECO database. The new
cones lie in the ring control's region, between x = 162 and 185 um and
y = 87 and 96 um for nine in ten of the cone cells, where the old cones
stood. The new cells were legalized up to 32 um from the mean of their
pins, because the region around the counters had few free sites.

6. Not done
===========

The setup margin at SS fell from 111.6 to 18.9 ps, all of it in the new
counter cones. The stage does not restructure the carry chain beyond what
repair's remap gives. Hold at FF is met by 2.5 ps. The gate-delay case of
review finding E2 (a short reset pulse against the clock gate enables) is
argued from the timing report and was not simulated.
