.. ==================================================================
.. 26_reset_sweeps.rst
.. Ring and core reset swept across both ring_clk edges
.. ==================================================================

==================================
26 Reset sweeps against both edges
==================================

1. Run
======

Release 3.0 clocks the ring side on both edges of ``ring_clk``, and its
ring reset reaches the node's synchronous clears through a falling-edge
copy (specification, section 10.4). The testbench of release 3.0 tested
ring resets at a few offsets only. The ``ring_reset`` and ``core_reset``
runs now sweep each reset across the ``ring_clk`` period in mid-traffic,
and the random runs with seeds 2 and 3 run ``ring_clk`` with a 4 ns high
phase and a 4 ns low phase, the least that the interface allows, and end
with a compact form of both sweeps. The RTL is that of release 3.0. The
figures below come from ``signoff run --only lock,design,bench`` on commit
ebcf166 and from the runs' own summary lines.

2. Sweeps
=========

The fall offsets count from rising edge k of ``ring_clk``: 0.1 and 0.3 ns
after it, H/2, H - 0.3 and H - 0.1 ns, H + 0.1 and H + 0.3 ns after the
falling edge at H, 5 + H/2, and 9.7 and 9.9 ns (H is the high phase). The
widths are 45, 17.2, 9.0, 2.5, 0.8 and 0.4 ns. The trials of each sweep
are listed below.

=====================  ==============================================  ======  =======
sweep                  command for this node                           full    compact
=====================  ==============================================  ======  =======
ring reset             CONTROL write flipping bypass, one to three     75      14
                       flits before the fall
ring reset             read of STATUS, one to three flits before       30      5
ring reset             clearing snapshot, one to three flits before    18      3
ring reset             CONTROL write or clearing snapshot in the       40      4
                       first flit after the fall, node free
core reset             write, read or clearing snapshot, one to five   27      6
                       flits before the fall
=====================  ==============================================  ======  =======

The full sweeps run at 5 ns phases, and each compact sweep runs once at
each least phase. Each ring trial checks that ``ring_out_valid`` falls at
once and stays low until the first flit after the release leaves, that the
abandoned command gets no answer, that it is carried out in full or not at
all as interface section 8.1 allows, that the scoreboard and the counters
still hold, and that the first flit after the release is taken and
answered (an unmapped read that must get error 3, or error 1 where section
7.3 allows it) and the next one, a read, is served. Each core trial checks
the answers of interface sections 7.2 and 8.1, CONTROL and COUNTERS at 0
after the reset, the first command not refused at the fourth rising edge
after release, passing flits forwarded throughout and ``payload_ready``
low at once.

3. Finding
==========

The first sweep failed on the RTL of release 3.0 in the ``ring_reset``
run and in both random runs at the least phases::

    BENCH FAIL answer kind 3 hop 0 address 0000 data 00000001 at ring edge 1192 matches no command,
    in trial: ring reset, write at ring edge k-0, reset falling at k + 5.1 ns for 0.8 ns

A traced run gave the cause. ``ring_rst_n`` fell 0.1 ns after the falling
edge of ``ring_clk`` and rose 0.8 ns later. The reset copy had sampled 1
at that falling edge, so at edge k + 1 the node took the CONTROL write of
the flit of edge k and raised ``request``, and it cleared only at edge
k + 2. The core side's view of the ring reset (``ring_running``) was low
for two core edges and high again before the request reached its
synchronizer, so the core side re-armed, took the write 8.0 ns after the
fall and raised ``acknowledge``. Acknowledge fell only after the request
had fallen, and the node's synchronized copy of it made the node busy for
the read in the first flit after the release, which got error 1 in its
own slot. The read in the next flit was served.

Interface sections 7.3 and 8.1 said that the core side takes a command
only before it sees the ring reset and that the first flit after the
release is served. Neither held, while every outcome that the host sees
otherwise (no answer for the abandoned command, carried out in full or not
at all, traffic unbroken, the first flit taken and answered) did. The RTL
is frozen in this release, so the interface was corrected (commit c71c751)
before the checks were set to it: after a pulse that falls and rises
within one low phase of ``ring_clk`` the core side can take the command of
the flit before the fall once it has seen the reset end, and the first
flit after the release can then get error 1. The case is design review
V1, and the fix for the next stepping is in specification section 10.4.

4. Outcomes
===========

