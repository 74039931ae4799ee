.. ==================================================================
.. 16_mutant_seeds.rst
.. Mutant draws with other seeds and the reset edge through the select
.. ==================================================================

================================
16 Mutant draws with other seeds
================================

1. Runs
=======

The mutants check was run on commit 9ad260f with the seeds 1 to 8 and with
the default draw, each into its own folder under ``build/``. The runs went
two at a time in the order 1 and 2, 3 and 4, 5 and 6, 7 and 8, and the
default draw ran beside the bench check of the RTL. The commands were::

    signoff run signoff/dfa_engine.toml --only mutants --seed N --out build/mutants_seedN
    signoff run signoff/dfa_engine.toml --only mutants --out build/mutants_default
    signoff run signoff/dfa_engine.toml --only bench --out build/bench_check

The design, the bench, the configuration and the draws were left as they
are, and no module was put under ``[[mutants.keep]]``. From each folder
``report.json``, ``mutants/mutated.v`` and the logs and command lines under
``mutants/bench0`` were read, and for the draws with a reset behind a
select also the C++ that Verilator generated there. The traces of section
3 were rerun in a scratch folder outside the project. Each wall time was
taken with one other run beside it.

2. Results
==========

The table below gives each draw's no-mutant runs, its score from
``report.json`` and the wall time of the command. A draw whose no-mutant
run fails ends the check as an error before any mutant is run, so it has
no score. The report names only the first failing run, and the other
failing runs are taken from the ``BENCH FAIL`` lines of
``mutants/bench0/test=*.log``.

=======  =========  ==============================  =======  =======  ======
draw     no mutant  failing runs, time in ns        all      control  wall s
=======  =========  ==============================  =======  =======  ======
seed 1   12 pass    none                            25 / 30  16 / 20  198.0
seed 2   9 pass     ring_reset 7,316.480,           not run  not run  45.5
                    random,seed=3 51,607.880,
                    snapshot 143,605.680
seed 3   12 pass    none                            27 / 30  20 / 20  193.2
seed 4   12 pass    none                            25 / 30  20 / 20  200.5
seed 5   9 pass     ring_reset 7,316.480,           not run  not run  42.3
                    random,seed=3 51,607.880,
                    snapshot 143,605.680
seed 6   11 pass    errors 22,138.370               not run  not run  45.5
seed 7   12 pass    none                            23 / 30  19 / 20  144.7
seed 8   10 pass    core_reset 18,758.370,          not run  not run  40.6
                    snapshot 159,848.370
default  12 pass    none                            29 / 30  18 / 20  155.2
=======  =========  ==============================  =======  =======  ======

The bars are 26 of 30 and 14 of 20. Seeds 1, 4 and 7 pass their no-mutant
runs but miss the bar of the draw over all modules. Seed 3 counts one
mutant proved equivalent and one set aside, and seed 4 one proved
equivalent. The failing runs of seeds 2 and 5 end with the first message
below, and those of seeds 6 and 8 with the other three::

    BENCH FAIL ring_out_valid still high after ring_rst_n fell (test ring_reset, 7316.480 ns)
    BENCH FAIL command 182 ( read 0001, taken at ring edge 2213) answered in its own slot by empty, allowed errors 0100 (test errors, 22138.370 ns)
    BENCH FAIL command 250 ( read 0001, taken at ring edge 1875) answered in its own slot by empty, allowed errors 0100 (test core_reset, 18758.370 ns)
    BENCH FAIL command 923 ( read 0001, taken at ring edge 15984) answered in its own slot by empty, allowed errors 0100 (test snapshot, 159848.370 ns)

