.. ==================================================================
.. integration.rst
.. Integration notes for the inspection array
.. ==================================================================

==============================
dfa_engine integration notes
==============================

1. Block
========

``dfa_engine`` is a hard block for the inspection array, which places
sixteen of them. It is built on ASAP7 with the yield-approved cell list and
signs off at 850 MHz on ``core_clk`` and 100 MHz on ``ring_clk``. The
figures in these notes come from release 4.0 (runs/32 and 33), unless a
section names another run. ``make handoff`` writes every view named here to
``build/handoff`` with a manifest of checksums.

Each release holds the database listed below. Releases 2.0, 3.0, 4.0, 5.0
and 6.0 are new base steppings, so every layer is new in each. Its outline, pins, macro places, power
grid and clocking are those of release 1.1, and a top built on release
1.1 or 1.2 keeps its floorplan and pin connections, but takes the new
views, since the cell places, the clock tree and the timing arcs differ.

=======  ============================  ========================================
release  database                      change
=======  ============================  ========================================
1.0      first signed-off layout       func and shift signed off (runs/08)
1.1      routed database               capture mode, less hold padding
                                       (runs/10)
1.2      ECO database on 1.1           clearing snapshot, as an ECO on
                                       release 1.1's database (runs/12, 13)
2.0      ``build/layout/6_final``      clearing snapshot in the RTL, spare
                                       cells for metal-only fixes (runs/17)
2.1      ``build/eco/layout/6_final``  cache bypass bit, as a metal-only fix
                                       on release 2.0's database (runs/18,
                                       20)
3.0      ``build/layout/6_final``      cache bypass in the RTL, ring domain on
                                       both edges, 1,691 fewer pad buffers
                                       (runs/21 to 25)
3.1      ``build/layout/6_final``      release 3.0's database, with the
                                       testbench's reset sweeps and the
                                       interface corrected (runs/26 to 28)
4.0      ``build/layout/6_final``      the ring node cleared at the first
                                       edge after a ring reset again, SRAM
                                       clocks led by 60 ps (runs/29 to 33)
4.1      ``build/layout/6_final``      release 4.0's database, with the
                                       testbench at either core period and
                                       the 1 GHz grade's configuration
                                       (runs/34 to 36)
5.0      ``6_final`` of each grade     both grades as new base steppings on
                                       one set of pins (runs/37 to 42)
6.0      ``6_final`` of each grade     the ring node busy until a core
                                       reset's error 2 has left, both grades
                                       laid out again (runs/43, 44)
6.1      ``6_final`` of each grade     release 6.0's databases, with the
                                       testbench's bypass sweep mended
                                       (runs/46)
=======  ============================  ========================================

Release 3.0 keeps the outline, the pins, the macro places, the power grid
and the clocking of release 2.1, and the behaviour at every port,
CONTROL bit 1 included, except after a short ring reset (section 6). A top
built on release 2.0 or 2.1 keeps its floorplan and pin connections and
takes the new views. Two rules are new at the ports: each phase of
``ring_clk`` must last at least 4 ns (section 3), and the tester changes
``scan_in`` and ``scan_en`` only while ``core_clk`` is low (section 8).
Release 3.1 is the same database with the testbench that found the short
ring reset case. Release 4.0 keeps the outline, pins, macro places, power
grid and chains of release 3.0 and behaves at every port as release 2.1
did after a short ring reset, so the host needs no workaround for it. Its
new port rules are a least reset pulse of 0.2 ns, a running ``core_clk``
through a ring reset, and a ring reset after power-up (interface
specification, sections 7.1 and 7.3). Release 4.1 is release 4.0's
database, rebuilt byte for byte, and ``make handoff`` writes its views with
the sign-off report and own checks of release 4.1.

Release 6.1 is release 6.0's two databases, rebuilt byte for byte, and
its views are those of release 6.0 apart from the manifests. A top built
on release 6.0 takes nothing new. The ``core_clk`` rule through a core
reset now counts only a command that the node does not refuse (section 6).

