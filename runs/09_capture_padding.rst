.. ==================================================================
.. 09_capture_padding.rst
.. Capture mode, SRAM clock lead, lockup latches, pad cell
.. ==================================================================

============================
09 Capture mode and padding
============================

1. Run
======

Release 1.0 was signed off in func and shift, with 7,505 hold buffers in
42,910 instances. This run added the capture mode and took the padding
down at its causes. It is a series of layouts from the frozen RTL, each
from the clock tree stage on, judged with the clock check, the padding
report (``make hold_padding``) and ``signoff run --only`` on the slack,
clock, electrical, structure, equivalence, crossing and gate simulation
checks. The layouts are named A to F below.

2. Capture on release 1.0
=========================

``constraints/capture.sdc`` holds ``scan_mode`` at 1 and ``scan_en`` at 0,
with ``core_clk`` at 10 ns. The release 1.0 layout met it as it stood.
Capture timing equals shift timing there, because shift already timed the
D paths between the two domains on ``core_clk`` and the scan paths::

    PASS  crossings    8 of 8 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       18 of 18 items passed
    PASS  sdc          30 of 30 items passed
    setup_slack_capture_SS_ns 0.940588   hold_slack_capture_FF_ns 0.00299

3. Causes
=========

- **SRAM inputs.** Before repair, 617 SRAM inputs missed hold at FF, all of
  them write data (``wd_in``) driven straight from row staging registers
  or write-data registers, up to 53.4 ps short at the reach row. The SRAM
  clock pins were sinks of the register clusters and came within 20 ps of
  their launching registers. No address pin missed. The two hold buffers
  on the worst setup path of release 1.0 (into ``addr_in[4]`` of cache
  bank 0, whose own hold slack was +19.2 ps) were placed by the repair
  upstream of logic shared with a write path.
- **Scan paths.** 255 scan links missed hold in shift, each into a flop
  clocked later than its neighbour, where a chain passes between leaf
  clusters.
- **Pad cell.** BUFx4 RVT (16.1 ps a stage at FF) was the slowest approved
  buffer the approved-list script read. The kit's SRAM threshold flavour
  was missing from it, though the approval rule removes none of its
  integer-drive buffers.
- **Ring domain.** The ring registers and ports keep their 300 ps hold
  uncertainty, and their padding shrinks only with the pad cell.

4. Fixes and attempts
=====================

A probe first hung each SRAM clock pin on a buffer of its own fed from its
tap, as the plan had it. The SRAMs came only 3 to 15 ps earlier and the
pins missing hold fell from 735 to 624, so that plan was dropped (design
review C2). The layouts that followed are listed below with the SRAM
clock lead (the aim in ps at SS, estimated, before the latest register
tap), the lockup latch threshold and the results after routing.

======  ============  =========  =======  =====  =======  ===========  ============
layout  SRAM lead     latch at   latches  hold   SRAM     clock skew   verdict
                                          bufs.  class    SS / FF
======  ============  =========  =======  =====  =======  ===========  ============
A       60, whole     none       0        5,205  982      88.9 / -     skew over 80
        step
B       50, half      5 ps       303      5,564  1,784    64.8 / -     crossings
        step
C       60, half      10 ps      428      4,973  1,266    80.9 / -     skew over 80
        step
D       60, fine      10 ps      415      5,002  1,294    70.9 / 59.4  passes
        steps
E       65, fine      20 ps      2,614    4,743  -        73.3 / 60.0  too many
        steps                                                          latches
======  ============  =========  =======  =====  =======  ===========  ============

The hold buffer counts are those of the clock tree stage plus the repair
on the routed database. The SRAM class counts the clock tree stage only.

- **SRAM clock drivers.** Each SRAM clock pin gets a BUFx8 LVT driver at
  the pin, fed from the nearest rib ahead of the taps and their delay
  chains. The tap balance then delays each driver towards its aim. With
  the taps' BUFx4 steps of about 25 ps, an SRAM came anywhere within a
  step below the aim (A), and with half a step either side (B, C). Layout
  A's earliest SRAM made the skew 88.9 ps. From D on, the SRAM drivers
  take BUFx2 LVT steps (12.1 ps a step measured in D, 5.4 ps in E), so
  their arrival stays within a few ps of the aim. One
  cache bank, fed from the hit region's rib, is reached after its aim and
  sets the upper end of the SRAM arrivals.
- **Lockup latches.** After the chains are reordered and the constraints
  are read with the built tree, every scan link between core flops whose
  hold slack at FF in shift or capture is below a threshold takes a
  DLLx1 RVT latch, open while the launching flop's clock is low and
  clocked from that flop's own clock net. A threshold of 10 ps gave 415
  latches and left 64 scan buffers at the clock tree stage. At 20 ps,
  2,614 links took a latch, which costs far more than the padding it
  saves. Layout B put a latch behind the first stage of a synchronizer,
  and ``crossings`` failed::

      fail synchroniser/u_ring.u_node.request: ... stage 1 of 2
          (u_ring.u_control.u_request_sync.stage) must feed one flip-flop
          of its own clock and nothing else, and feeds scan_lockup_20, ...

  Links out of a first stage keep their padding since. Links that touch
  the ring domain keep it too, because a latch clocked by ``ring_clk``
  would take its 300 ps of hold uncertainty in func. Reordering so that
  each chain keeps its segments inside one leaf cluster was not tried:
  the latch fixes a link whatever the clusters' arrivals, at 0.219 um2.
