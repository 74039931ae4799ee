.. ==================================================================
.. 07_hold_padding.rst
.. Hold padding fixed at its causes, shift clock balanced
.. ==================================================================

==================
07 Hold padding
==================

1. Run
======

Run 06 signed off with 11,849 hold buffers, a quarter of its 47,113
instances, against a plan of 3,500. This run broke the padding down by
class (``make hold_padding``, script ``scripts/hold_padding.tcl``) and
fixed each class at its cause. The flow of commit df66887 took the frozen
RTL to GDS with 8 threads, and ``make signoff`` ran the sign-off command
and the own checks on it. About a dozen intermediate layouts were judged on the
way, each from the clock tree stage on, with the clock check and
``signoff run --only slack,electrical,constrained,exceptions``.

The breakdown times the clock tree stage's database with its hold buffers
taken out, which gives the slack before repair, and counts the buffers of
the repair stage on the routed database apart. A buffer that pads several
endpoints counts with the class of the worst one. Run 06 was classed with
its own constraints.

2. Causes and fixes
===================

- **Ring domain late in shift.** The test clock mux took core_clk from a
  register tap and stood beside the ring pins at the north edge, and the
  tree builder gave the ring domain three levels of buffers: the ring
  registers came at about 454 ps against 310 ps for the core, so every
  core-to-ring path in shift needed about 150 ps of padding (543
  buffers). The mux now stands at the centre of the ring-domain registers,
  takes a BUFx16f tap of its own on the spine, and the ring tree keeps one
  level of leaf buffers under its root. The ring registers come at
  323.2 ps, 9 ps after the latest core register, and this class fell to
  10 buffers.
- **Functional hold on SI.** The kit's Liberty keeps the hold check on SI
  whatever SE is. In func each ring-domain scan path therefore took the
  ring clock's 300 ps uncertainty (1,810 buffers), and the core's scan
  paths were padded in func and again in shift (2,137). Func now drops the
  hold check on SI between registers, which rests on every scan flop
  taking SE from scan_en through buffers and pairs of inverters alone. The
  floorplan check proves that on every layout, and its new failing case
  takes one SE off scan_en.
- **Chains across the trees.** Each chain now holds its share of the
  ring-domain flops as one segment. On the placed layout of run 06 the
  floorplan check's new count fails: chain 3 passed into the ring domain
  3 times and chain 4 36 times. Once the tree is built, each chain is
  reordered within eight flops by clock arrival at FF, which took the scan
  paths that the clock tree stage padded from 648 to 485 endpoints.
- **Gated registers untimed in shift.** With ``scan_en`` held at 1 the timer
  passes no rising edge through a clock gate, so the flow neither timed
  nor repaired the gated registers in shift, and the clock check read no
  arrival there. The flow's shift scenes and the clock check release
  ``scan_en``, which only opens the gates.
- **Pad cell and budget.** Hold repair pads with BUFx4 RVT alone, 16.1 ps a
  stage at FF against 11.2 ps for the BUFx2 that run 06 used 5,150 times.
  The block has a budget of 8,300 hold buffers (specification, section
  10.3). The clock tree stage run with a budget of 5,000 stopped with
  RSZ-0060 after 4,878 buffers, which is the stage failing as intended.
- **Repair margin on the routed database.** 10 ps there added one buffer to
  each of about 1,000 scan endpoints that met 5 ps. With 5 ps the stage
  added 338 buffers in place of 1,209, and sign-off read hold +3.0 ps.

3. Padding by class
===================

The classes of the two runs are compared below, as buffers added by the
clock tree stage plus the repair stage on the routed database.

======================================  ================  ==============
class                                   run 06            run 07
======================================  ================  ==============
ring-domain registers, func             1,789 + 39        1,728 + 42
ring ports                              1,902 + (a)       1,833 + 99
ring-domain scan paths, func            1,738 + 72        dropped (L3)
core scan paths (func in 06, shift)     1,077 + 1,060     746 + 132
core to ring, shift                     537 + 6           6 + 4
ring to core, shift                     0                 14 + 0
SRAM inputs                             2,972 + 110       2,582 + 10
core ports                              236 + (a)         222 + 42
core registers, func                    106 + 31          36 + 9
total                                   10,357 + 1,492    7,167 + 338
======================================  ================  ==============

(a) The 174 port buffers of run 06's repair stage were not split by side.

The endpoints and their worst slack before repair are listed below for
run 07, from the clock tree stage.