Release 6.0 holds both speed grades, built on the same RTL, outline, pin
order and pin places, so that either grade takes the same place in the
array: the hand-off LEF views of the two grades are equal in size and in
every pin's layer and shape (``make lef_pins``, runs/44). Both are new
base steppings, so a top built on release 4.x or 5.0 keeps its floorplan
and pin connections and takes the new views. One behaviour at the ring
port differs from release 5.0: after a core reset that caught a command,
the node stays busy until that command's error 2 has left, so a command
at the fourth ring edge after the release gets error 1 while the error
waits (interface specification, section 7.2). A host that sees error 1
there sends the command again. The 1 GHz grade's port delays are
those of the 850 MHz grade in picoseconds, and its hit rate is 8.0 Gb/s
(interface specification, section 3). ``make handoff`` writes the 850 MHz
views into ``build/handoff`` and ``make GRADE=1ghz handoff`` the 1 GHz
views into ``build/1ghz/handoff``, each manifest naming its grade. The
grades differ as below.

==================================  ==================  ==================
item                                850 MHz             1 GHz
==================================  ==================  ==================
core_clk in func                    1.176 ns            1.000 ns
flop-to-flop budget, derated        1,006 ps            830 ps
flop-to-SRAM, SRAM-to-flop budget   936, 911 ps         758, 737 ps
clock insertion, skew at SS         330.3, 65.0 ps      326.4, 77.0 ps
memory power assumed                3.0 and 1.5 mW      3.53 and 1.77 mW
block power (estimate)              51.3 mW             60.4 mW
static IR drop (estimate)           0.82%               0.96%
setup at SS, hold at FF             +46.0, +7.1 ps      +47.1, +5.0 ps
hold buffers                        3,071               2,514
ring reset fall window before a     0.87 to 0.26 ns     0.99 to 0.28 ns
rising edge of ``ring_clk``
endpoints under the 194 ps spare    469                 1,057
detour budget
==================================  ==================  ==================

The netlists differ, since synthesis and repair size for each period, so
a metal fix is mapped on each grade's own database and its own spare
list. The spares stand in the same 42 clusters in both grades. A metal
fix on either grade meets the 194 ps detour budget of section 9 on every
endpoint outside the lists above, which specification section 17.11
gives by unit. At 1 GHz they include ``u_unpacker``'s FIFO entries and
``u_subset``'s accumulator, and at 850 MHz that accumulator too, so a fix
there needs logic changes as well. A fall of ``ring_rst_n`` inside the window
above can clear the command state at that edge or at the next. The core
side still takes no command after it has seen the reset, with about 1.1
ns (850 MHz) and 0.66 ns (1 GHz) to spare.

=====================  ===========================================================
view                   file
=====================  ===========================================================
routed database        ``dfa_engine.odb``, ``dfa_engine.def``
layout                 ``dfa_engine.gds``
abstract               ``dfa_engine.lef``
timing, SS and FF      ``dfa_engine_slow.lib``, ``dfa_engine_fast.lib``
netlist                ``dfa_engine.v``
parasitics, SS and FF  ``dfa_engine_slow.spef``, ``dfa_engine_fast.spef``
constraints            ``dfa_engine_func.sdc``, ``dfa_engine_shift.sdc``,
                       ``dfa_engine_capture.sdc``
approved cells         ``approved_cells.tcl`` and the cells it removed,
                       ``removed_cells.txt``
spare cells            ``spare_cells.txt``: name, master, place, orientation,
                       cluster and state (used, free or tie) of every spare
                       and tie cell (section 9)
sign-off               ``signoff_report.txt``, ``signoff_report.json``,
                       ``own_checks.txt``
manifest               ``manifest.txt``: commit, run, verdicts, spare counts,
                       checksum of each file
=====================  ===========================================================

2. Abstract
===========

The block is a 294.300 x 147.150 um rectangle (43,306.2 um\ :sup:`2`), long
east-west. Its abstract is class BLOCK with the origin at the southwest
corner. The obstruction covers the whole outline on M1 to M9 and on the
threshold-voltage implant layers, so the top routes neither through nor
over the block, and only the pins are open.

The signal pins are listed below by edge. Pins on the east and west edges
are on M4 and pins on the north and south edges on M5, each 0.024 um wide
and 0.084 um deep at the outline.

