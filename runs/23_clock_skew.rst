.. ==================================================================
.. 23_clock_skew.rst
.. Core clock skew at SS, cause and trials
.. ==================================================================

==========================================
23 Core clock skew at SS, cause and trials
==========================================

1. Question
===========

Release 2.1 read 78.2 ps of core clock skew at SS against the limit of
80 ps, up from 70.9 ps in release 1.1, and design review S9 had named the
spare keep-outs, which could push trunk taps off their sinks. The target
of release 3.0 is at most 75 ps at SS in func, shift and capture, with
insertion delay at most 350 ps at SS and FF. Every figure below is the
own clock check on the routed database with extracted wires
(``make check_clock CLOCK_STAGE=6_final``), which reads the same values
in the three modes.

2. Cause
========

The trials ran first on the RTL of commit fb1fa3b (release 2.1's netlist
with the bypass in the RTL), whose base layout reads 323.5 ps and 76.2 ps
at SS, latest sink under tap 0_0 in column 0 with three delay buffers,
earliest the clock pin of a cache bank. Release 2.0's netlist, rebuilt
in a scratch clone at commit 0332c48, gave run 20's 332.5 and 78.2 ps.

- The spare keep-outs are not the cause. Every tap lies within 1.4 um of
  the weighted centre of its loads in both netlists, and only tap 6_1 of
  release 2.0 moved, by about 1 um.
- The tree stage prices the spine, which runs on the trunk's wide rule,
  about a fifth over its extraction, and the error grows along the spine
  from the pin (rib 0 -9.1 ps, rib 7 -19.5 ps against extraction). The
  column-0 taps therefore take delay chains against the far ribs'
  estimate and come last once routed.
- The tap balance adds a delay buffer where a tap is a step ahead of the
  aim, and the first buffer of a chain can pass the aim (tap 3_1 at 345.8
  ps against 337.7 ps). The SRAM clocks lead the aim by 65 ps, so every
  ps past the aim adds to the skew.

3. Trials
=========

Two changes of the tree stage followed from the cause: the spine driven
from a BUFx24 at the middle of its loads, and a balance that takes back
the last buffer of a chain that passed the aim. The results are listed
below (insertion and skew at SS, setup at SS from the layout's timer).

===========================================  =============  =============  ========
layout                                       SS             FF             setup
===========================================  =============  =============  ========
2.1 netlist, stock tree stage                323.5 / 76.2   229.0 / 59.0   +85.7
2.1 netlist, both changes                    309.0 / 72.1   209.6 / 53.7   +151.4
2.1 netlist, balance change alone            324.1 / 74.5   n/a            n/a
2.0 netlist, stock tree stage (run 20)       332.5 / 78.2   227.6 / 52.8   +116.1
2.0 netlist, both changes                    316.2 / 71.8   216.8 / 58.4   +28.7
3.0 netlist (run 22), stock tree stage       318.0 / 72.0   225.2 / 55.8   +149.8
3.0 netlist, both changes                    311.2 / 73.1   211.4 / 56.0   +104.6
3.0 netlist, balance change alone            stopped        n/a            n/a
===========================================  =============  =============  ========

On release 2.0's netlist the changes cost 87 ps of setup: the tighter
balance puts more launching registers near the latest tap, so paths into
the follow memories see the SRAMs' full lead. On release 3.0's netlist
both changes read 1.1 ps more skew than the stock tree stage, and the
sign-off command's setup figure fell from +163.6 to +133.3 ps. The
balance change alone moved enough tap chains on that netlist that the
tree stage's hold repair reached its cap on the payload port registers.

4. Outcome
==========

The changes were taken back (commit fa7fc46), and release 3.0 keeps
the tree stage of release 2.1. Its netlist reads 72.0 ps at SS in func,
shift and capture, 3 ps inside the target, with 318.0 ps of insertion,
and 55.8 ps and 225.2 ps at FF. The netlist changed the skew, not the
trunk: the latest sink is now ``u_subset.bank_read_q[1]`` (318.0 ps)
and the earliest a state store clock pin (246.1 ps). The
skew margin therefore rests on this netlist and not on a structural
change, and the estimate error along the spine stays, as listed in the
README. The clock check kept two improvements of the trials: it reports
every mode and corner before its verdict, and its failing cases run in
every mode (8 cases pass).
