.. ==================================================================
.. 43_ring_node_busy.rst
.. Ring node fix, clock-cell checks and both grades laid out again
.. ==================================================================

==============================================
43 Ring node busy after a core reset
==============================================

1. Cause
========

A command that a core reset caught was answered with error 2 and the
node was freed at once. The error waited for an empty slot, so with every
slot full the node took the next command and the error left in that
command's own slot. The case: a read of CONTROL taken at ring edge k,
``core_rst_n`` low for 0.2 ns between edges k + 2 and k + 3, a write of
CONTROL with data 2 at edge k + 6 (the fourth edge after the rise), and
every other slot full. The write was carried out, and its own slot
carried kind 3, hop 0, address 0x0000 and data 2, which a host reads as
the write's refusal. In ``ring_node.sv`` the held term cleared on the
abort while ``pending`` kept the error.

The testbench let it pass, because a late answer was allowed to fill the
own slot of a taken command.

2. Changes
==========

- RTL (commit eaae08a): ``held`` no longer clears on the abort, so the
  node stays busy until the error has left. A command at the fourth edge
  after the rise then gets error 1 while the error 2 waits.
- Testbench (same commit): the ``core_reset`` test adds the case above
  with nine full slots, checks that the write's effect agrees with its
  slot, error 1 for the write and error 2 in the first empty slot. Any
  flit in the own slot of a command that the node takes now fails every
  run. Run on the previous ``ring_node.sv`` it fails::

    BENCH FAIL error 2 of command 511 ( read 0000, taken at ring edge 3784) left in the own slot
    of command 512 (write 0000, taken at ring edge 3790), which reads as its refusal: ...
    (test core_reset, 37908.370 ns)

- Cell check (commit 0fb516e): ``scripts/check_cells.tcl`` traces the
  clock network of a DEF and fails on every SLVT instance that drives or
  takes a clock net. Run before the change on the new failing case
  ``tests/cases/check_cells_slvt_clock.def`` (core_clk through a
  BUFx24_ASAP7_75t_SL and a BUFx16f_ASAP7_75t_SL into two flops), the
  check printed "off the approved list 0", "SLVT share 20.0%" and PASS.
  It now prints::

    SLVT in clock network         2   of 4 instances, limit 0
      SLVT in the clock: u_clk_leaf   BUFx16f_ASAP7_75t_SL   drives clk_leaf
      SLVT in the clock: u_clk_root   BUFx24_ASAP7_75t_SL    drives clk_root
    FAIL: 2 SLVT instances in the clock network

  The functional ECO and the metal-only fix run it on their routed
  databases too (commit 928e821).
- Repair stage (commit 2fccbe5): the clock-tree cells are held under
  dont_touch before ``repair_design``, as in the tree and routing stages.

3. First layout
===============

The new netlist (29,326 cells at 850 MHz, 18 fewer than release 5.0)
placed differently. The placer drew the ring side's synchronizer of the
core reset, whose input is tied, toward the ``core_rst_n`` pin: 190 um
from the test clock mux at 850 MHz and 243 um at 1 GHz. Its leaf made the
ring domain the latest sink in shift, which sets the aim of every tap::

    cts: round 1, ring domain reached at 354.4 ps in shift, 283 registers
    cts: the ring domain is reached after the latest register tap, aim 354.4 ps
    repair: 3105 hold buffers in the block, budget 3100

The 850 MHz repair stage stopped on its budget. The 1 GHz layout reached
the ring domain at 347.2 ps and its walk into follow 1 missed setup by
21.5 ps by the layout's timer. Release 5.0, rebuilt on this machine from
its own commit, placed the same synchronizer at (162, 49) um and gave run
41's ring arrival (329.0 ps) and hold buffers (2,554), so the flow itself
repeats and the change came from the netlist.

4. Fix
======

The tree stage moves a ring-domain reset synchronizer placed farther
than 80 um from the test clock mux beside it (``ring_sync_reach``), since
only its reset input crosses. A trial that moved all six ring-domain
synchronizers, the four of ``ring_rst_n`` by the north pins included,
reached the ring domain at 344.8 ps at 850 MHz. With the reach only the
core reset's synchronizer moves::

    cts: reset synchronizer u_ring.u_node.u_core_reset_sync.stage$_DFF_PN0_ moved 189.8 um to the test clock mux
    cts: round 1, ring domain reached at 335.4 ps in shift, 283 registers