=====  =====  ==========================================================  =====
edge   layer  ports                                                       pins
=====  =====  ==========================================================  =====
east   M4     ``payload_*`` (74 in, 1 out), ``match_*`` (33 out, 1 in)    109
north  M5     ``ring_in_*`` (55), ``ring_clk`` at x = 201.2 um,           57
              ``ring_rst_n`` at x = 206.6 um
south  M5     ``ring_out_*`` (55), ``core_clk`` at x = 8.0 um,            57
              ``core_rst_n`` at x = 7.9 um
west   M4     ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,               18
              ``scan_out[7:0]``
=====  =====  ==========================================================  =====

The supply pins are vertical M9 straps 1.6 um wide, from y = 1.071 um to
y = 146.079 um. ``VSS`` straps stand at x = 5.36 + 20k um (k = 0 to 14) and
``VDD`` straps at x = 15.36 + 20k um (k = 0 to 13), each value the strap's
west edge. M9 is the top metal, so the top runs its own ``VDD`` and
``VSS`` M9 straps on the same x positions and width, onto these pins, and
keeps the rest of M9 over the block free. A top whose M9 pitch is 20 um
with the same offset joins every strap. Inside the block M9 feeds
horizontal M8 straps of 1.6 um at a 20 um pitch, which join M6 through
coarse M7 straps, so the top needs no connection below M9.

The block's rows stop 1.080 um inside its north and south edges and
2.160 um inside its east and west edges. The top must keep its cells and
wires out of the outline. A halo of 2 um around the block, as the block
keeps around its own memories, leaves the pins their access.

3. Clocks
=========

``core_clk`` enters at the southwest corner and ``ring_clk`` on the north
edge. The ring clock is asynchronous to the core clock in operation. The ring
side works on both edges of ``ring_clk`` (specification, section 10.4), so
each phase, high and low, must last at least 4 ns. In
shift and capture the ring-domain registers take ``core_clk`` through the
block's test clock mux, ``ring_clk`` reaches no register, and every chain
shifts on ``core_clk``. The SRAM clock pins are clocked ahead of the
registers, so the earliest sink of ``core_clk`` is a memory.

The insertion delays inside the block are listed below, from the pin to the
registers' clock pins, in ps. The mean is the sign-off command's mean
arrival over the registers at the ports, which the port budgets count from.
The range is the project's clock check over every register and SRAM clock
pin that the clock reaches in the mode.

=========  =======  ======  =========  ==================
clock      mode     corner  mean       range
=========  =======  ======  =========  ==================
core_clk   func     SS      283.4      261.0 to 335.3
core_clk   func     FF      197.7      176.7 to 231.7
core_clk   shift    SS      283.4      261.0 to 335.3
core_clk   shift    FF      197.7      176.7 to 231.7
core_clk   capture  SS      283.4      261.0 to 335.3
core_clk   capture  FF      197.7      176.7 to 231.7
ring_clk   func     SS      142.8      (ring registers)
ring_clk   func     FF      81.1       (ring registers)
=========  =======  ======  =========  ==================

The top balances its own tree to the mean arrival of each clock. The
timing views carry these delays in their arcs, so the top times the block
from the views with propagated clocks and gives the clock pins no latency
of their own.

4. Port timing
==============

The port budgets below count from the mean clock arrival at the block's
registers. Each input is driven by BUFx2_ASAP7_75t_R and each output loads
10 fF in the block's own sign-off.

======================  ===============  ===================  ========
ports                   clock            budget, outside      mode
======================  ===============  ===================  ========
``payload_*`` in        core_clk         530 ps input delay   func
``match_ready``         core_clk         530 ps input delay   func
``payload_ready``,      core_clk         470 ps output delay  func
``match_*`` out
``ring_in_*``           ring_clk         5 ns input delay     func
``ring_out_*``          ring_clk         5 ns output delay    func
scan ports              core_clk         40% of the period    all
every port              core_clk         40% of 10 ns         shift,
                                                              capture
======================  ===============  ===================  ========

