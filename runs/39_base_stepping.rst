.. ==================================================================
.. 39_base_stepping.rst
.. The 850 MHz grade laid out again with the shared fixes
.. ==================================================================

================================
39 850 MHz grade, new stepping
================================

1. Run
======

The 850 MHz grade was laid out with the flow of run 37 (commit 109f23e,
``make route``, 2.3 minutes at 8 threads) and signed off with ``make
grade_signoff SIGNOFF_ARGS=--record``, so the rows of ``dfa_engine`` in
``runs/signoff.csv`` are this run's. Synthesis gave the 29,344 cells of
release 4.0, and the layout differs from release 4.0's from the clock tree
stage on, so its DEF and GDS are new. A first start stopped at once,
because the sign-off folder held files of an earlier version of the
command::

    SIGNOFF ERROR: /var/cache/dfa_build/signoff holds files that signoff did not write; give another --out

The folder was emptied and the run started again.

2. Result
=========

::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_hit_gbps=6.802 bench_miss_slack_cycles=7 synth_cells=29344 die_area_um2=43306 core_area_um2=42044 cell_area_um2=7360.2 wire_length_um=4.495e+05 power_mw=51.387 period_ns=1.176 setup_slack_ns=0.12179 hold_slack_ns=0.007524

The six own checks (scan_shift, reset_unknown, approved_cells,
clock_tree, floorplan, spares) passed. The run took 34.2 minutes, GDS
included. The record check compared nothing, since ``--record`` rewrote
the rows.
The table below sets the run against release 4.0 (run 32).

=================================  ============  ============
figure                             release 4.0   run 39
=================================  ============  ============
setup at SS, func (ps)             +138.9        +121.8
hold at FF, every mode (ps)        +2.5          +7.5
clock insertion, skew at SS (ps)   335.3, 74.3   325.8, 73.8
clock insertion, skew at FF (ps)   231.7, 55.0   231.4, 59.9
SRAM clock lead                    60 ps, tried  65.3 ps, derived
hold buffers                       2,858         2,570
cell area (um2)                    7,434.3       7,360.2
instances                          40,435        39,496
SLVT share                         2.1%          1.5%
congested edges at global route    32            49
endpoints under 194 ps             45            84
power (mW)                         51.4          51.4
=================================  ============  ============

The derived SRAM clock lead gives more hold at FF (F2 of the grade's
closure, +2.5 ps on an SRAM write input, is gone) with fewer hold buffers
and 74 um2 less cell area, which leaves 179.8 um2 under the goal of 7,540
um2. Setup at SS is 17.1 ps less, and 39 more endpoints fall under the
detour budget, because the earlier SRAM clocks shorten every path into
an SRAM.

3. Not done
===========

The stepping has no clean-checkout rebuild, no ``--release`` run and no
hand-off views. Its spine estimate against sign-off is in run 37,
section 5.
