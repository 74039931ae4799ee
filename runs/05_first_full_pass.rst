.. ==================================================================
.. 05_first_full_pass.rst
.. First pass to GDS and the first full sign-off run
.. ==================================================================

=====================
05 First full pass
=====================

1. Run
======

The flow of commit 8ac3014 took the RTL of commit a82d63d from synthesis
to GDS with 8 threads: floorplan, placement with scan chains, clock trunk
and leaf clusters, hold and setup repair, routing, fill and the GDS merge.
The whole layout took about three minutes. ``signoff run
signoff/dfa_engine.toml`` then ran every check in both modes, in 11
minutes.

The first routing attempt stopped before detailed routing. The stacks
flush with the core's south edge started half an M4 pitch off the track
grid, so 1,832 macro pins had no access point (DRT-0073). Once they started
on the pitch, six spacing faults and one short stayed on M4 where two
stacked memories abut and wires reach the pins at their facing ends.
Stacked memories now stand 0.96 um apart, and detailed routing ended with
no violation.

2. Verdict
==========

The run gave SIGNOFF FAIL with 23 checks passed, five failed (crossings,
slack, clocks, electrical, record) and mutants open. The report's lines for
each failing check were::

    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 708 crossings with no [[crossing]] entry
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 48 pins over; worst u_subset.u_reach_row_gate.u_cell_copy15/SE
             0.4202 ns (at most 0.32)
    FAIL  slack        37 of 42 items passed
        fail hold/func/SS: -0.007357 ns, scan_in[2] to
             u_insert.bucket_valid_q[102][2]$_SDFFE_PP0P_/SI; 2 of 23342 endpoints miss
        fail hold/shift/SS: -0.15624 ns, u_subset.current_class[0]$_DFF_P_/QN to
             u_ring.u_node.in_hop[0]$_DFF_P_/SI; 64 of 23472 endpoints miss
        fail hold/shift/FF: -0.10995 ns, 62 of 23472 endpoints miss
    FAIL  clocks       11 of 13 items passed
        fail slew/func/TT: 75.802 ps (at most 60), u_insert.set_q[182]$_DFF_P_/CLK;
             8 of 10290 pins over
    ERROR record       runs/signoff.csv has no row for dfa_engine
    OPEN  mutants      23 of 30 caught (at least 26 needed)

Every other check passed: bench, coverage (100% of lines, 99.1% of
branches), gate-level simulation, equivalence with the RTL, structure,
placement, memories, grid, routing, LVS, DRC (no marker beyond the 15
rules that stock blocks break), power, IR drop, corners, parasitics,
constraints, exceptions and goals.

3. Figures
==========

The main figures of the run are listed below.

==============================  ==========================================
figure                          value
==============================  ==========================================
setup slack, func at SS         +111.2 ps
hold slack, func at SS          -7.4 ps (two scan inputs)
hold slack, shift at SS         -156.2 ps (64 scan paths)
placed cells                    42,434 (no fill)
cell area                       7,388.8 um2, utilization 56.4%
wire length                     431,257 um, 0 router violations
core clock insertion, skew      316.3 ps, 66.4 ps at SS (own check)
power                           50.2 mW, of which 42.2 mW in memories
static IR drop                  0.81% (5.7 mV), supplies at the M9 pins
==============================  ==========================================

4. Diagnosis
============

Crossings. The configuration listed no crossing. The reset synchronizers,
the request and acknowledge synchronizers of the ring command exchange and
the held command and answer words are the whole set, and each scheme is
now listed with its reason.

Slew at the clock gates' test enables. The scan enable tree reaches up to
63 clock gate test pins across 109 x 88 um from one buffer. The repairs
see Liberty's 320 ps limit only with estimated wires, where these nets
pass. The flow now sets a 250 ps limit for its repairs.

Hold in shift. In shift the ring domain is clocked from core_clk through
the test clock mux, which takes its clock from one of the trunk's taps, so
the ring tree adds its own delay and the ring flops are clocked about
150 ps after the core flops that feed their scan inputs. The flow timed
only ``func``, in which these paths run between asynchronous clocks and
get no hold check. Both modes are now timed together at both corners in
the clock tree stage and in a new repair stage on the routed database.

Hold in func. Two scan inputs missed by 7 ps after routing. The repair
stage on the routed database, with extracted wires, now closes what the
estimates left.

Clock slew. Copies of one clock gate, split in shares by location, took
registers up to 160 um apart, so a leaf net ran across the block. Copies
now take at most 16 registers each, grouped by nearest centre.

5. Next run
===========

The next run keeps the RTL and changes the flow as above, then runs the
timing checks with ``--only`` before the next whole sign-off.