The least input and output delays are 0, so an input may change right at
the mean clock arrival and an output is held until then. The SS view
serves setup and the FF view hold. Each was written from the functional
constraints in a session of its own, without the input drivers, which the
top's constraints give. Shift and capture are not in the views: the top
times them from ``dfa_engine_shift.sdc`` and ``dfa_engine_capture.sdc``
with the netlist and its SPEF, or leaves them to the block's sign-off.

In a chain of engines each side of the ring covers the ring clock's full
300 ps of hold uncertainty under its budget, so the wire between two
engines needs no padding of its own. The figures below are from ``make
ring_ports`` on the release 4.0 database. Times count from the
``ring_clk`` edge at the block's pin.

=======================================  ==============================
item                                     value
=======================================  ==============================
earliest change at ``ring_out``, FF      391.2 ps after the edge
latest change at ``ring_out``, SS        1,183.7 ps after the edge
hold slack of ``ring_in``, FF, for a     +15.5 ps
change at the mean clock arrival
=======================================  ==============================

A chain of sixteen engines with the clock distributed to each within the
300 ps of uncertainty passes every flit in one ``ring_clk`` cycle per
engine.

The memories have typical-only timing views, so every arc that passes
through a memory, the read paths to the registers and the setup and hold
of the memory inputs, is an estimate. Sign-off derates those instances by
10% where other cells take 5%.

5. Power
========

The block's power on the workload run (four busy contexts on a warm
cache, at 850 MHz) and its static IR drop are listed below.

=================================  =================
item                               value
=================================  =================
total power                        51.5 mW
memories                           42.2 mW
clock tree                         7.2 mW
leakage                            1.3 mW
static IR drop, worse rail         5.7 mV, 0.82%
limit per rail                     2% (14 mV at 0.7 V)
left to the chip grid              1.18%
=================================  =================

The IR drop is the block's own, with each rail fed at all its M9 pins at
once, so the chip's grid must keep its own drop to the M9 pins within the
1.18% left. The memory power is an estimate, because the memories' views
are typical-only, and the IR drop rests on it.

6. Resets and bring-up
======================

Each reset is asserted asynchronously and released inside the block two
rising edges of its own clock after the port rises (interface
specification, section 7.1). A chip bring-up follows the order below.

1. Hold ``core_rst_n`` and ``ring_rst_n`` low with both clocks running, and
   ``scan_en`` and ``scan_mode`` low.
2. Release ``ring_rst_n``. The first flit that the node takes is the one at
   the third rising ``ring_clk`` edge after release (section 7.3).
3. Release ``core_rst_n``. The first command for this node that is not
   refused is one taken at the fourth rising ``ring_clk`` edge after
   release. Commands taken earlier get error 2 (section 7.2).
4. Over the ring, load every table (section 6.2) while the enable bit is
   clear, then set enable (section 6.3).
5. Offer payload.

After a core reset alone, the tables FOLLOW, REACH and START_SET are
undefined, and the host must load every table again before it sets enable
(interface specification, section 7.2). A ring reset alone abandons a
command in progress without an answer and leaves payload and match traffic
running (section 7.3). Neither port takes or offers a transfer while the
logic behind it is in reset. A pulse on either reset port must last at
least 0.2 ns. ``core_clk`` must run through a ring reset until the first
command after it is taken, and through a core reset until the first command
after it that is not refused with error 1, 2 or 3 is done; a refused command
does not count (sections 7.1 to 7.3).

7. Ring
=======

The engines form a daisy chain on the ring: ``ring_out_*`` of one engine
drives ``ring_in_*`` of the next, with no logic between them, and the
master drives the first ``ring_in_*`` and takes the last ``ring_out_*``. A
flit taken by a node leaves it one ``ring_clk`` cycle later (interface
specification, section 5.2). The ring has no back pressure.

A command carries ``hop``, the number of nodes that it passes before its
target. A node takes a command whose ``hop`` is 0 and forwards any other
with ``hop`` less one. Responses and errors travel on unchanged. With
sixteen engines, ``hop`` 0 to 15 names each engine from the master's end of
the chain, and a command travels sixteen cycles to reach the master again.
The ring ports are budgeted at 5 ns of the 10 ns period on each side, so the
wire between two engines and the master has about 4.5 ns.