With the corrected checks every run passes. The outcomes of the full ring
sweep are listed below. "Either" counts the trials in which the interface
allows both outcomes.

=======================  ==========  ==============  ======  ===================  ==========
command                  carried     not carried     either  after the reset end  first flit
                         out         out                                          busy
=======================  ==========  ==============  ======  ===================  ==========
write, flit k            4           56              30      4                    4
write, flit k - 1        9           1               2       0                    0
write, flit k - 2        5           0               0       0                    0
read, flits k to k - 2   n/a         n/a             n/a     n/a                  2
snapshot, flit k         2           10              8       2                    2
snapshot, flit k - 1     3           2               2       0                    0
snapshot, flit k - 2     1           0               0       0                    0
after the fall, free     0           40              0       0                    0
=======================  ==========  ==============  ======  ===================  ==========

Every abandoned read got no answer (30 of 30). Every busy first flit
followed a pulse of 0.4 or 0.8 ns that fell 0.1 or 0.3 ns after the
falling edge, and in every such write or snapshot trial the abandoned
command was carried out. The compact sweeps of the random runs gave the
same pattern at both least phases: 3 abandoned commands carried out after
the reset end and 3 busy first flits in each. In the core sweep every
command in the flit of edge k or one flit earlier got error 2, reads two
or more flits earlier got their response or error 2, and writes and
snapshots two or more flits earlier got no answer. The eight abandoned
snapshots of the ``snapshot_bypass`` run (9 ns pulses) were not carried
out at 3.1 and 8.8 ns after their take edge and carried out from 10.4 ns
on.

5. Checks seen to fail
======================

Each new or changed check failed on a copy of the RTL with a deliberate
fault, built outside the repository, as listed below. Where an earlier
check stopped the run first, that check alone was relaxed in a copy of
the testbench.

==============================================  ==============================================
check                                           bad input
==============================================  ==============================================
``ring_out_valid`` low from the fall until the  node clears from the live reset, input valid
first flit after the release                    never cleared
not carried out when the core side surely saw   ``ring_running`` tied high, and the default
the reset first                                 draw's mutant 13 (its synchronizer stuck at 1)
carried out when the core side surely took it   ``request`` raised one ring edge late
CONTROL reads 0 after a core reset              ``bypass`` kept through the core reset
COUNTERS read 0 after a core reset              snapshot copies kept through the core reset
forwarding while the ring side sees a core      forwarding gated by the core reset
reset
first flit busy only after a pulse within one   ``request`` cleared from a copy one edge older
low phase
second flit after the release served            node busy one ring cycle longer after
                                                acknowledge falls
flit k not carried out after a fall in the      ``request`` cleared from a copy one edge older,
high phase                                      first-flit check relaxed
command after the fall never carried out        clears that do not override a take in the same
(CONTROL, COUNTERS, live counters)              edge, busy checks relaxed
no answer for an abandoned command              ``pending`` kept through the ring reset,
                                                output-quiet check relaxed
phase argument keeps both phases at 4 ns or     ``+ring_high_ns=3.5``
more
==============================================  ==============================================

A refusal that a command's rules do not allow in its own slot now fails
with the command and the code, where it fell through before to the
matcher of late answers. Setting the run state ahead of the bypass sweep
let context 1's miss be served before context 0's in one trial, which the
interface allows (misses of several contexts are served in turn), so the
sweep's spacing check now follows the order of the two records.

6. Run time
===========

The runs' simulated time rose from 994 us to 1,203 us. The sign-off
command's ``rtl_simulation_s`` for the twelve runs was 19.7 s before and
25.4 s after on a quiet machine, against the limit of 40 s.

======================================  ==============  ==============
run                                     simulated, us   simulated, us
                                        release 3.0     release 3.1
======================================  ==============  ==============
``core_reset``                          48              130
``ring_reset``                          14              74
``random`` seed 2 (4 ns high phase)     71              107
``random`` seed 3 (4 ns low phase)      56              68
``flush``                               67              83
``reload``                              163             165
other six runs                          575             576
======================================  ==============  ==============

7. Not checked
==============

The sweeps rest on the specification's cycle model where they decide
that a command was surely taken or surely not taken. An abandoned read
shows only that it gets no answer. Only the write in the flit of edge k
runs every offset with every width; the other groups turn the widths over
the offsets. The gate-level runs of the sweeps come from the release run
(run 28).
