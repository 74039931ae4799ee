.. ==================================================================
.. 40_pins_and_regions.rst
.. Frozen pins, placement regions and the 1 GHz tree
.. ==================================================================

==============================================
40 Frozen pins, placement regions and padding
==============================================

1. Pins
=======

Run 37's 1 GHz layout kept release 4.0's outline and pin sides, but the
pin placer, which runs on each netlist, moved 204 of its 243 pins and
changed their order. From commit 2ad6c35 both grades place their signal
pins from ``flow/pin_places.txt``, which ``scripts/pin_list.py`` wrote
from the routed DEF of release 4.0 (``make handoff`` at commit 76223b8).
The floorplan stage then holds each pin to its side and span, and stops
otherwise. A copy of the list with ``payload_valid`` moved to the west
edge stops it (``make pin_list_test``)::

    floorplan: pin payload_valid lies off its right span 0.000-147.150 um

With the list, the 850 MHz grade's floorplan and placed DEF are byte for
byte those of run 39, so its layout and figures stand. The 1 GHz grade's
pins are now those of release 4.0 (run 41 compares the LEF views).

2. Placement regions
====================

Run 38 traced the 1 GHz congestion over store 0 to miss-path registers
placed west of it. Regions (a group with a box, which global placement
keeps its members inside and every other cell outside) were tried in the
placement stage of run 37's floorplan, at 8 threads. The figures are the
placement stage's own global route and timing.

=========================================  ===========  ===========  =========  ==========
regions                                    congested    of them on   worst      wire (um)
                                           edges        M6           setup
=========================================  ===========  ===========  =========  ==========
none (run 37)                              2,414        2,312        -185.4     537,504
``start_word``, ``bucket_valid_q`` in      99,556       51,435       -710.1     978,593
x 138 to 211 um, full height
``start_word`` (138-164, 30-80) and        9,941        7,778        -15.7      638,905
``bucket_valid_q`` (138-198, 120-146)
``bucket_valid_q`` alone                   1,478        1,281        -49.3      587,294
``start_word`` alone                       2,833        2,745        -45.3      568,242
``remaining_q`` (138-162, 2-32)            1,406        1,351        -48.8      645,284
``remaining_q`` and ``bucket_valid_q``     6,409        5,075        -36.1      724,518
=========================================  ===========  ===========  =========  ==========

A region keeps every other cell out of its box, so the first trial moved
the rest of the logic west and doubled the wire. The smaller boxes moved
their registers but not the logic around them. With ``remaining_q`` east
of store 0, the mux of ``set_read_data`` (``store_bank_q`` selecting
between the two stores) and the walk's next-state logic stayed west, by
the follow memories that they read, and the nets now crossed twice. The
names in the hottest gcells were those nets (``_25754_`` from the mux at
x 100 um to ``remaining_q[1][25]`` at x 138 um, 36 gcells). Crowding also
formed along the west edge of each box. No register region lifts the
cause, which is the walk's read of both stores from the west side of
store 0. The best one (``bucket_valid_q`` alone) was taken through the
whole flow with the frozen pins, and its global route in the routing
stage had 2,404 congested edges, against 312 without it. In the 850 MHz
grade the same region raised them from 49 to 1,238. No region was kept.

3. The 1 GHz tree with the frozen pins
======================================

With release 4.0's pins and no other change the 1 GHz tree stage padded
3,102 hold buffers and stopped, over the budget of 3,100. Its global
route, with the budget lifted for the trial, had 312 congested edges
(1,055 in run 37). The hold classes at the tree stage, with its hold
buffers taken out (``make hold_padding``), show where the buffers went.

==================  ===========  ===========  ==========
class               run 37       this layout  of which
                    buffers      buffers      endpoints
==================  ===========  ===========  ==========
ring ports          1,613        1,577        110
SRAM inputs         369          902          1,090
core registers      127          169          357
core ports          224          222          80
ring registers      100          98           9
scan paths          81           134          134
total               2,514        3,102
==================  ===========  ===========  ==========

The SRAM inputs grew by 533 buffers. Their writers (``reach_word`` into
the reach row, ``slot_q`` into the bucket) sit on early leaves. A worst
path at FF, from the tree stage's database::

    u_subset.g_stage[3].reach_word[26]  clock arrives 181.6 ps (tap_2_3, clock gate copy)
    u_subset.u_reach.u_macro/wd_in[122] clock arrives 191.6 ps (clock_sram_0)
    library hold time 50.0 ps, slack -11.3 ps

The SRAM clocks aim 62 to 66 ps ahead of the latest register, within the
75 ps skew aim. A writer on a leaf near the early end of that window is
then clocked no later than its SRAM, and the SRAM's 50 ps hold time asks
for more than the writer's clock to output and wire. Three tree settings
were tried against it on the same floorplan; each moved the padding and
none kept it under 3,100.

===========================================  =========  ==========  ==========
tree setting                                 congested  padding     result
                                             edges
===========================================  =========  ==========  ==========
delay buffer ``BUFx2`` (step 12 ps)          199        3,105       repair stage stops
leaf skew 15 ps                              n/a        cap         tree stage stops
leaf skew 15 ps and ``BUFx2``                91         3,135       repair stage stops
===========================================  =========  ==========  ==========

The finer delay buffer also took the 850 MHz grade from +127.5 to
+17.4 ps of setup at its repair stage, so it was not kept. The layout
settings now give each grade its own budget by the rule of specification
section 10.3, a reference layout's padding and a margin of 250 buffers:
3,100 for 850 MHz as before, and 3,565 for 1 GHz from this layout's
3,315. The guard itself is unchanged and was seen to stop the three
trials above. A fix that aims each SRAM clock at its own writers is the
next step, and is not made in this run.

4. Result
=========

The 1 GHz grade was laid out again with the frozen pins and its own
budget (commit 0a488a1) in 2.6 minutes at 8 threads. Its global route had
312 congested edges, 59 of them on the trunk rib that crosses store 0 and
most of the rest on store write data that the table-word buffers west of
store 0 send to both stores. It was routed in detail from there with 0
violations, so the rule that detailed routing starts from a global route
without overflow was still not met. Sign-off passed on it with +2.6 ps of
setup at SS (against +58.9 ps in run 37), but the project's clock check
failed at SS with 89.3 ps of skew. Run 41 finds the cause and lays the
grade out again.