=============================  =========  =======  ========  =======  ===========
class                          endpoints  missing  worst ps  buffers  per endpoint
=============================  =========  =======  ========  =======  ===========
ring-domain registers          120        120      -270.5    1,728    14.4
ring ports                     110        110      -306.2    1,833    16.7
SRAM inputs                    1,559      618      -53.4     2,582    1.7
scan paths in shift            485        255      -23.0     746      1.5
core ports                     80         73       -23.5     222      2.8
core registers, func           290        2        -7.5      36       0.1
crossing paths in shift        15         4        -18.8     20       1.3
=============================  =========  =======  ========  =======  ===========

Every buffer is BUFx4_ASAP7_75t_R but 75 BUFx2 that the setup repair of
the clock tree stage put on SRAM inputs before the pad cell was set.

4. Attempts
===========

The ring tap was first put on the nearest rib with a BUFx4: the ring
registers were estimated at 446.7 ps in shift, because the rib is reached
at 175 ps. On the spine below the mux, with the mux at the ring domain's
centre, they came at 394.5 ps, as the BUFx4 took 82 ps to drive the 105 um
to the mux. A BUFx16f tap and the ring tree without its middle level gave
344.6 ps estimated and 323.2 ps extracted.

SRAM clock pins hung directly on their taps' nets, to clock the SRAMs
about 40 ps early, moved the latest register tap from 329 to 358 ps, past
the 350 ps limit, and were dropped. The SRAM class stays in the budget.

With the shift scenes timing the gated registers, global routing read
setup -37.9 ps on a path from a tap of rib 3 to a cache bank, and the
route stage stopped at its 30 ps threshold. Global routing priced rib 3 at
247 ps, where extraction after detailed routing finds about 55, so the
threshold is now 50 ps. The same layout's routed setup slack was +41.7 ps
in the flow.

The scan reorder was tried with a tolerance of 15 ps at SS (812 scan
buffers at the clock tree stage), 10 ps at FF (746) and 0 ps at FF with a
reach of 12, which left more scan paths into a later clock than before
(5,336 against 5,095 with any lead counted) and 7,469 buffers in all. The
second is kept.

5. Verdict
==========

The report's last lines were::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       13 of 17 items passed
            fail cell_area_um2: 7651.8, recorded as 7921 (within 158)
            fail excepted_endpoints: 10564, recorded as 506 (within 0.02)
            fail exceptions: 11, recorded as 10 (within 0.02)
            fail wire_length_um: 4.4992e+05, recorded as 4.3948e+05 (within 8.79e+03)
    SIGNOFF FAIL dfa_engine (not signed off): 28 passed; failed: record

Every check but ``record`` passed, the die area goal of 43,306.3 um2
included. The record failed on the figures that this run was meant to
move. ``signoff run signoff/dfa_engine.toml --record`` then ran every
check again on the same database in 8.7 minutes and wrote the figures::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The own checks
passed: scan shift through all eight chains, four-state reset, the
approved list (0 off, SLVT 880 of 42,910, 2.1%), the clock check in both
modes with its failing case, and the floorplan check.

6. Figures
==========

The figures of run 06 and this run are compared below. Slacks and clock
figures are in ps.

==============================  ===============  ===============
figure                          run 06           run 07
==============================  ===============  ===============
instances, taps and fill apart  47,113           42,910
hold buffers                    11,849           7,505
cell area (um2)                 7,921            7,652
utilization                     57.7%            57.0%
wire length (um)                439,482          449,919
power (mW), memories 42.2       51.2             51.3
setup, func SS / FF             85.7 / 399.6     77.9 / 415.8
setup, shift SS / FF            938.7 / 1,055.3  940.6 / 1,057.3
hold, func SS / FF              39.0 / 6.1       42.8 / 3.4
hold, shift SS / FF             39.0 / 11.4      33.7 / 3.0
clock check, func SS            310.0 / 57.9     314.2 / 55.5
clock check, func FF            221.8 / 43.6     226.4 / 42.0
clock check, shift SS           (b)              323.2 / 64.6
clock check, shift FF           (b)              226.4 / 42.0
sign-off clock skew             222.0            58.9
sign-off port skew              184.1            23.3
IR drop                         0.82%            0.82%
==============================  ===============  ===============

The clock check gives insertion delay / skew over every core_clk sink
that the mode reaches. (b) Run 06 was checked in func only; its ring
registers came at about 454 ps in shift.

7. Not done
===========

The SRAM inputs keep 2,592 buffers, because the only fix found broke the
insertion limit. The scan paths keep 878, where a chain passes between
taps whose clocks the derates on unshared branches set apart. Hold at FF
is met by 3.0 ps in shift and 3.4 ps in func, so the repair margin on the
routed database has little left over. Capture timing in test mode is not
signed off.