- **Pad cell.** The approved-list script reads the SRAM threshold flavour
  under the same rule (519 approved cells). ``scripts/buffer_delay.tcl``
  measured every approved buffer but SLVT at FF, driving a copy of
  itself, and BUFx4 SRAM threshold comes first both per instance and per
  area (specification, section 10.3). The flow keeps the flavour out of
  placement, setup repair and the clock tree, and hold repair pads with it
  alone.
- **Per-pin padding.** Padding each SRAM input that missed hold at its pin
  before repair (332 buffers on layout A's clock tree database) left the
  repair to add 4,531 more, 4,863 in all, against 4,766 without it. It was
  dropped.
- **Long nets.** On layout A sign-off read 472 ps of slew, against a limit
  of 320, at the loads of a 180 um net from an INVx1, which the flow timed
  at 120 ps. Repair now buffers every net over 100 um.

5. Figures
==========

Layout D by class, buffers of the clock tree stage plus the repair on the
routed database, against run 07, is given below.

======================================  ==============  ==============
class                                   run 07          layout D
======================================  ==============  ==============
ring-domain registers, func             1,728 + 42      1,484 + 91
ring ports                              1,833 + 99      1,511 + 118
SRAM inputs                             2,582 + 10      1,292 + 2
scan paths in shift                     746 + 132       64 + 138
core to ring and ring to core, shift    20 + 4          16 + 2
core ports                              222 + 42        218 + 15
core registers, func                    36 + 9          51 + 0
total                                   7,167 + 338     4,636 + 366
======================================  ==============  ==============

The padding that the routed database adds is mostly scan and ring paths
that extraction finds a few ps shorter than the estimate.

The ten worst core_clk setup paths in func at SS are listed below with
the hold buffers on each, before (release 1.0) and after (the clean build
of this run, which is release 1.1). They were timed by the layout tool
on each routed database with its extracted SPEF, whose slacks differ a
little from sign-off's. Before, the two worst paths carried two buffers
each and the third one. After, none of the ten carries a hold buffer.

===  ==================================================  =====  =====
     release 1.0, path                                   slack  hold
===  ==================================================  =====  =====
1    ``u_lookup.l1_byte[2]`` to cache bank 0 addr_in[4]  85.4   2
2    ``u_lookup.l1_byte[2]`` to cache bank 1 addr_in[4]  96.4   2
3    ``u_insert.bucket_q[1]`` to store 1 ce_in           103.8  1
4    ``u_insert.bucket_q[1]`` to store 0 addr_in[4]      106.7  0
5    ``u_insert.bucket_q[1]`` to store 0 addr_in[3]      109.0  0
6    ``u_insert.bucket_q[1]`` to store 0 addr_in[0]      111.7  0
7    ``u_insert.bucket_q[1]`` to store 0 addr_in[6]      113.8  0
8    ``u_insert.bucket_q[1]`` to store 1 addr_in[4]      115.2  0
9    ``u_insert.bucket_q[1]`` to store 0 addr_in[5]      116.0  0
10   ``u_insert.bucket_q[1]`` to store 1 addr_in[3]      117.6  0
===  ==================================================  =====  =====

===  ==================================================  =====  =====
     release 1.1, path                                   slack  hold
===  ==================================================  =====  =====
1    ``u_insert.bucket_q[4]`` to store 1 addr_in[0]      88.4   0
2    ``u_insert.bucket_q[4]`` to store 0 addr_in[0]      89.7   0
3    ``u_insert.bucket_q[1]`` to store 1 addr_in[7]      92.7   0
4    ``u_insert.bucket_q[1]`` to store 0 addr_in[7]      94.2   0
5    ``u_insert.bucket_q[1]`` to store 1 addr_in[4]      98.4   0
6    ``u_insert.bucket_q[1]`` to store 1 addr_in[2]      99.6   0
7    ``u_insert.bucket_q[1]`` to store 0 addr_in[4]      99.8   0
8    ``u_insert.bucket_q[1]`` to store 0 addr_in[2]      100.1  0
9    ``u_insert.bucket_q[1]`` to store 1 addr_in[1]      100.8  0
10   ``u_insert.bucket_q[1]`` to store 1 addr_in[6]      101.9  0
===  ==================================================  =====  =====

Leakage at the typical corner went from 1.320 to 1.312 mW and the cell
area from 7,651.8 to 7,496.9 um2 (runs 08 and 10).

6. Not done
===========

The release takes a lead of 65 ps, from layout E's skew of 73.3 ps, with
the 10 ps latch threshold of D. With the SRAM steps of 5.4 ps it
measured, the drivers stop where they stopped in D, and the release
layout gave layout D's figures (run 10).

The staging registers were not clocked later (design review C3). The
reach row's inputs still take about two buffers each, because the SRAM
lead is bound by the skew over every sink. At-speed capture was not
constrained. Layout E's padding by class was not taken.
