.. ==================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ==================================================================

=============
Design review
=============

1. Scope
========

The plan was reviewed before design work against the requirements alone,
by reviews that had no part in it. Each review worked concrete cases through
the plan: ordinary operation, limits and mode changes, and the budgets. A
second review of the plan added the cases D1 to D5, and a review of the
first signed-off layout (run 06), which changed the clock and scan
structure, added L1 to L7. The change of release 1.1 (a capture mode, SRAM
clocks ahead of the registers, lockup latches in the chains and a slower
pad cell) was reviewed before the flow changed, against the requirements,
the specification and the planned change, and added C1 to C8. The clearing snapshot of release
1.2, made as an ECO on the routed database of release 1.1, was reviewed
against the requirements, the specification change, the RTL patch and the
ECO plan before the ECO was run, and added E1 to E4. The spare cells of
release 2.0 were reviewed against the requirements, the spare plan of the
specification (section 15) and the stepping plan before the spare scripts
were fixed, with cases measured on a trial layout of the new netlist
without spares, and added S1 to S9. The cache bypass fix of release 2.1
was reviewed against the requirements, the interface change (interface
specification, section 6.4) and the fix plan (specification, section
16.3) before the RTL patch and the spare mapping were written, with cases
measured on the routed database of release 2.0, and added R1 to R5. The
ring domain on both edges of release 3.0 (specification, section 10.4)
was reviewed against the requirements, the plan, the interface and the
RTL, constraints and scan scripts of release 2.1 before the RTL changed,
with small synthesis and shift simulation trials, and added B1 to B7. The
testbench of release 3.1 tested release 3.0 against the interface and
found the cases V1 to V4, which have the same form. The direct clear of
the node's command state in release 4.0 (specification, sections 8.2 and
10.4) was reviewed against the requirements, the specification and the
interface alone before the RTL changed, working each ring reset case edge
by edge at both least phases, and added N1 to N17. The plan of the 1 GHz
grade and its limits were reviewed against the requirements, the 850 MHz
limits, the timing budget and release 4.0's layout figures, and added G1
to G6. The grade's plan in the specification (sections 2, 10, 15.3 and
17), with the two changes held in reserve, was then reviewed against the
requirements, the specification and the interface alone, working the
reserve changes cycle by cycle, and added H1 to H16. Each finding below gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Bench runs are named by their ``+test`` plusarg.

2. Findings
===========

