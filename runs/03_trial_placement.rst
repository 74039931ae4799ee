.. ==================================================================
.. 03_trial_placement.rst
.. Trial placement of the whole engine at 850 MHz
.. ==================================================================

=======================
03 Trial placement
=======================

1. Run
======

Synthesis, floorplan and placement of the RTL of commit a82d63d with the
flow of commit b92708c, 4 threads for layout. Synthesis took 23 s and the
layout about 40 s.

2. Figures
==========

The placed figures at SS with 5% OCV and ideal clocks are listed below.

==============================  ==========================================
figure                          value
==============================  ==========================================
core                            290.52 x 145.26 um, 2:1, from 52%
utilization after placement     53%
placed instances                38,221, of which 5,436 taps
scan flops                      10,278 SDFH in eight chains
core_clk WNS, TNS               +31.6 ps, 0
ring_clk WNS                    +4,368 ps
global-route overflow           44 gcell edges, one track each
wire length                     502,518 um
cells off the approved list     0
SLVT share                      0.0%
==============================  ==========================================

3. Reading
==========

Placed timing is within the 5% of the period that the trial asks for, with
the clocks still ideal. The overflow lies on M6 above the store channel and
is small enough for global routing to clear with the clock tree in place.
The checks added to placement were seen to fail: ``check_setup`` returned
false on the design read with only a clock, and the supply check failed on
cells that were not yet legal, before it was moved after legalization.

The placed layout of this run is drawn in
``doc/images/dfa_engine_placed.png`` (``make place_picture``).

4. Not checked
==============

Hold, the FF corner, the shift mode and the clock tree are not part of this
run. The figures rest on the memories' typical-only views and are estimates.
