.. ==================================================================
.. 18_bypass_fix.rst
.. Cache bypass fix through the spares of release 2.0
.. ==================================================================

======================================
18 Cache bypass fix through the spares
======================================

1. Run
======

The patches of ``eco/`` were applied to a copy of the sources (``make
eco_sources``), the patched RTL was synthesized with the script of release
2.0 (``make eco_synth``) and the changed register inputs were searched
(``make eco_patch``). The fix was then run on release 2.0's routed
database (``make spare_fix eco_gds fix_masks``, eight threads, about one
minute for the stage), and the sign-off command ran the fix's
configuration in full (``signoff run signoff/dfa_engine_fix.toml``, 17
minutes). The database was rebuilt first with the shared end sequence of
the repair stage, and its DEF and database were byte for byte those of
release 2.0. The commits were 9dba614 for the rebuild and 4199433 to
af7bc69 for the fix.

2. Changed register inputs
==========================

The search compared the patched netlist with release 2.0's, register by
register. Its report reads::

    random words        4096
    pins by the solver  13473 (0 unknown)
    registers           10896
    added registers     1
    changed registers   1028
    changed pins        1028

The changed pins are the D inputs of the 1,024 cache valid flops, the
write enables of the two cache banks, the D input of answer word bit 1
and the added bypass register. The search stopped at first on the added
register, and now counts a register that only the new netlist has as
changed on every input.

3. Mapping trials
=================

The first mapping, the one of the review, took command data bit 1 and the
buffered reset term into an AOI22 and a NAND2 of cluster x06y02. The
stage routed it with no violation and left setup and hold as they were,
but the ``frozen`` check failed on M6 and V5::

    fail layer/M6: 2 changes: _00070_ (VIA56 gone from 165.756 84.304),
         net3164 (VIA56 gone from 206.796 84.048)

Both nets gained a pin, and the router takes a changed net up whole, so
their M6 wires were routed again on M2 to M5 (design review R1). A trial
that kept the wires of nets that only gain pins gave the same result:
the router replaced the whole net (417.8 um of changed wire against
416.4 um). The final mapping touches no net with wires above M5. The
register loads the answer word's next bit, which equals command data bit
1 under the CONTROL write select, through a NAND2, an OAI21 and a NOR2,
with the inverted reset term ``net6788`` of the same buffer tree.

The check also counts the V1 pads on the cell pins as new M1 shapes
(``fail layer/M1: 25 changes``, each a ``VIA12 new``). The comparison of
the two GDS files shows the M1 mask unchanged, since each pad lies within
its pin, so the configuration holds M6 to M9 and V5 to V8 and leaves M1
to the GDS comparison of section 7.

4. Used spares
==============

The stage's report lists each used spare, its cluster, the nets on its
pins and the Manhattan distance to the farthest pin of those nets.

========================  =======  ========  ==========================================
spare                     cluster  reach um  nets
========================  =======  ========  ==========================================
``dff_0``                 x06y02   53.4      CLK leaf 11, D ``bypass_next``, SE
                                             ``net9108``, SI ``_08672_``, QN
                                             ``bypass_q_n``
``nand2_0``               x06y02   51.6      ``_25601_``, ``bypass_q_n``
``oai21_0``               x06y02   51.3      ``_25601_``, ``_18750_``, ``bypass_keep``
``nor2_0``                x06y02   39.3      ``bypass_next_n``, ``net6788``
``nand2_1``               x06y02   15.4      ``_00137_``, ``_00133_``
``nor3_0``                x06y02   52.9      ``_08160_``, ``bypass_q_n``,
                                             ``control_address_n``
``inv_0``                 x06y02   15.0      ``_18749_``
``nor2_1``                x06y02   13.6      ``answer_bit1_hold_n``, ``bypass_read``
``nand2_0``               x07y03   53.4      ``net6658``, ``bypass_q_n``
``inv_0``                 x07y03   11.1      ``fill_store_n``
========================  =======  ========  ==========================================

