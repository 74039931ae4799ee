.. ==================================================================
.. 01_first_synthesis.rst
.. First synthesis of the whole engine and the cell count
.. ==================================================================

=====================
01 First synthesis
=====================

1. Run
======

Synthesis of commit ae4b010 with ``NFA_STATES`` = 256, the restricted SS
libraries, LVT and RVT cells and the functional constraints, 8 threads.

2. Figures
==========

The cell count and the first timing figures are listed below.

============================  ============================================
figure                        value
============================  ============================================
instances                     28,585 (10 memories, 28,575 standard cells)
flops                         10,284
clock gates                   595
standard-cell area            about 4,980 um2 (memories 15,843 um2)
threshold mix                 520 LVT, 28,055 RVT, 0 SLVT
cells off the approved list   0
worst slack, ideal clocks     -272 ps, TNS -26,160 ps, before any repair
============================  ============================================

3. Size against the plan
========================

The plan estimates 48,000 placed instances. The synthesized engine has
28,585, and its trial placement (run 03) has 38,221 with taps, port
buffers and repair. ``NFA_STATES`` is the parameter that moves size most,
and its accepted range is 192 to 256. It is left at 256, the largest value
and so the nearest to the estimate. The design stays below the estimate
with the function whole, and the clock tree and hold padding are still to
come.

4. Worst paths
==============

The worst path ran from ``payload_valid`` into the 32-bit stall counter
(-272 to -122 ps). The input reached an adder before any register, against
the rule that every input meets its first register through no more than a
load enable. The stall event is now registered first and counted one cycle
late. The next group, about -86 ps, was the occupancy logic of the context
buffers, which placement repair absorbed in run 03.