The 1 GHz grade's ring domain came at 322.7 ps. Each grade then went
through ``make GRADE=... grade_signoff SIGNOFF_ARGS=--record`` (29.0 and
28.3 minutes), one after the other, with every own check passing::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfa_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The cell check found no SLVT instance in the clock network of either
routed database (12,476 instances at 850 MHz, 12,512 at 1 GHz).

5. Figures
==========

The table compares both grades with release 5.0 (run 41). Slacks are
sign-off's, the clock figures the project's clock check, the hold buffers
the repair stage's count, the endpoints ``make unit_share`` with
sign-off's parasitics and the congestion the routing stage's global
route.

===============================  ================  ================  ================  ================
figure                           850 MHz, 5.0      850 MHz           1 GHz, 5.0        1 GHz
===============================  ================  ================  ================  ================
setup at SS, func (ps)           +140.8            +46.0             +40.4             +47.1
hold at SS, FF, func (ps)        +41.0, +8.1       +41.7, +7.1       +40.5, +6.2       +40.0, +8.0
hold at FF, shift (ps)           +8.1              +11.3             +10.0             +5.0
clock insertion, skew, SS (ps)   325.1, 74.0       330.3, 65.0       344.3, 68.4       326.4, 77.0
clock insertion, skew, FF (ps)   230.4, 59.9       237.6, 55.1       243.1, 63.6       235.1, 71.3
instances, taps and fill apart   39,483            40,442            40,212            39,087
cell area (um2)                  7,362.9           7,445.3           7,503.9           7,410.9
SLVT share                       1.6%              1.3%              1.8%              2.4%
hold buffers                     2,554             3,071             3,366             2,514
congested edges, global route    47                39                954               43
endpoints under 194 ps           250               469               1,767             1,057
power, estimate (mW)             51.4              51.3              60.4              60.4
static IR drop, estimate         0.82%             0.82%             0.96%             0.96%
ring reset fall window (ps)      895.2 to 277.4    863.8 to 268.0    1,180.5 to 278.8  983.8 to 284.8
===============================  ================  ================  ================  ================

The 850 MHz worst setup path is now the bucket to store 1 address
(``u_insert.bucket_q[2]``), and its 3,071 hold buffers come within 29 of
the budget. At 1 GHz the worst setup path is the walk into follow 2, and
the skew at SS is 77.0 ps, past the 75 ps aim and inside the 80 ps limit.
The classes of specification section 17.2 on the 1 GHz routed database,
by the layout's timer with sign-off's parasitics: L1 of the hit loop
+86.0 ps, the bucket to store address +142.2 ps, the walk +45.8 ps,
``scan_in`` into the ring domain's chain heads +106.7 ps.

``make tap_arrivals`` compares the tree stage's estimate with sign-off's
extraction at the trunk buffers (sign-off less estimate):

==============  ===============  ===============
group (ps)      850 MHz          1 GHz
==============  ===============  ===============
ribs            -8.7 to -4.0     -5.4 to -1.6
taps            -10.4 to -3.9    -7.2 to -1.6
ring tap        -8.0             -4.7
SRAM drivers    -10.0 to -4.2    -7.2 to -4.0
==============  ===============  ===============

``request`` changes and reaches the core side's synchronizer 194.3 ps
(850 MHz) and 206.4 ps (1 GHz) after its clock pin, by the layout's timer
(``report_checks -unconstrained``) with sign-off's SS parasitics. With the
window and the mean ring-domain clock arrival (154.3 and 146.6 ps), the
sum of design review N2 is about 1.21 and 1.34 ns, inside two core
periods (2,352 and 2,000 ps) by about 1.14 and 0.66 ns.

Mutants: 29 of 30 and 18 of 20 caught in both grades, with the same three
survivors as before. Coverage 100% of lines and branches. The testbench
runs summed 29.9 s (850 MHz) and 31.4 s (1 GHz) of simulation.

6. Not checked
==============

- The estimate of the tree stage reads up to 10.4 ps late at an 850 MHz
  tap, beyond the 7 ps that the SRAM lead rule allows for it.
- In the four-state simulator ``snapshot_bypass`` fails at its bypass
  sweep ("bypass sweep offset 12: the earlier fill was written and the
  later one not") on both the previous and the new RTL and bench. The
  sign-off command runs the bench in Verilator, where it passes. The
  cause was not found.