The stage moved 40 pins, created 10 nets and routed 26 nets alone, with
394.7 um of wire, while the other 43,934 nets were held.

5. Detours
==========

The detour of each moved input pin is the change of its latest arrival at
SS, and the slack is that of the worst setup path through the pin, both
from the stage's timer with extracted wires before and after.

=========================================  ======  =====  ======  ========  =======
pin                                        before  after  detour  slack     slack
                                           ps      ps     ps      before    after
=========================================  ======  =====  ======  ========  =======
``u_lookup.cache_valid[832]`` SI           345.5   414.0  68.5    983.9     882.8
``_36815_`` B (answer bit 1)               749.4   823.2  73.9    567.4     420.0
``_43955_`` B (valid decoder)              328.9   493.4  164.5   473.7     305.1
``_44073_`` B (valid decoder)              412.9   493.2  80.4    709.5     620.3
``_44167_`` A (valid decoder)              379.6   564.4  184.9   734.9     544.6
``_44644_`` B (valid decoder)              379.7   564.2  184.5   388.9     197.1
``_43970_`` B (valid decoder)              451.9   564.1  112.2   665.4     543.9
``rebuffer765`` A (bank write enables)     452.3   564.0  111.7   710.0     584.6
=========================================  ======  =====  ======  ========  =======

Three detours exceed the budget of 147 ps and the estimate of section
15.3 (118 ps for two 28 um legs and one spare). Their legs are short, but
the gated write is taken after the three inverters of the bank enable
branch and passes a NAND2 and an INVx1 that drives four loads, where the
decoder gates took the write after one inverter before. The least slack
left is 197.1 ps, so no path fails. The paths through the new register
have 197.1 ps of setup slack to the valid flops and at least 71.0 ps of
hold at FF.

6. Timing and clock
===================

The sign-off figures of the fix are listed below against release 2.0
(run 17).

==============================  ===========  ===========
figure                          release 2.0  fix
==============================  ===========  ===========
setup func SS                   +110.5 ps    +110.5 ps
setup func FF                   +414.7 ps    +414.4 ps
hold func SS                    +39.2 ps     +39.2 ps
hold func FF                    +13.2 ps     +13.2 ps
hold shift and capture FF       +8.6 ps      +8.6 ps
clock check SS (latest, skew)   332.5, 78.2  332.5, 78.2
clock check FF (latest, skew)   227.6, 52.8  227.6, 52.8
wire                            475,256 um   475,464 um
cell area                       7,596.4 um2  7,596.4 um2
power                           51.5 mW      51.5 mW
==============================  ===========  ===========

7. Masks
========

The layer-by-layer comparison of the fixed GDS with release 2.0's
(``make fix_masks``, figures of the release run, run 20) gives the
changed layers below. A first comparison during the trials read the GDS of
the stage version that kept the wires of nets gaining pins, whose routes
differ, and is not given. The other 35 layers,
M1, M6 to M9, their vias and every base layer among them, are unchanged.

=====  ========  ========
layer  polygons  area um2
=====  ========  ========
M2     379       2.174
V1     102       0.033
M3     405       1.572
V2     172       0.056
M4     205       2.787
V3     88        0.038
M5     73        2.674
V4     49        0.028
=====  ========  ========

8. Checks and what failed
=========================

The first full run of the fix's configuration gave 27 passed and failed
three checks, each fixed before the release: ``design`` (13 bench runs
against the limit of 12, fixed by the run ``snapshot_bypass``),
``frozen`` (M1 held, see section 3) and ``record`` (no rows for the new
configuration, written with ``--record``). ``equiv``, ``crossings``,
``gatesim``, ``slack`` and ``goals`` (0 cells added, removed, moved or
resized, 26 nets rerouted) passed. The own checks on the fixed database
passed: spares with ten used (``ties: ... 10 spares used``, ``chains: no
spare among the 10279 flops``), the case ``used_tied`` failing as it
must, the approved list, the floorplan check with chain 6 at 1,285 flops,
and the clock check in every mode and corner.