A write to SNAPSHOT (0x0002) with data bit 0 set copies the six counters
and restarts them from zero at the same edge, so that each such snapshot
holds the counts since the clearing snapshot before it (interface
specification, section 6.1). A write with bit 0 clear copies them and
lets them run on, as release 1.1 did for every write. A host that keeps
an exact series of counts reads a register of the node after each
clearing snapshot and resets the ring only once that read has returned a
response (section 8.1). Releases 1.2 and 2.0 behave alike here.

8. Test
=======

The scan ports and modes are listed below. In operation both test inputs
are 0.

=======  ===========  =============  ==========================================
mode     ``scan_en``  ``scan_mode``  use
=======  ===========  =============  ==========================================
func     0            0              operation
shift    1            1              scan shift on ``core_clk`` at up to
                                     100 MHz
capture  0            1              scan capture on ``core_clk`` at up to
                                     100 MHz
=======  ===========  =============  ==========================================

``scan_mode`` clocks the ring-domain registers from ``core_clk``, holds the
synchronized resets inactive, so the reset ports have no effect, and
disables the memories, whose read data are then unknown. Pattern
generation must treat the memories' read data as X sources and mask what
they reach. ``scan_en`` opens every clock gate and selects the scan input
of every scan flop. In capture the clock gates follow their enables.
``scan_en`` must be stable from one test period before the capture edge
until one period after it (dfa_engine interface, section 9). The first
flops of each chain, the ring side's 110 copies, shift and capture on the
falling edge of ``core_clk``, so ``scan_in`` and ``scan_en`` change only
while ``core_clk`` is low, ``scan_in`` at most 4 ns after the falling
edge. A shift cycle then moves every chain by one flop.

The eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Every flop
inverts, so a chain of odd length returns the complement of the bits
shifted in. Where a chain passes between leaf clusters of the clock tree,
a lockup latch (495 in all, named ``scan_lockup_*``) may sit between two
flops. It adds no shift cycle. The chains and their lengths are listed
below.

=====  ======  =====================
chain  flops   ``scan_out`` gives
=====  ======  =====================
0-4    1,299   the complement
5-7    1,298   the bits shifted in
=====  ======  =====================

The twelve flops of the six reset synchronizers and the 84 spare flops are
not on the chains, and the memories are not scanned. Shift and capture are signed off at 100 MHz
in both corners. Capture at 850 MHz (launch and capture at speed) was
not constrained or run.

9. Spare cells and metal-only fixes
===================================

The block holds 42 identical clusters of spare cells for a later fix in
metal alone (specification, section 15). Each cluster holds the cells
listed below, all RVT, with every input on the cluster's tie cell and
every output open.