On this RTL ``random,seed=2`` passes in every draw, and ``random,seed=3``
and ``snapshot`` fail with ``ring_reset`` instead. The survivors of the
scored draws are listed below as the report gives them::

    seed 1
    survivor 0 (all): rtl/lookup.sv:413: the value after 'context_parked_end[c] <= l3_end;' stuck at 0, in the logic of u_lookup.context_parked_end
    survivor 6 (all): rtl/sram_256x256.sv:19: u_insert.g_store[0].u_store.chip_enable stuck at 1
    survivor 12 (all): rtl/clock_gate.sv:13: u_unpacker.g_context[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_unpacker.g_context[7].u_fifo.g_entry[27].u_gate.u_cell
    survivor 15 (all): rtl/clock_mux.sv:17: u_insert.g_store[0].u_store.scan_mode stuck at 0 at pin A of u_ring_clock_mux.u_select_n
    survivor 28 (all): rtl/unpacker.sv:234: u_ring.u_control.exchange_data[3] inverted in 'class_entry <= '0;', in the logic of u_unpacker.g_class[79].class_entry (Yosys's $mux, pin B, bit 3 of 6)
    survivor 98 (control): rtl/ring_control.sv:177: '~rst_n' stuck at 1 in '(|count_step[index]) | clear | ~rst_n', in the logic of u_ring.u_control.g_counter[2].u_gate.enable
    survivor 101 (control): rtl/insert.sv:106: u_insert.g_stage[1].start_load inverted
    survivor 106 (control): rtl/lookup.sv:412: u_lookup.l3_hit stuck at 1 in '~l3_hit', in the logic of u_lookup.context_parked_end
    survivor 108 (control): rtl/subset.sv:77: u_subset.reach_select stuck at 1 in 'reach_select & (table_address[2:0] == 3'(w))', in the logic of u_subset.g_stage[0].reach_load

    seed 3
    all: set aside by rule, without proof, and redrawn: 26. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    survivor 13 (all): rtl/clock_mux.sv:22: u_unpacker.g_context[0].u_fifo.g_entry[0].u_gate.clk inverted at pin A2 of u_ring_clock_mux.u_cell
    survivor 20 (all): rtl/lookup.sv:474: u_lookup.replace stuck at 0
    survivor 21 (all): rtl/unpacker.sv:205: u_lookup.pop_context[1] inverted in 'fifo_head[pop_context]', in the logic of u_lookup.head_end (Yosys's $not, pin A, bit 1 of 3)

    seed 4
    survivor 0 (all): rtl/lookup.sv:467: u_lookup.way_valid[1] stuck at 0 as the condition of 'fill_way_next = 1'b1;', in the logic of u_lookup.fill_way_next
    survivor 8 (all): rtl/unpacker.sv:223: bit 2 of a constant inverted in 'table_address[7:0] == 8'(i)', in the logic of u_unpacker.g_class[222].class_enable (Yosys's $eq, pin B, bit 2 of 8)
    survivor 25 (all): rtl/clock_gate.sv:13: u_unpacker.g_context[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_unpacker.g_context[6].u_fifo.g_entry[13].u_gate.u_cell
    survivor 26 (all): bit 6 of a constant inverted in 'memwr_v2', in the logic of u_insert.bucket_valid_q (Yosys's $memwr_v2, pin ADDR, bit 6 of 8)
    survivor 27 (all): rtl/clock_gate.sv:13: u_unpacker.g_context[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of u_unpacker.g_class[234].u_gate.u_cell

    seed 7
    survivor 7 (all): rtl/insert.sv:302: bit 1 of 'pointer_q + 2'd1' inverted, in the logic of u_insert.next_pointer (Yosys's $add, pin Y, bit 1 of 2)
    survivor 13 (all): rtl/clock_mux.sv:17: u_insert.g_store[0].u_store.scan_mode stuck at 0 at pin A of u_ring_clock_mux.u_select_n
    survivor 16 (all): rtl/sram_256x256.sv:21: u_insert.g_store[0].u_store.chip_enable stuck at 1 at pin ce_in of u_insert.g_store[0].u_store.u_macro
    survivor 17 (all): rtl/sram_256x64.sv:21: u_lookup.g_bank[0].u_bank.address[6] stuck at 0 at pin addr_in of u_lookup.g_bank[1].u_bank.u_macro
    survivor 20 (all): rtl/lookup.sv:477: u_lookup.replace stuck at 1 as the condition of 'replace ? ~read_word[50] : ((|way_valid) & read_word[50])', in the logic of u_lookup.victim_next
    survivor 25 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_insert.slot_q (Yosys's $memwr_v2, pin ADDR, bit 1 of 2)
    survivor 26 (all): rtl/unpacker.sv:165: 'buffer_count == 4'(k + 1)' stuck at 1 in 'buffer_end & (buffer_count == 4'(k + 1))', in the logic of u_unpacker.lanes
    survivor 92 (control): rtl/lookup.sv:519: '|context_parked' stuck at 0, in the logic of u_lookup.idle

    default
    survivor 22 (all): rtl/lookup.sv:157: u_lookup.grant[1] stuck at 0 in '|grant[c-1:0]', in the logic of u_lookup.grant_upper (Yosys's $reduce_or, pin A, bit 1 of 6)
    survivor 95 (control): rtl/dfa_engine.sv:203: subset_idle stuck at 1 in 'subset_idle & insert_idle', in the logic of miss_idle
    survivor 103 (control): rtl/lookup.sv:519: '~(|context_parked)' stuck at 1, in the logic of u_lookup.idle

3. Cause
========

Every draw that fails puts a mutant on the reset of one flop of a reset
synchronizer, which when on holds that reset inactive (a lost reset). In ``mutants/mutated.v`` the asynchronous reset of that flop
then comes through the mutant select (``_05448_``, the output of
``signoff_select``), while the other flop of the same synchronizer is reset
by the port itself. With no mutant on (``+signoff_mutant=150``) every select
bit is 0, so the net follows the port. The lines of seed 2 are::

    assign _05382_ = ring_rst_n | _05448_[91];
    assign _05434_ = ring_rst_n | _05448_[138];
    always @(posedge _04676_, negedge _05382_)
      if (!_05382_) _03328_ <= 1'h0;
      else _03328_ <= _03329_;
    always @(posedge _04676_, negedge ring_rst_n)
      if (!ring_rst_n) _03329_ <= 1'h0;
      else _03329_ <= 1'h1;
    always @(posedge _04676_, negedge _05434_)
      if (!_05434_) _03330_ <= 1'h0;
      else _03330_ <= _03331_;
    assign _05755_ = _03328_ | scan_mode;
    assign ring_out_valid = _05390_ & _05755_;

The model has no instance names, so the synchronizers were told apart by
structure. ``_04676_`` is the ring-domain clock, the release flop
``_03328_`` gates ``ring_out_valid`` and so belongs to
``u_ring_port_reset_sync``, and ``_03330_`` belongs to
``u_ring_reset_sync``. The flops on ``core_rst_n`` that are clocked by
``_04676_`` belong to ``u_ring.u_node.u_core_reset_sync``, whose output
``_00767_`` is the node's view of the core reset. The selects of the other
draws are listed in the following table, with the bit of the select.
Seed 4 also has one, and its runs all pass.

====  ==========  ===============================  ======================  ======  ===================
draw  reset       synchronizer                     flop behind the select  bit     flop on the port
====  ==========  ===============================  ======================  ======  ===================
2     ring_rst_n  u_ring_port_reset_sync           release ``_03328_``     91      stage ``_03329_``
2     ring_rst_n  u_ring_reset_sync                release ``_03330_``     138     stage ``_03331_``
4     ring_rst_n  u_ring_reset_sync                release ``_03330_``     136     stage ``_03331_``
5     ring_rst_n  u_ring_port_reset_sync           release ``_03328_``     11      stage ``_03329_``
5     ring_rst_n  u_ring_reset_sync                stage ``_03331_``       146     release ``_03330_``
6     core_rst_n  u_ring.u_node.u_core_reset_sync  release ``_03324_``     105     stage ``_03325_``
8     core_rst_n  u_ring.u_node.u_core_reset_sync  stage ``_03325_``       111     release ``_03324_``
====  ==========  ===============================  ======================  ======  ===================

The assign and always lines of the other draws have the same form, for
example ``assign _05397_ = core_rst_n | _05448_[105];`` with
``always @(posedge _04676_, negedge _05397_)`` in seed 6 and
``assign _05404_ = core_rst_n | _05448_[111];`` with
``always @(posedge _04676_, negedge _05404_)`` and
``else _03325_ <= 1'h1;`` in seed 8.

For the trace, each draw's bench was rebuilt in a scratch folder from its
``build.log.cmd`` and ``compile.log.cmd``, with the draw's own model and one
added file. That file binds a module into the bench whose ``$monitor``
prints the reset, the select bit and its output, both flops and the failing
output. Each failing run was then repeated from its ``.log.cmd``, and every
failure came back with the same message at the same time. Verilator's
``$monitor`` can print more than one line in a time step, and the last one
holds the values at its end. Seed 2 in ``ring_reset`` printed::

            ns  ring_rst_n  _04676_ | [91] _05382_ _03329_ _03328_ | [138] _05434_ _03331_ _03330_ | ring_out_valid
      7313.370           1        1 |    0       1       1       1 |     0       1       1       1 |       1
      7316.470           0        1 |    0       0       1       1 |     0       0       1       1 |       1
      7316.470           0        1 |    0       0       0       1 |     0       0       0       1 |       1
    BENCH FAIL ring_out_valid still high after ring_rst_n fell (test ring_reset, 7316.480 ns)

Seed 5 in ``ring_reset``, where the tree synchronizer has its first stage
behind the select, printed::

            ns  ring_rst_n  _04676_ | [11] _05293_ _03329_ _03328_ | [146] _05442_ _03331_ _03330_ | ring_out_valid
      7313.370           1        1 |    0       1       1       1 |     0       1       1       1 |       1
      7316.470           0        1 |    0       0       1       1 |     0       0       1       1 |       1
      7316.470           0        1 |    0       0       0       1 |     0       0       1       0 |       1
    BENCH FAIL ring_out_valid still high after ring_rst_n fell (test ring_reset, 7316.480 ns)

Seed 6 in ``errors`` printed the lines below. The release flop clears only
at the ring edge at 22,113.370 ns, so the node sees the core reset one edge
late and leaves the slot of command 182 empty where only error 2 was
allowed::

            ns  core_rst_n  _04676_ | [105] _05397_ _03325_ _03324_ _00767_ | ring_out_valid ring_out_kind
     22108.370           1        0 |     0       1       1       1       1 |              0            11
     22109.917           0        0 |     0       0       1       1       1 |              0            11
     22109.917           0        0 |     0       0       0       1       1 |              0            11
     22113.370           0        1 |     0       0       0       1       1 |              0            11
     22113.370           0        1 |     0       0       0       0       0 |              1            00

Seed 8 in ``core_reset`` printed the lines below for the 0.41 ns pulse of
the caught write. The stage stays set through the pulse, so the release
flop is loaded with 1 at the first ring edge after it, one edge early::

            ns  core_rst_n  _04676_ | [111] _05404_ _03325_ _03324_ _00767_ | ring_out_valid ring_out_kind
     18718.370           1        0 |     0       1       1       1       1 |              0            10
     18719.215           0        0 |     0       0       1       1       1 |              0            10
     18719.215           0        0 |     0       0       1       0       0 |              0            10
     18719.625           1        0 |     0       1       1       0       0 |              0            10
     18723.370           1        1 |     0       1       1       0       0 |              0            10
     18723.370           1        1 |     0       1       1       1       1 |              0            10
    BENCH FAIL command 250 ( read 0001, taken at ring edge 1875) answered in its own slot by empty, allowed errors 0100 (test core_reset, 18758.370 ns)

Over all traced runs of seeds 2, 4, 5, 6 and 8, every fall of the reset
after power-on left the flop behind the select set, and every flop reset
by the port cleared at once. Where the reset was still low at the next
rising edge of ``_04676_``, the flop cleared at that edge. In seed 4 this
happens at each of the 16 ring reset falls of ``ring_reset``,
``random,seed=3`` and ``snapshot``, and no run fails. Note that Verilator
merged the two first stages of seed 2, which are alike, into one variable,
so the ``_03331_`` column of seed 2 repeats ``_03329_``.

The C++ that Verilator 5.046 generated for the benches of these draws
shows the mechanism. In each of them the select output is assigned only
in the settle code at time 0. In seed 2 the flop's body reads the
expression ``ring_rst_n | _05448_[91]`` itself, but the trigger of
``negedge _05382_`` compares the stored net, which keeps its value of 1
from time 0. The asynchronous edge is therefore never seen.

The reported cause is confirmed for both resets. In every failing draw
the edge that reaches a synchronizer flop through the select is missed by
the simulator, for ``ring_rst_n`` in seeds 2 and 5 and for ``core_rst_n``
in seeds 6 and 8. That the flop left set is the release flop while the
first stage clears holds for seeds 2 and 6 and for the port synchronizer
of seed 5. In the tree synchronizer of seed 5 and in seed 8 the first
stage is behind the select, and there the first stage stays set while the
release flop clears. Seed 8 fails through that stage.

4. RTL and second simulator
===========================

On the RTL the bench check passed 16 of 16 items in 40.0 s, and all
twelve runs ended in ``BENCH PASS``, ``ring_reset``, ``core_reset``,
``errors``, ``random,seed=3`` and ``snapshot`` among them. The default draw's
no-mutant runs passed all twelve, in their first and repeated runs.

The same files and plusargs were also run in the team's simulator
(``tools/README.rst``). Every failing run of seeds 2, 5, 6 and 8 passed
there, and at every reset fall both flops cleared at once. Its runs of
``ring_reset`` and ``core_reset`` put the reset falls up to Verilator's
failure at the same times, and in seed 8 the release flop returns two ring
edges after the pulse::

            ns  core_rst_n  _04676_ | [111] _05404_ _03325_ _03324_ _00767_ | ring_out_valid ring_out_kind
     18718.370           1        0 |     0       1       1       1       1 |              0            10
     18719.215           0        0 |     0       0       0       0       0 |              0            10
     18719.625           1        0 |     0       1       0       0       0 |              0            10
     18723.370           1        1 |     0       1       1       0       0 |              0            10
     18728.370           1        0 |     0       1       1       0       0 |              0            10
     18733.370           1        1 |     0       1       1       1       1 |              0            10

5. Not examined
===============

The mutants of seeds 2, 5, 6 and 8 were never run, because the check stops
at the no-mutant run. The survivors of seeds 1, 4 and 7, which miss the bar
of 26 of 30, were not analysed. Seed 4 was scored on a model in which the
ring tree synchronizer misses its reset edge, and whether any of its
verdicts depends on that was not checked. The gate-level runs were not
repeated, because this clone has no netlist. No smaller case was made for
the simulator fault, and no other Verilator version was tried. Why
``random,seed=2`` no longer fails on this RTL and ``random,seed=3`` and
``snapshot`` do was not traced beyond their reset times. The sign-off draw
passes, so no row is added to ``signoff/pending``.
