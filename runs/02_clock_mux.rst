.. ==================================================================
.. 02_clock_mux.rst
.. Trial placement with the synthesized test clock mux
.. ==================================================================

=================================
02 Placement with the clock mux
=================================

1. Run
======

Floorplan and placement of the netlist of commit ae4b010, 4 threads.

2. Result
=========

About 110 paths from ring-domain flops to ``ring_out_*`` missed by about
3.96 ns, for a WNS of -4005 ps and a TNS of -431,297 ps. The core clock's
own paths met with +86 ps and the ring clock's with +4519 ps.

3. Cause
========

Synthesis had built the wrapper's multiplexer as one AND-OR cell with a
redundant ``core_clk | ring_clk`` term. With ``scan_mode`` held at 0 by
case analysis, the timer still passed ``core_clk`` through that term, so
the ring flops were clocked by both clocks. The 1,176 ps bound between the
two clocks, less the 5 ns output delay, gave a required time of -3,824 ps.
The clock tree would also have seen ``core_clk`` in the ring domain.

4. Fix
======

The wrapper now instantiates an inverter and an AND-OR cell of the kit by
name, so that the netlist has no term that passes the test clock while the
select is low. Run 03 shows the ring clock's paths with +4368 ps and no
path timed against the wrong clock.

The same placement put the bucket signature register in the follow channel
while its compare sat beside the bucket, about 420 ps of wire each way.
That family was +94 ps here and +156 ps in run 03. It is the first
candidate for a register move if the tree costs more than the margin.