=========================================================  =====
cells                                                      count
=========================================================  =====
INVx1                                                      3
BUFx2, NAND2x1, NOR2x1, SDFHx1                             2 each
NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1,       1 each
XOR2x2, XNOR2x2
TIELOx1 (tie of the cluster's inputs)                      1
=========================================================  =====

The clusters stand on a 30 um grid over the standard-cell area, out of
the macro halos and 3 um beyond them, the narrow gaps between macros, the
clock spine strip and the core edges. Every logic cell has a cluster
centre within 35 um by Manhattan distance. ``spare_cells.txt`` in the
hand-off lists every spare with its master, its lower left corner in um,
its orientation and its cluster. The cells are named
``spare_<cluster>_<kind>_<n>``, the tie cell ``spare_<cluster>_tie`` and
its net ``spare_<cluster>_tie_net``.

A metal-only fix keeps to the rules below.

1. Use the cluster nearest the changed logic, and a neighbouring one for
   a second fix. The spares are fixed and dont_touch, and so is the tie
   net: take dont_touch off the spares used and the tie net for the edit,
   and put it back after.
2. Take each used input off the tie net and connect it. Unused inputs
   stay on the tie net, and unused outputs stay open.
3. No cell moves or changes master, and no cell is added or removed, so
   every base-layer shape stays. Only wires of M2 to M5 and vias V1 to V4
   change, and the fillers stay. A changed net is routed again whole, so
   a fix connects to no net that has wires on M6 or above.
4. The detour through a cluster, both wire legs and the spare gates, may
   take at most 194 ps of setup slack at SS, which legs of up to 55 um
   and two spare stages allow (specification, section 15.3). Take a
   signal at the shallowest point of its buffer tree, and drive more than
   two loads from a BUFx2 of the cluster. The first leg also delays
   the other loads of the tapped driver. The repair stage's report
   ``6_spare_budget.rpt`` lists the endpoints with less slack, where a
   fix needs more than metal (45 in release 4.1, specification section
   15.9).
5. A spare flop takes its clock from a leaf net of its own clock, ungated
   or gated by the enable of the registers it joins, never from a trunk
   net. The skew at SS is 74.3 ps against 80, so a fix register near the
   latest sinks may take an earlier leaf, and the clock check of the fixed
   database decides. Registers of the ring domain are outside the scope
   of a metal fix, since they need more hold padding than a cluster
   holds.
6. With SE and SI left on the tie net a used spare flop is a register
   outside the chains, which pattern generation must treat as non-scan. A
   fix may link it into a chain (SE from the ``scan_en`` tree, SI and QN
   in the chain). Two fix flops then go on two different chains, which
   changes those chains' lengths and the scan files.
7. The fix's own settings list the spares that it uses
   (as ``eco/bypass_fix.tcl`` did in release 2.1), so that the spare
   check holds
   the rest to their ties. The fixed database is signed
   off again in full, with its placement, pins and clock tree checked
   unchanged against this release, and the fix's RTL checked for
   equivalence with the netlist.

9.1 Release 2.1 fix
-------------------

Releases 3.0 to 4.0 carry the bypass in their RTL, and every spare is free.
The fix of release 2.1 used the ten spares listed below. The reach is the
Manhattan distance from the spare to the farthest pin of the nets that it
serves (run 20).

================================  ==========================================
spare                             function
================================  ==========================================
``spare_x06y02_dff_0``            bypass register, on chain 6 between
                                  ``u_lookup.cache_valid[976]`` and
                                  ``[832]``, clock from the leaf of the ring
                                  control's handshake registers
``spare_x06y02_nand2_0``,         its next state
``_oai21_0``, ``_nor2_0``
``spare_x06y02_nand2_1``,         bypass into answer bit 1 on a CONTROL read
``_nor3_0``, ``_inv_0``,
``_nor2_1``
``spare_x07y03_nand2_0``,         the fill's write gated by bypass
``_inv_0``
================================  ==========================================

The fix changes the masks listed below against release 2.0, from the
layer-by-layer comparison of the two GDS files (``make fix_masks``). Every
other layer, M1 and the base layers included, is unchanged.

=====  ==================  ========
layer  changed polygons    area um2
=====  ==================  ========
M2     379                 2.174
V1     102                 0.033
M3     405                 1.572
V2     172                 0.056
M4     205                 2.787
V3     88                  0.038
M5     73                  2.674
V4     49                  0.028
=====  ==================  ========

10. Not run or not checked
==========================

- Capture at 850 MHz, and any test beyond the scan shift simulation
  through every chain. No pattern generation or fault coverage was run.
- Timing of shift and capture in the block's views, which hold the
  functional mode only.
- The memories' real timing, power and layout: the kit's memories are
  abstract, with typical-only views, so the memory paths, the power and the
  IR drop are estimates. Sign-off's DRC and LVS take the memories as their
  LEF pins.
- The block's drop with the chip's real supply bumps. The IR drop was
  computed with each rail fed at all its M9 pins.
- Timing of the block together with the top, with the top's parasitics
  over the block's pins.
- A core reset pulse shorter than the path from the reset synchronizer to
  the counters' clock gates, which the clear of the snapshot copies by the
  core reset answers, was argued from the timing report and not simulated
  with delays.
- The rules of section 9 rest on one fix (release 2.1), whose measured
  legs and detours section 15.3 now uses (runs/18, 24). No fix was made
  in the ring domain or on a path under the detour budget.