The findings and their fixes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The cache was filled only on a new id. A pattern whose sets lead back
       to existing ids never enters the cache, and every byte misses, about
       0.1 byte per cycle.
     - serious
     - The insert unit fills the cache on both outcomes.
     - ``workload`` (``hit_gbps`` at least 6.8) on patterns that loop on
       existing states
   * - R2
     - An accepting miss result had no reserved record entry. With
       ``match_ready`` low, four contexts fill the store and a parked
       context's result drops or overwrites a record.
     - serious
     - The record store takes two writes a cycle. Issue waits while free
       entries are fewer than the lookups in flight plus two, and a miss
       result is taken only while free entries exceed the lookups in flight.
     - ``backpressure``
   * - R3
     - A miss that found no free id waited for a 256-cycle flush, against a
       bound of 16 plus the active states.
     - serious
     - Valid bits are flops that clear in one cycle. The flush starts after
       the miss that took the last id has returned, so no miss waits for it.
     - ``flush``, and the miss bound asserted in every run
   * - R4
     - A table reload left cache entries and ids built from the old tables,
       and could start while a miss still read old rows.
     - serious
     - Table writes are refused unless the engine is disabled and idle.
       Setting enable clears the valid bits, starts an epoch with no held ids
       and ends every flow.
     - ``reload``
   * - R5
     - ``match_ready`` behind a port register repeats a record on each rise
       and loses one on each fall.
     - moderate
     - ``match_ready`` loads the output register directly.
     - ``backpressure`` (patterns 0, 1, 1, 0 and random)
   * - R6
     - A payload word offered at the first edge after ``core_rst_n`` falls
       was taken by the synchronously reset ready flop and lost.
     - moderate
     - The valid and ready outputs are ANDed with the output of their
       domain's reset synchronizer, asserted asynchronously.
     - ``core_reset`` (``payload_ready`` low at each fall of the core
       reset sweep), ``ring_reset`` (``ring_out_valid`` low from each fall
       of the ring reset sweep)
   * - R7
     - A ring read taken just before a core reset got no answer, and the
       master hangs.
     - moderate
     - A command taken when the core enters reset is answered by error 2.
     - ``core_reset`` (a read caught in the crossing, exactly one answer,
       and a read in each read trial of the core reset sweep)
   * - R8
     - "The first flit after a ring reset is taken" was false at the port,
       because the synchronizer delays the release by two edges.
     - moderate
     - The interface states the first cycle in port terms for each reset.
     - ``core_reset``, ``ring_reset`` (an access in exactly that cycle
       after every trial of the sweeps, and the one before it refused or
       dropped), ``random`` with seeds 2 and 3
   * - R9
     - Two contexts missing on one key could fill both ways of a set with
       that key and give an unrelated id.
     - moderate
     - A fill overwrites the way that holds its key. When both ways match,
       way 0 is used.
     - ``random`` (two contexts starting equal flows in the same cycle)
   * - R10
     - The ring clock's 300 ps uncertainty had been applied to setup only.
     - moderate
     - 300 ps applies to setup and hold, and ring-domain hold padding is
       budgeted. In shift a test clock mux clocks the ring domain from
       ``core_clk``.
     - sign-off ``sdc`` and ``slack`` in both modes
   * - R11
     - The clock trunk's double width (0.064 um) is not a legal width on M6
       or M7.
     - moderate
     - The trunk uses a non-default rule of 0.16 um width and wider spacing.
     - sign-off ``routing`` and ``drc``
   * - R12
     - M6 and M8 both run horizontally, so the upper grid joins the lower
       one only where straps happen to align.
     - moderate
     - Coarse vertical M7 straps under the M9 straps join M6 to M8.
     - sign-off ``grid`` and ``ir``
   * - R13
     - The issue rule and a later sentence disagreed by a cycle, and the
       second gives 0.8 byte per cycle from four contexts.
     - minor
     - One rule: picked at t, eligible again at t + 4.
     - ``workload``
   * - R14
     - Only narrow buses were said to make long hops, but the current set,
       reach row and T cross a memory column, and whole table rows would
       cross half the block.
     - minor
     - The three 256-bit buses cross one column, registered at both ends.
       Table words travel 32 bits wide to row staging registers beside the
       memories.
     - trial placement (run 03), congestion
   * - D1
     - Enable written 0 then 1 while a parked miss waits on a full record
       store. The 0-to-1 change clears the cache and held ids, and the old
       miss then fills its key with an id that the new epoch reallocates.
     - serious
     - A write that sets enable from 0 to 1 is refused with error 5 unless
       the engine is idle, with no byte, lookup, miss or fill left.
     - ``reload`` (re-enable during a back-pressured drain)
   * - D2
     - The flush cleared the valid bits one cycle after the last result,
       before that miss's fill was written, so the stale entry survived into
       the new epoch.
     - serious
     - The flush waits for the pending fill as well as for the lookups in
       flight. The pipeline model checks the order.
     - ``flush``, cache protocol models
   * - D3
     - The treatment of payload bytes outside a flow was not defined, for
       example after a core reset in mid-flow.
     - moderate
     - A word of a context with no open flow and no ``payload_start`` is
       taken and discarded with no lookup and no record. ``payload_end``
       travels with its byte.
     - ``core_reset``, ``random``
   * - D4
     - A short core reset could pass the ring side unseen, or reach its
       crossing logic asynchronously, and hang the node or lose a read's
       answer.
     - moderate
     - Each foreign reset is captured by a reset synchronizer of the
       observing domain, which stretches short pulses, and then passes a
       bit synchronizer. The core side also waits for the ring side to have
       seen its reset before it takes a command.
     - ``core_reset`` and ``ring_reset`` (sweeps with pulses from 0.4 ns
       to 45 ns at offsets across the ``ring_clk`` period)
   * - D5
     - A core reset landing near an edge can corrupt a memory write in
       progress, for example into the row of the start state.
     - moderate
     - A core reset leaves every table undefined, the memories and the start
       set included, and the host reloads them all before it sets enable.
     - ``core_reset`` (all tables reloaded after the reset)
   * - L1
     - In shift the ring domain took core_clk through the test clock mux,
       fed from a register tap, with the mux at the north edge and three
       levels of ring tree: the ring registers came at about 454 ps
       against 310 ps for the core (run 06). Every core-to-ring path needed
       about 150 ps of padding, 543 buffers, and 64 scan paths missed hold
       by up to 156 ps in run 05.
     - serious
     - The mux stands at the centre of the ring-domain registers and takes
       its own tap on the spine, the ring tree keeps one level of leaf
       buffers, and the tap is balanced in shift. The clock check covers
       both modes.
     - clock check in shift (323.2 ps, 64.6 ps at SS, run 07) and its
       failing case with the mux on a register leaf (422.8 ps)
   * - L2
     - The chains were stitched by location alone, so ring-domain flops sat
       anywhere in a chain. On the placed layout of run 06, chain 4 passed
       into the ring domain 36 times and chain 3 three times.
     - moderate
     - Each chain holds its share of the ring-domain flops as one segment.
       The floorplan check counts the segments.
     - floorplan check, which fails on the placed layout of run 06
   * - L3
     - The kit's Liberty keeps the hold check on SI whatever SE is, so in
       func every ring-domain scan path took the 300 ps uncertainty of the
       ring clock, and the core's scan paths were padded in func and again
       in shift: 1,810 and 2,137 buffers in run 06.
     - moderate
     - Func drops the hold check on SI between registers, because every
       scan flop takes SE from scan_en through buffers and pairs of
       inverters alone, which the floorplan check proves. Shift times those
       paths with the 8 ps of core_clk.
     - sign-off ``exceptions`` and ``constrained``, the floorplan check and
       its failing case with one SE taken off scan_en
   * - L4
     - Hold repair could add up to 40% of the instances and pad with any
       buffer, and run 06 took 11,849 buffers, 5,150 of them BUFx2 at
       11.2 ps a stage at FF, against a plan of 3,500.
     - moderate
     - Padding takes BUFx4 RVT alone (16.1 ps), and the block has a budget
       of 8,300 hold buffers, the ring domain's derived ceiling and the
       other classes as measured. Repair that would pass it stops the
       stage.
     - run 07: 7,505 buffers; the clock tree stage with a budget of 5,000
       stops with RSZ-0060
   * - L5
     - The timer passes no rising edge through a clock gate whose SE is
       held at 1, so in shift the layout flow neither timed nor repaired
       the gated registers, and the clock check read no arrival for them.
     - moderate
     - The layout's shift scenes and the clock check release scan_en, which
       only opens the gates. A sink without a finite arrival fails the
       clock check.
     - clock check in shift over 10,310 sinks (run 07)
   * - L6
     - Scan neighbours on different taps are clocked up to 30 ps apart at
       FF. A scan path into the later one needs padding: 648 endpoints and
       1,060 buffers at the clock tree stage in run 07's first layout.
     - minor
     - Each chain is reordered within eight flops by clock arrival at FF
       once the tree is built. 485 endpoints and 746 buffers remain,
       mostly where the derates on unshared branches take the margin.
     - run 07, hold padding report
   * - L7
     - Each SRAM input needs 50 ps of hold, and the SRAM clock pins are
       clocked about as late as the registers: 1,559 endpoints take 2,592
       buffers.
     - minor
     - None. Clocking the SRAMs from their taps' nets meets most of it, but
       moved the latest register tap from 329 to 358 ps, past the 350 ps
       limit. The class is part of the budget.
     - run 07, hold padding report
   * - C1
     - In capture ``scan_mode`` holds ``ce_in`` low, and a cycle without
       ``ce_in`` leaves the read data unknown (section 7). A pattern that
       loads the walk registers captures 256 bits of store read data into
       ``remaining_q`` and 512 more into ``reach_q`` and
       ``accumulator_q``, all unknown, and the L2 hit decision and the set
       compares behind them are unknown too.
     - serious
     - The memories' read data are X sources in capture. Pattern
       generation must mask the flops in their cones on unload. The
       interface specification (section 9) and the integration notes say
       so. The RTL is unchanged.
     - none in this project, the test program's task
   * - C2
     - The plan gave each SRAM clock pin a leaf buffer of its own fed from
       its tap. The pin is 25 fF, as much as 48 flop clock pins, so taking
       it off the shared leaf also speeds up the registers left there, and
       the SRAM gains at most 10 ps on its launching registers. The SRAM
       padding would stay near 2,160 buffers.
     - serious
     - Each SRAM clock driver is fed from a rib, ahead of the taps and
       their delay chains, and delayed in steps of about 12 ps to a lead
       of 60 ps at SS before the latest register tap.
     - run 09, SRAM class and clock check; run 10
   * - C3
     - A delay on the staging registers' clock gates, sized at FF, roughly
       doubles at SS. Two stages give 36.8 ps at FF and 62.4 ps at SS,
       against 26.8 ps of insertion headroom and 15.4 ps of skew headroom
       at SS in run 07.
     - moderate
     - No register is clocked later. The SRAM lead is set at SS, where the
       skew bound binds, and the clock check runs in every mode at SS and
       FF over every sink, SRAM clock pins included.
     - clock check, run 10
   * - C4
     - The pad cell was chosen at FF. At SS BUFx4 SRAM threshold takes
       48.0 ps a stage against 35.0 ps for BUFx4 RVT, so a payload input
       that needs three stages loses 40.9 ps more of its 576 ps setup
       budget.
     - moderate
     - None. The pad cell serves every class. Port paths padded for hold
       are short, and their setup slack at SS is checked by sign-off.
     - sign-off ``slack``, run 10
   * - C5
     - Sign-off rejects any latch that is not listed by name, and the plan
       listed none. Capture also needs its reset crossings judged.
     - moderate
     - The latches are named ``scan_lockup_*`` and listed with a reason.
       The reset and synchronizer entries hold in every mode, capture
       included. A first layout put a latch behind a synchronizer's first
       stage, which ``crossings`` failed, so links out of a first stage
       keep their padding.
     - sign-off ``structure`` and ``crossings``, run 10
   * - C6
     - The plan placed the shift hold misses where a chain passes into a
       flop clocked earlier. A hold miss is the other way, into a flop
       clocked more than about 10 ps later at FF.
     - minor
     - Links take a latch by their hold slack in shift and capture at FF,
       whatever the direction. The specification (section 12) states the
       direction.
     - run 09
   * - C7
     - ``scan_en`` is held constant in shift (1) and in capture (0), so its
       4.0 ns port budget times nothing, and its change between shift and
       capture is timed in no mode.
     - minor
     - The interface specification (section 9) requires ``scan_en`` to be
       stable from one test period before the capture edge until one
       period after it. The delay of its buffer tree is not timed.
     - none, a requirement on the tester
   * - C8
     - The specification named four reset synchronizers and eight flops
       left off the chains. The RTL has six, two of them copies that gate
       ``payload_ready``, ``match_valid`` and ``ring_out_valid``, and so
       twelve such flops.
     - minor
     - The specification (sections 8.2 and 12) and the integration notes
       list all six.
     - floorplan check: 10,278 of 10,290 registers on the chains (run 10)
   * - E1
     - The planned search for changed registers compared the two
       synthesized netlists on 4,096 random words. The clear needs 15 leaf
       bits at one value (decode, ``command_data[0]`` and the handshake),
       so a word sets it with a chance of 2\ :sup:`-15`. The committed seed
       found no changed register, and seven of eight other seeds none.
     - serious
     - Every register input that the random words leave equal goes to an
       SMT solver (z3), which decided all 13,450 of them. The search finds
       the 390 inputs that the patch changes: 192 counter bits, 6 counter
       clock gate enables and 192 snapshot bits (after E2).
     - ECO patch report, run 11, and sign-off ``equiv`` of the ECO
       configuration, run 13
   * - E2
     - The snapshot copies had no reset term and relied on a reset that
       spans two edges. A ``core_rst_n`` pulse of 100 ps that ends about
       600 ps before an edge reaches the counters' clock gate enables too
       late for that edge (675 ps from ``release_n``). The next edge then
       clears the counters and copies their old values, and COUNTERS read
       non-zero after the reset.
     - moderate
     - The RTL patch clears the copies on the core reset too. This adds the
       192 snapshot bits to the patch.
     - ``snapshot_bypass`` (clearing snapshot caught by a core reset,
       COUNTERS read 0), ``core_reset`` (snapshot trials of the sweep); the
       gate-delay case is argued, not simulated
   * - E3
     - Section 8.1 told the host to wait ten ring cycles after sending a
       clearing snapshot before a ring reset. The ten cycles of section 5.3
       count from when the node takes the command, and each node before it
       adds two ring cycles. A flit for a node seven hops on is dropped
       upstream, and the host counts a snapshot that never happened. The
       core side can also see the reset three edges after it falls, not
       two.
     - moderate
     - The host reads a register of the node after a clearing snapshot and
       resets the ring only once the read has returned a response. Section
       8.1 says two or three edges.
     - ``snapshot_bypass`` (ring reset at eight offsets after the take
       edge, both outcomes seen), ``ring_reset`` (snapshot trials of the
       sweep)
   * - E4
     - The ECO design named a ``snapshot`` run, but no bench patch existed,
       so the copied frozen bench failed with an unknown test, and the plan
       had no test of the change.
     - moderate
     - A bench and reference model patch in ``eco/``, written from the
       interface specification, adds the ``snapshot`` run and clearing
       snapshots in the random runs. The frozen bench runs on the patched
       RTL as an extra bench.
     - ``snapshot_bypass``, ``random``, since release 2.0 in the bench
       itself
   * - S1
     - The keep-outs of the first plan broke the distance rule. The
       follow and store channels are 29.98 um between macros, 19.98 um
       between the keep-outs, under the 20 um narrow-channel limit, so no
       cluster stood in them: 29 clusters, 5,621 logic cells over 35 um,
       the worst 95.3 um. With the channels allowed, the strip north of
       the reach macro, the W4 to W5 gap and the strip beside the cache
       banks still had 648 cells over 35 um.
     - high
     - A narrow channel is a gap under 8 um between two macro halos (the
       W2 to W3 gap and the stack gaps). Clusters keep 3 um clear of the
       halos. The plan then gives 42 clusters with every logic cell within
       33.6 um on the placed design of release 2.0.
     - spare check ``reach`` and ``keep-outs`` on the placed and routed
       design, case ``far`` (three clusters removed)
   * - S2
     - The scan shift simulation's chain tracer requires every SDFH flop
       on a chain, so the 84 tied spare flops stop it before it runs.
     - high
     - The tracer, the floorplan check and the chain reorder leave off the
       chains only free spares, flops whose every input is on a spare tie
       net, whatever their names. A spare that a fix wires in meets every
       scan rule.
     - ``make scan_sim`` on the placed and routed design, spare check
       case ``chained``
   * - S3
     - The detour derivation took the spare gate at 20 ps input slew (25
       ps). At the 100 ps slew after a leg the gate takes 33 ps (INVx1)
       to 73 ps (XOR2x2), and the load cell is slower too. A placed timing
       run with two 38 um legs gave a detour of 144 to 151 ps, against the
       118 ps allowed. The first leg also delays the tapped driver's other
       loads by up to 45 ps.
     - high
     - Section 15.3 derives the rule from the measured detour and the
       other loads of the tapped net, with a budget of an eighth of the
       period (147 ps at SS), and keeps 35 um. The repair stage reports
       the endpoints whose setup slack is under the budget, where a fix
       needs more than metal.
     - two-leg timing of each spare kind (review measurement), report of
       the endpoints under the budget on the routed design
   * - S4
     - A fix register was to take the nearest leaf clock net. 86% of the
       flops are on gated leaves, whose enables are unrelated. Six of 36
       cluster sites have no ungated leaf within 35 um (the worst 81.6
       um). A stub on a BUFx4 leaf near the latest sink adds about 13 ps
       against 3.7 ps of skew margin on the trial layout.
     - high
     - A fix register takes an ungated leaf of its own clock, or a gated
       leaf of its own enable, chosen so that the leaf's arrival plus the
       stub stays within the clock limits, and the fixed database's clock
       check decides. The proposal to clock the spare flops in the base
       layers was not taken: the spare flops stay off the tree, so that
       the tree is balanced and signed off without them and they add no
       clock load or power.
     - own clock check on the fixed database of release 2.1 (run 20),
       section 15.6 and integration notes, section 9
   * - S5
     - A fix register in the ring domain needs up to 300 ps of hold
       padding for the ring clock's uncertainty, and a cluster's cells
       give about 35 to 60 ps.
     - moderate
     - Section 15.1 takes ring-domain registers out of the scope of a
       metal fix. Logic changes in the ring domain and registers of the
       core side of the ring stay in scope.
     - none, scope stated
   * - S6
     - The stepping plan reused the ECO scripts of release 1.2 for a
       metal-only fix. Those remove fillers, add cells and pad hold, which
       changes the base layers.
     - moderate
     - A metal-only fix is a stage of its own that only rewires spares
       and routes, keeps every cell and filler, and is signed off with
       its base layers and placement held against release 2.0. It reuses
       the incremental routing with the clock nets held of the ECO stage.
     - the configuration of the fix (release 2.1)
   * - S7
     - The spare check could not tell a used spare from a free one, so it
       fails by construction once a fix uses one, and name-based scan
       exclusions would let a used spare flop with wrong scan wiring pass.
       Two fix flops on one chain break the rule of equal chains.
     - moderate
     - Spares are free when every input is on the tie net. The spare
       check reads a list of used spares (empty in release 2.0), which
       must not be free and need not be tied. Fix flops linked into the
       chains go on two different chains.
     - spare check cases ``untied`` and ``chained``, integration notes,
       section 9
   * - S8
     - One cluster cannot rebuild an OA332x1, the netlist's second most
       common gate, since that takes three three-input NORs.
     - low
     - Section 15.2 states that an OA332 or OA331 is rebuilt from two
       clusters. The mix stays.
     - none, stated
   * - S9
     - Clusters fixed before the tree stage push trunk taps of release 1.1
       (tap 2_3 and tap 6_1 on the trial) away from their sink centres.
     - low
     - No change. The tap places follow the sinks of each netlist, and the
       trunk's structure, cells and rule are those of release 1.1. The
       taps are balanced in every run. Run 23 found every tap of release
       2.0 within 1.4 um of the centre of its loads, so the clusters did
       not raise its skew, which came from the trunk's estimate and from
       delay buffers past the aim.
     - spare check ``keep-outs`` (trunk cells clear of the clusters), own
       clock check in every mode and corner, run 23
   * - R1
     - The plan reroutes each changed net on M2 to M5 and holds M6, but
       two nets that gain a pin carry M6 in release 2.0: command data bit
       1 (a 35.2 um M6 run) and the buffered reset term. The router takes
       a changed net up whole, so M6 and V5 would change.
     - moderate
     - The mapping touches no net with wires above M5. The register loads
       the answer word's next bit, which equals command data bit 1 under
       the CONTROL write select, and the inverted reset term of the same
       tree, through a NAND2, an OAI21 and a NOR2 of the cluster.
     - sign-off ``frozen`` of the fix (M6 to M9 and V5 to V8 held),
       equivalence of the fix
   * - R2
     - The used spares are on no list, so the spare check of the fixed
       database would fail on every rewired pin and on the flop's clock.
     - low
     - The fix's settings (``eco/bypass_fix.tcl``) list the ten spares, and
       the check of the fixed database reads them.
     - own check ``spares`` of the fix and its case ``used_tied``
   * - R3
     - The plan gives legs of about 12 um, but command data to the cluster
       is 51 um, the register output to the second cluster 53 um and each
       scan link 33 um, over the 37 um of section 15.3.
     - low
     - The documents give the measured legs and the slack that covers them
       (at least 389 ps on the paths joined, crossings within their
       1,176 ps bound).
     - run 18, paths through each used spare
   * - R4
     - The plan places the leaf in a sink range of 158 to 313 ps, whose
       low end is the ring domain's reset synchronizer. The clock check
       measures 254.3 to 332.5 ps.
     - low
     - Section 16.3 quotes the clock check's range. The leaf holds neither
       extreme.
     - own clock check of the fix in every mode and corner
   * - R5
     - Interface section 6.4 names internal signals and a cycle that the
       ports do not show, bounds queued misses by the uncontended bound,
       says the hits counter stays at 0 whatever the cache holds, and
       leaves out the two-write case (bypass, then enable with bit 1
       clear).
     - low
     - Section 6.4 gives only port outcomes, the queued case and the
       two-write case. The cycle detail moved to specification section
       4.5.
     - ``snapshot_bypass``, which runs the bypass sequences
   * - B1
     - The synthesis script bars DFFLQN, so a falling-edge copy maps to an
       SDFH behind an INVx1 on its clock. With DFFLQN allowed, the layout's
       swap matches only DFFHQN and leaves the 110 copies unscanned with a
       note, and neither the floorplan check nor the chain list notices.
     - serious
     - DFFLQN is allowed, the swap takes DFFLQN to SDFL and stops on any
       flop without a twin other than the reset synchronizers' twelve, and
       the chain list knows SDFL.
     - synthesis cell report (110 DFFLQNx1), ``scan_replace`` log, own
       check ``scan_shift``
   * - B2
     - The stitch splices each chain's ring segment, sorted by height,
       between two core flops, so a rising-edge flop can precede a copy. A
       trial chain of scan input, rising flop, two SDFL and a core flop
       gave 10 of 21 bits right, since the first pair shifts as one stage.
     - serious
     - Each chain starts with its ring segment, copies first, then the
       ring's rising-edge flops, then the core flops. The floorplan check
       misses any link from a rising-edge to a falling-edge flop.
     - own check ``floorplan`` and its case ``scan_edge``, own check
       ``scan_shift``
   * - B3
     - The reorder after the tree splits chains by domain only. On a run
       of six copies and six rising flops it gave four rising-to-falling
       links, and it reads the rising arrival for a falling-edge flop.
     - serious
     - The reorder holds the boundary between the copies and the rising
       flops like a segment end, and reads the falling arrival of a copy.
     - own check ``floorplan`` on the tree stage and the routed database
   * - B4
     - The shift simulation reads the chains and drives ``scan_in`` at the
       falling edge, where the copies change, so a correct chain fails at
       position 0.
     - moderate
     - The simulation reads and drives a quarter period into the low
       phase.
     - own check ``scan_shift`` and its cases
   * - B5
     - The shift constraints let ``scan_in`` change up to 4 ns after the
       rising edge, and the head copy samples it at 5 ns. A tester that
       drops ``scan_en`` 4 ns after the last rising shift edge makes every
       copy load D.
     - moderate
     - ``scan_in`` and ``scan_en`` change only while ``core_clk`` is low
       (interface, section 9), and ``scan_in`` is timed from the falling
       edge in every mode.
     - sign-off ``slack`` and ``sdc`` in shift and capture
   * - B6
     - The half-period budget assumes a duty cycle that no constraint or
       document carries, and the functional clock has the default 50%
       waveform.
     - minor
     - The interface and the integration notes require each phase of
       ``ring_clk`` to last at least 4 ns, and the functional constraints
       add 1 ns to the setup uncertainty of the half-period paths.
     - sign-off ``slack`` in func
   * - B7
     - Specification section 12 still says every flop becomes an SDFH and
       each chain passes between the trees twice, against section 10.4.
     - low
     - Section 12 gives the copies, the chain order and the single pass.
     - document
   * - V1
     - Section 10.4 held that a command which the node still takes after
       a ring reset falls is carried out in full or not at all with no
       answer, and that the ports behave as interface section 7 states. A
       pulse of 0.4 ns that falls 5.1 ns after a rising edge and rises in
       the same low phase lets the node take the command of the flit
       before it. The core side has by then seen the reset and its end,
       takes the request about 8 ns after the fall, and its acknowledge
       keeps the node busy, so the read in the first flit after the
       release gets error 1. Interface sections 7.3 and 8.1 promised
       neither.
     - moderate
     - Release 3.1 stated both cases in the interface (sections 7.3 and
       8.1), since its RTL was frozen. Release 4.0 clears the node's
       command state with the synchronized reset as well as its copy
       (specification, section 10.4), and the interface states the
       release 2.1 behaviour again (N1 to N17).
     - ``ring_reset`` (the sweep at 5 ns phases), ``random`` with seeds 2
       and 3 (4 ns high and 4 ns low phase), runs 26 and 30
   * - V2
     - Interface section 6.2 lets a row take effect with the words 0 to 6
       written last. Neither reset clears those words, and a shift in test
       mode loads them with chain data, so a host that writes only word 7
       of the first row after test mode stores scan data.
     - low
     - Section 6.2 requires the first row of each table after power-up
       and after test mode to hold all eight words.
     - ``reload`` (a shift in test mode, both resets, the tables loaded
       again), run 27
   * - V3
     - Interface section 4.3 said lookups stop when the record store is
       full. They stop while its free entries are fewer than the lookups
       under way plus two (specification, section 4.3), one or two entries
       earlier.
     - low
     - Section 4.3 gives the reservation.
     - ``flush`` (the flush window counts bytes and hits behind a held
       match port), run 27
   * - V4
     - Two RTL branches are reached by no input sequence: the zero field
       of the fill when way 1 is filled while way 0 is invalid (a set's way
       1 becomes valid only after way 0, and valid flops clear only all
       together), and a counter step of 3 (at most two records a cycle).
     - low
     - Release 4.0 drops both arms.
     - coverage list, runs 27 and 30
   * - N1
     - The testbench of release 3.1 accepted the release 3.0 outcome. With
       a CONTROL write in the flit of edge k and a pulse from 6.0 to 8.0 ns
       after edge k, the node takes the write at edge k + 1 without the
       direct clear, the core side carries it out after it has seen the
       reset end, and the read in the first flit after the release gets
       error 1, which the bench excused. A mutant that drops the direct
       clear would survive.
     - moderate
     - The ``ring_reset`` checks require that the command of the flit taken
       at the last rising edge before the fall is never carried out in
       either phase, and that the first flit after the release gets the
       answer of interface section 5.3 (error 3 for its read of
       SNAPSHOT), never error 1. Specification section 13.2 states both.
     - ``ring_reset``, ``random`` with seeds 2 and 3, run 30 (they fail on
       the RTL of release 3.0 at the 0.8 ns pulse)
   * - N2
     - A fall that comes less than the delay of the reset into the command
       state (W) before a rising edge counts as a fall after that edge. The
       hold padding of the new paths makes W about 1 ns at SS, not tens of
       picoseconds. The core side must then see a request raised at that
       edge before it can see the reset end, at least two core periods
       after the rise, so W, the clock-to-output of ``request`` and the
       crossing delay must add up to less than 2,352 ps.
     - moderate
     - The paths keep their padding, like the synchronizer hops. The
       specification (section 10.4) gives W and the crossing delay as
       measured at SS, and interface section 8.1 gives the window in
       nanoseconds. A hold exception on the three paths, which their
       clear through the copy at the release edge would justify, was not
       taken, since the sum stays about 1 ns under the bound.
     - timing reports of the final layout, run 32
   * - N3
     - Specification section 10.3 lists no class for the new paths, and its
       budget of 3,100 buffers was derived for the netlist of release 3.0.
       The cell-area goal is not among the targets of section 2.
     - low
     - Section 10.3 names the group and gives its measured padding,
       section 2 gives the goal.
     - ``make hold_padding``, run 32
   * - N4
     - Section 10.4 said that the direct term is inactive from the second
       rising edge after the release. It is still active at that edge,
       where the synchronized reset is released, and first inactive at the
       third, which takes the first flit.
     - low
     - Sentence corrected.
     - ``ring_reset`` (first flit after the release served)
   * - N5
     - In func the clear through the copy is implied by the direct clear,
       because the synchronized reset rises only just after a rising edge.
       A mutant that drops the copy term from the command state changes no
       RTL simulation.
     - low
     - Section 10.4 states it. The copy term stays for capture, where the
       synchronized reset is held high, and for the release edge.
     - none, an equivalent mutant if drawn
   * - N6
     - Sections 8.2, 10.4, 14, 16 and the release 3.1 table still
       described the old clear or named no release 4.0, and section 10.4
       said that the nine same-edge paths have at most one gate.
     - low
     - Sections corrected, section 16.6 added.
     - none, documents only
   * - N7
     - A rise of ``ring_rst_n`` within the recovery time of a rising edge
       can release the synchronizer one edge later, so the first flit is
       the one at the fourth edge. The interface gives exact edge counts
       for the rise.
     - low
     - Interface section 7.1 states that such a rise can count as a rise
       after that edge.
     - none, zero-delay simulation cannot place it
   * - N8
     - A read whose answer waits for an empty slot when ``ring_rst_n``
       falls gets no answer, which interface section 5.3 (exactly one
       answer for a read) did not allow, and a flit that is on ``ring_out``
       at the fall is cut short.
     - low
     - Interface sections 5.3 and 7.3 state both.
     - ``ring_reset`` (reads four to eight flits before the fall on a full
       ring, answer waiting), run 30
   * - N9
     - An acknowledge that the core side raised before it saw the reset can
       still be high at the node at the third edge after the release.
       Section 8.3 did not say that the node takes an answer only while its
       request is high, so the abandoned read could have been answered.
     - low
     - Section 8.3 states the rule, which the RTL already follows.
     - ``ring_reset`` (a read carried out before a 0.4 ns pulse 7.8 to 8.2
       ns after its deciding edge), run 30
   * - N10
     - The core side arms again only after it has seen ``request`` low, so
       every statement on the ring reset holds only while ``core_clk``
       runs.
     - low
     - Interface section 7.3 states it.
     - none, a system rule
   * - N11
     - A pulse on ``ring_rst_n`` narrower than the clear pulse of the
       synchronizer flops can be seen by one side and not the other.
     - low
     - Interface section 7.1 gives a least pulse width of 0.2 ns, about four
       times the flops' minimum clear pulse at SS.
     - none, the bench pulses are 0.4 ns and wider
   * - N12
     - The documents did not say that a ring reset leaves the ring side's
       two synchronizers running, which decides whether the first flit
       after a ring reset alone gets error 2.
     - low
     - Section 10.4 states it.
     - ``ring_reset`` (first flit served with the core running)
   * - N13
     - The outcome of a command caught first by a core reset and then by a
       ring reset before its error 2 has left is not listed.
     - low
     - Interface section 8 lists it: error 2, its normal answer, or no
       answer.
     - ``core_reset`` (both resets on one read, in either order), run 30
   * - N14
     - ``ring_out_valid`` can pulse for a few tens of picoseconds after the
       release edge, when the port reset releases at the edge at which the
       output register clears. The cause dates from release 3.0.
     - low
     - Interface section 5.2 states that the ring outputs are sampled only
       at rising edges of ``ring_clk``. No RTL change in this stepping.
     - none, zero-delay simulation cannot show it
   * - N15
     - In test mode the synchronized reset is held high, so the direct
       clear cannot be tested by scan, and leaving test mode with
       ``ring_rst_n`` high shows scanned values on ``ring_out`` until the
       reset.
     - low
     - Specification section 12 and interface section 9 state both.
     - ``reload`` (test mode, then both resets)
   * - N16
     - The need for a ring reset after power-up is not stated, and
       ``request`` is unknown until one.
     - low
     - Interface section 7.1 states it.
     - own check ``reset_unknown``
   * - N17
     - The interface bounds each phase of ``ring_clk`` but not its
       period, so 4 ns high and 4 ns low was undefined.
     - low
     - Interface section 3 gives the 10 ns period.
     - none
   * - G1
     - L1 of the hit loop (``l1_byte`` into a cache bank address) has
       +138.9 ps at 1.176 ns, so about -37 ps at 1.000 ns by sign-off and
       down to -57 ps by the layout's timer, and no stage can be added to
       the four-cycle loop.
     - serious
     - Specification section 17 names the stage and the levers. The trial
       layout measured it before any change: synthesized and repaired at
       1.000 ns, L1 has +58.6 ps at global route, so no RTL change is
       planned. The class map read at the FIFO head is specified in reserve
       (section 17.5).
     - run 34, then the grade's sign-off ``slack``
   * - G2
     - The bucket to store address and the 256-bit compare fail by about 27
       and 33 ps at 1.000 ns, and an added stage changes both grades' RTL
       and spends miss slack in both.
     - moderate
     - Section 17.3 plans timing repair at global route. In the trial the
       bucket to store address misses by 6.8 ps at global route and the
       compare passes. The stage is held in reserve (section 17.5), paid
       from the 7 cycles of miss slack in both grades.
     - run 34, then ``miss`` (``miss_slack_cycles``) and sign-off ``slack``
       of both grades
   * - G3
     - ``match_ready`` into the match FIFO's read pointer uses about 412 ps
       of the 400 ps that the 530 ps input budget leaves at 1.000 ns.
     - moderate
     - Sections 10.2 and 17.4 state the budget, and the limit stays. The
       trial missed by 13.3 ps before the tree stage's repair and passes
       after it.
     - run 34, then the grade's sign-off ``ports`` and ``slack``
   * - G4
     - A spare detour budget of a sixth of the period is 167 ps at
       1.000 ns, under the measured 185 to 194 ps of a fix, so endpoints
       between the two would pass the screen and fail a fix.
     - low
     - The budget is the measured 194 ps in both grades (section 15.3), in
       the settings from release 4.1.
     - the repair stage's budget report, run 36, and the grade's spare
       check
   * - G5
     - The grade's limits drop the cell-area goal, so a return of release
       2.1's ring padding would pass unnoticed.
     - low
     - The grade's sizing is its cost and is reported against the 850 MHz
       grade, which keeps its goal on the same RTL (section 17.7).
     - run 34 (130 um\ :sup:`2` more design area at the tree stage), the
       grade's run record
   * - G6
     - The bench cannot run at 1.000 ns. Its ring edges fall at
       3.37 + 10k ns, each 0.13 ns before a core edge, so the loop on
       ``core_gap < 0.3`` in ``ring_reset_catch_write`` never ends and the
       ``ring_reset`` run hangs with simulated time stopped.
     - serious
     - The bench runs at any core period from 1.000 to 1.176 ns, with a
       ring clock that drifts against the core clock and phase waits that
       fail by name after a stated bound.
     - run 35, ``ring_reset`` at 1.000 ns and the grade's bench check
   * - H1
     - The trial's tree stage estimate (440.4 ps, 106.1 ps), scaled by the
       offsets between release 4.0's estimate and its routed tree, projects
       340.0 ps of insertion delay and 82.6 ps of skew, over the limit,
       and no layout of the grade has routed its clock.
     - moderate
     - Specification section 17.2 gives the projection beside the one from
       the extraction rules (336.5 ps, 67.0 ps), which foretold release
       4.0's routed tree within 6.2 and 0.3 ps, and names the skew the
       grade's first physical risk. The closure routes the clock first
       and derives the budgets from it (17.8).
     - run 34, then the grade's clock check after routing
   * - H2
     - The spine figures are given at the trunk buffers, while skew is
       measured at the sinks, and the SRAM lead trades hold against setup
       into the SRAMs, which differ between the grades.
     - moderate
     - ``tap_arrivals`` gives the sinks too. As balanced the estimate reads
       the SRAM clocks 24 ps late and the skew 10 ps low, and from the
       extraction rules within 6.2 ps of insertion and 0.3 ps of skew
       (section 17.6). The lead is checked on each grade's netlist against
       its hold padding and its setup into the SRAMs.
     - run 34, then ``make tap_arrivals`` and the clock check on both
       grades' layouts
   * - H3
     - Section 17.6 named run 34 as the source of the spine figures, which
       come from release 4.0's routed database, and its 26.3 ps did not
       match section 9.5's 30 ps.
     - low
     - Section 17.6 names run 33's build and sign-off's SS extraction, and
       explains that 9.5's figure was taken at the registers against the
       layout's own extraction.
     - run 34
   * - H4
     - The budgets of section 10.1 left out the SRAM clock lead, which
       takes 22 ps from a path into an SRAM from the mean register arrival
       and up to 74.3 ps from the latest tap.
     - moderate
     - Both tables of section 10.1 carry the lead as a row (+22 ps out of
       an SRAM, -22 ps into one) with the worst case stated.
     - sign-off ``slack`` of both grades on the SRAM address classes
   * - H5
     - The plan did not say that the grade's bench runs use the 1.000 ns
       core clock, without which ``hit_gbps`` cannot reach 7.99 Gb/s and
       the reset sweeps test the wrong ratio of periods.
     - moderate
     - Section 17.1 states that the sign-off command gives every run of the
       grade ``+period_ns=1.0`` and that each run has a ring period of its
       own. The bench takes its times from the periods that run.
     - run 35, the grade's bench check
   * - H6
     - The interface gave only 850 MHz figures, and the reset fall window
       of section 8.1 and the bound of specification 10.4 (two core
       periods) hold release 4.0's layout and period alone.
     - moderate
     - Interface section 3 lists both grades' clocks, hit rates and bypass
       rates, 6.4 and 9 name both, and 8.1 and specification 10.4 give the
       grade's bound of 2,000 ps with its margin to be measured on its own
       layout.
     - the grade's closure (reset paths on its layout, ``ring_reset`` at
       1.000 ns)
   * - H7
     - The write read of the head-class change took its condition from the
       FIFO after the cycle's pops, which brings the L0 grant into 48 load
       enables for nothing, since the pop read loads the same class a cycle
       later.
     - moderate
     - The write read fires only on a FIFO whose registered level is 0, and
       the pop read maps the FIFO as it stands after the pop edge. Both
       reads join the paths to watch if the change is taken (section
       17.5).
     - a directed case of one byte popped while a word is written, and the
       mutant draw, if the change is taken
   * - H8
     - The head-class change costs 100 to 150 um\ :sup:`2` against the
       105.7 um\ :sup:`2` left under the 850 MHz grade's goal, and the plan
       both shared it and deferred it.
     - moderate
     - Section 17.5 takes the change only if the 850 MHz grade, laid out
       with the shared fixes, leaves its synthesized cost under the goal. A
       per-grade parameter is ruled out because the bench sets none.
     - the 850 MHz grade's cell area after the shared fixes
   * - H9
     - The miss-path stage delays every miss record by one cycle, so it
       does not keep the ports cycle for cycle, and sections 4.5, 5.6 and
       13.2 and the bench's cycle-aimed cases would no longer hold.
     - moderate
     - Section 17.5 states the delay, lists the sections, the model and
       the directed cases that change with the stage, and asks for
       coverage points on the re-aimed cases.
     - ``miss`` (``miss_slack_cycles`` 6), ``snapshot_bypass`` and
       ``flush``, if the stage is taken
   * - H10
     - The pipeline model of section 13.3 was not updated for either
       reserve change.
     - low
     - Section 17.5 lists the model among what changes with each.
     - ``make model``, if a change is taken
   * - H11
     - The reason given for timing ``scan_in`` from the rising edge in func
       (as ``scan_en`` and ``scan_mode``) does not hold, though the timing
       meets the rule.
     - low
     - Section 17.3 gives the input delay for each grade (400 and 471 ps)
       and keeps the falling edge for shift and capture.
     - sign-off ``sdc`` and ``slack`` of both grades
   * - H12
     - Section 17.5 described a word taken in the cycle of a class map
       write, which cannot happen while the engine is disabled.
     - low
     - The sentence gives the case that does occur, the first word after
       enabling, mapped by the write read with the loaded map.
     - ``reload``
   * - H13
     - The detour budget read 196 ps in sections 15.9 and 16.4, and the
       grade's endpoints under 194 ps were not reported.
     - low
     - Section 15.9 gives release 4.1's endpoints under 194 ps. Section
       17.7 states that most hit-path classes of the grade fall under the
       budget and that its closure lists them by unit.
     - the repair stage's budget report, run 36
   * - H14
     - The plan gave no IR drop projection for the grade, whose power
       rises by 1.176 on the same grid.
     - low
     - Section 17.7 projects 0.96% and 0.65% from release 4.0's 0.82% and
       0.55%.
     - the grade's sign-off ``ir``
   * - H15
     - The estimate change was placed in a hook under ``tools/``, while
       layout settings belong in the stage's script.
     - low
     - Section 17.6 puts it in the tree stage's script as OpenROAD's
       ``set_layer_rc`` where that gives the same arrivals, and sources the
       hook, which holds the router's own command, only otherwise.
     - the grade's closure
   * - H16
     - Figures: the skew difference was 8.3 ps against "within 8 ps", the
       stop at global route read -148.0 ps beside a class table of
       -147.6 ps, and the rule on input paths was cited from interface
       section 4.
     - low
     - Section 17.2 gives both global route figures and the clock figures
       anew, and section 17.4 cites interface section 3. The die area limit
       is the locked 43,306.3 um\ :sup:`2` against the die's 43,306.2.
     - none
