.. ==================================================================
.. 37_grade_layout.rst
.. Wire estimates, repair at global route and the 1 GHz layout
.. ==================================================================

====================================================
37 Wire estimates and the 1 GHz grade's first layout
====================================================

1. Cause
========

The trial of run 34 stopped at its global route with -148.0 ps of setup.
Its tree stage database was routed globally again in a session of its own
and timed three ways, and the routed database of this run was timed with
the router's extraction. The clock arrivals at a few trunk buffers, in ps
at SS, are below.

=====================  =========  =============  =============  =========
buffer                 placement  global route,  global route,  extracted
                                  platform RC    rules
=====================  =========  =============  =============  =========
``clock_trunk_rib_0``  72.3       100.9          57.4           58.6
``clock_trunk_rib_4``  125.7      220.7          70.7           70.3
``clock_trunk_rib_7``  131.6      231.8          72.4           72.4
``tap_0_0``            224.9      280.4          199.8          202.9
``tap_7_3``            253.3      382.6          175.7          177.9
``clock_sram_0``       235.0      355.7          167.9          170.2
worst setup, hold      +26.5,     -57.3, -36.2   +51.6, +0.3    +39.4,
                       +3.8                                     +0.3
=====================  =========  =============  =============  =========

Priced by the platform's wire RC, the global route put the ribs up to
150 ps late, so the routing stage's guard and any repair there saw setup
and hold misses between ribs that extraction passes. A first run of the
new repair at global route on those parasitics padded 1,182 hold buffers
that were not needed and ended the repair stage at 3,793, over the budget
of 3,100. With the estimate taken from the extraction rules (the layout
hook ``tools/estimate_rules.tcl``) the trunk comes within 3 ps of the
routed database. The classes that failed at the trial's global route
(table words into the store's write data, the walk, the bucket to store
address) all had positive slack on these parasitics, so the rib estimate,
not their wires, made them fail.

2. Changes
==========

Commit 109f23e makes these shared changes, which move both grades.

- The tree stage balances its taps and the SRAM clocks on wires
  estimated from the extraction rules (specification, section 17.6).
- The routing stage estimates its global route from the same rules,
  repairs setup there with SLVT open to logic cells and the clock tree
  held, routes the changed nets again incrementally and then applies its
  guard.
- ``scan_in`` in func takes 40% of the period (400 ps at 1 GHz, 471 ps at
  850 MHz) from the rising edge of ``core_clk``.
- The SRAM clocks lead the latest register by the 75 ps skew aim less the
  7 ps error of the estimate and half a measured SRAM delay step, 62.0 ps
  in the first round and 64.9 ps once the step is measured (6.2 ps). No
  lead value was tried.
- The clock check reads the grade's functional constraints.

3. Results
==========

Both grades were laid out with ``make route`` at 8 threads (2.4 minutes
for 1 GHz, 2.3 for 850 MHz, synthesis included). The 1 GHz grade was signed
off with ``make GRADE=1ghz signoff SIGNOFF_ARGS=--record``. The table
gives the layout timer's figures unless it names sign-off.

========================================  =============  ============
figure                                    850 MHz        1 GHz
========================================  =============  ============
SRAMs reached, last balance round (ps)    262.1-279.1    262.5-276.8
taps reached, last round (ps)             308.3-333.8    307.0-331.7
delay buffers at the taps                 64             70
setup, hold at global route (ps)          +90.7, +6.5    +51.6, +0.3
congested edges at global route           49             1,055
setup repair at global route              none needed    none needed
hold buffers, tree and repair stages      2,213, 2,570   2,514, 2,766
setup, hold after repair (ps)             +127.5, +10.5  +58.6, +5.8
detailed routing violations               0              0
insertion, skew at SS (clock check, ps)   325.8, 73.8    330.8, 74.3
insertion, skew at FF (clock check, ps)   231.4, 59.9    235.0, 61.5
endpoints under the 194 ps detour budget  84             740
========================================  =============  ============

The 1 GHz grade's sign-off::

    SIGNOFF PASS dfa_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: period_ns=1 setup_slack_ns=0.058943 hold_slack_ns=0.008531
    cell_area_um2 7438.79, power_mw 60.88, ir_drop_pct 0.96, clock_skew_ns 0.0677
    bench_hit_gbps 7.999, bench_miss_slack_cycles 7, mutants 29 of 30

Hold at FF is +8.5 ps, where release 4.0's 850 MHz layout had +2.5 ps.
The record check had nothing to compare, since the grade had no rows in
``runs/signoff.csv`` before this run wrote them.

4. Pins
=======

``make GRADE=1ghz handoff HANDOFF_RUN=37_grade_layout`` wrote the grade's
views (34 s). Its LEF view was compared with release 4.1's, which holds
release 4.0's pins, pin by pin (name, layer and rectangle). The outline
(294.3 x 147.15 um) and the sides match, with 109 pins east, 57 north, 57
south and 18 west on both. The places do not: 204 of the 243 pins stand
elsewhere, and in 136 places along the edges the order holds another pin.
The first lines of the comparison::

    < match_ready RECT 294.216 100.896 294.3 100.92 ;
    > match_ready RECT 294.216 102.24 294.3 102.264 ;
    < match_record[0] RECT 294.216 103.296 294.3 103.32 ;
    > match_record[0] RECT 294.216 105.408 294.3 105.432 ;

The floorplan stage places pins for each netlist within the side
constraints of each group, so a new netlist moves them. The grade misses
the requirement of the same pin order and places. The fix, not made here,
places every pin from a committed list written from release 4.0's routed
database, in both grades.

5. Spine estimate against sign-off
==================================

After both grades' sign-off runs, ``make tap_arrivals`` timed each tree
stage database as it balances (``TAP_STAGE=4_cts TAP_RULES=1``) and each
routed database with sign-off's SS parasitics (``TAP_STAGE=6_final``).
The table gives how much later the estimate is, in ps, by group of
trunk buffers, and the skew over the 10,128 sinks of ``core_clk``.

=============================  ============  ============
buffers                        850 MHz       1 GHz
=============================  ============  ============
root                           0.1           0.1
ribs                           2.5 to 7.5    2.1 to 7.0
register taps                  2.5 to 10.0   -2.3 to 9.4
ring tap                       6.8           6.3
SRAM drivers                   2.6 to 9.3    4.1 to 8.3
skew, estimate and sign-off    72.3, 73.8    69.5, 74.3
=============================  ============  ============

The ribs come within 7.5 ps, but some register taps and SRAM drivers are
up to 10.0 ps late, against the 7 ps that the lead rule allows for the
estimate. The skew stayed within 75 ps in both grades.

6. Not done
===========

The global route of the 1 GHz grade still has 1,055 congested edges, 980
of them on M6 over store 0, and detailed routing was started with them
(it ended with no violation). Run 38 gives the cause. The classes of
specification section 17.2 were not tabled again on the routed database,
and the 7 ps error that the lead rule assumes is exceeded at some taps
(section 5).
