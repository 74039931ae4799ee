.. ==================================================================
.. 06_signoff_pass.rst
.. Both modes timed in the layout, first passing sign-off
.. ==================================================================

=======================
06 Sign-off pass
=======================

1. Run
======

The flow of commit bc6445e took the frozen RTL of commit a82d63d to GDS
with 8 threads in about four minutes, and ``signoff run
signoff/dfa_engine.toml --record`` ran every check in both modes in 9.6
minutes. The changes since run 05 were those its diagnosis called for:
func and shift timed together at SS and FF in the clock tree stage and in
a new repair stage on the routed and extracted database, compact clock
gate copies of at most 16 registers, a 200 ps slew and a fanout of 24 as
the repairs' aims, the crossings listed in the configuration, and bench
checks for the mutants that had survived.

Two intermediate layouts were judged with ``--only``. The first still
failed the test enable slew on 85 pins (0.400 ns against 0.32) with a
250 ps aim, because the flow's extraction put 222 ps on a pin where
sign-off read 336 ps; the fanout limit split those nets. The second showed
one clock pin at 76.6 ps of slew at TT, on a gate copy whose share spread
over 160 um, which the nearest-centre grouping removed.

2. Verdict
==========

The report's last lines were::

    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.085697 hold_slack_ns=0.006115 power_mw=51.175
    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The own checks of ``make signoff`` passed on the same routed database: the
scan shift simulation of all eight chains (8 x 1,284 to 1,285 flops), the
four-state reset simulation on the RTL and the synthesized netlist, the
approved list (0 off the list, SLVT 1.5% of 47,113), the clock check and
the floorplan check with the frozen outline.

``make signoff`` from a clean checkout of commit 4fd8c62, whose layout
scripts differ only in shared procedures, rebuilt the same routed DEF and
gave SIGNOFF PASS with the record check passing on all 17 figures, and
every own check passed, in 16 minutes. The lock check reads the locked
limits from outside the checkout, so it is not applicable there.

3. Figures
==========

The figures of run 05 and of this run are compared below.

==============================  ==================  ==================
figure                          run 05              run 06
==============================  ==================  ==================
setup slack, func at SS         +111.2 ps           +85.7 ps
worst hold slack                -156.2 ps (shift)   +6.1 ps (func, FF)
hold slack, shift at SS, FF     -156.2, -110.0 ps   +39.0, +11.4 ps
clock-pin slew at TT            75.8 ps             25.1 ps
test enable slew at SS          0.420 ns            within 0.32 ns
core clock insertion, skew SS   316.3, 66.4 ps      310.0, 57.9 ps
core clock insertion, skew FF   222.5, 56.0 ps      221.8, 43.6 ps
placed cells, no taps or fill   42,434              47,113
cell area                       7,388.8 um2         7,921.0 um2
wire length                     431,257 um          439,482 um
power                           50.2 mW             51.2 mW
static IR drop                  0.81%               0.82%
mutants, all and control        23/30, 15/20        29/30, 18/20
==============================  ==================  ==================

The sign-off command's own clock_skew figure (222 ps) takes both modes
together, with the ring flops that core_clk reaches through the test
clock mux in shift at 454 ps; the clock check above is over the core_clk
sinks in func, SRAM clock pins included.

4. Open and unchecked
=====================

- Hold padding took about 11,800 buffers, against 3,500 in the plan's
  budget (specification, section 10.3). The padding holds the ring
  domain's 300 ps and the shift paths into the ring domain.
- The IR drop feeds both rails at their M9 pins, so the chip grid's own
  drop comes on top of the block's 0.82%.
- Memory paths, power and IR drop rest on the memories' typical-only
  views and are estimates.
- Three mutants survive: a grant term of the lookup arbiter that changes
  the order of turns but keeps every context served once a round, which
  the specification leaves free, and two terms of the idle status that
  no run can reach from the ports.
- Capture timing in test mode is not signed off, as the plan states.
