.. ==================================================================
.. 11_eco_patch.rst
.. Synthesized patch of the clearing snapshot and ECO targets
.. ==================================================================

=====================
11 ECO patch, targets
=====================

1. Run
======

The RTL patch of the clearing snapshot (``eco/snapshot_clear_rtl.patch``,
commit 650c5d1) was applied to a copy of ``rtl/`` and synthesized by the
frozen design's script, libraries and constraints (``make eco_synth``).
``flow/eco_cones.py`` then compared the netlist with that of release 1.1
(``make eco_patch``). The RTL patch changed once before this run: review
finding E2 added the reset term of the snapshot copies, which took the
patch from 198 to 390 changed register inputs.

2. Synthesis
============

The two netlists are compared below. Synthesis maps the whole design
again, so the cells differ well beyond the counters, and the registers
keep their names.

==================  =========  ========  ==============
netlist             cells      area um2  registers
==================  =========  ========  ==============
release 1.1         28,877     20,817.7  10,290
patched RTL         28,872     20,824.9  10,290
==================  =========  ========  ==============

3. Changed registers
====================

A first version of the comparison used random words alone. The clear
needs 15 leaf bits at one value, so 4,096 words found no changed register
(review finding E1). Every register input that the words leave equal now
goes to z3. The report lines were::

    random words        4096
    pins by the solver  13450 (0 unknown)
    registers           10895
    changed registers   390
    changed pins        390
    cone cells (new)    833
    cone cells (old)    776
    dead cells (old)    742
    cone nets (new)     836
    leaf signals        227

The 390 inputs are the D pins of the 192 counter bits and of the 192
snapshot bits, and the ENA pins of the six counter clock gates, which the
clock tree stage had split into four copies each. No other register input
changed, and the 10,895 registers include the memories and clock gates.
The new cones hold 833 cells, 696 of the RVT flavour and 137 LVT. In the
old netlist 742 of the 776 cone cells read nothing else and are dead once
the changed inputs move.

4. Targets
==========

The targets below were derived from these figures and entered in
``signoff/dfa_engine_eco.toml`` before the ECO stage took its final form
(run 12). Trial runs of the stage's first versions had run before, and
are listed in run 12.

================  =====  =====================================================
figure            max    derivation
================  =====  =====================================================
cells_added       1,400  833 cone cells x 1.2, the growth of the frozen design
                         from synthesis to the routed database (28,877 to
                         34,542 logic cells), plus one hold buffer for each
                         of the 390 changed inputs
cells_removed     900    742 dead cells x 1.2 for the repair and hold buffers
                         that the database added to them
cells_resized     0      signed-off cells keep their sizes
cells_moved       0      signed-off cells keep their places
nets_rerouted     3,500  836 cone nets, 227 leaf nets and 390 register input
                         nets, x 1.2 for repair, doubled for neighbours that
                         the router takes up around the new cells
================  =====  =====================================================
