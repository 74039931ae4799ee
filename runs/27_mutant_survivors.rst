.. ==================================================================
.. 27_mutant_survivors.rst
.. Survivors of seeds 3 and 7, uncovered branches, draw scores
.. ==================================================================

=====================================================
27 Survivors of seeds 3 and 7, and the draws again
=====================================================

1. Run
======

The testbench of releases 2.1 and 3.0 left three mutant survivors
unexamined (run 19): seed 7 no. 26 and seed 3 nos. 13 and 21. On release
3.0's RTL the same mutants are drawn, seed 7's as no. 29. Each was killed
by a new or tighter check, and the branches that coverage left were
reached or shown out of reach. The draws were then run again on the
testbench of commit ebcf166, which also holds the reset sweeps of run 26,
with ``signoff run signoff/dfa_engine.toml --only mutants --seed N``. The
design, the draw and ``[[mutants.keep]]`` did not change.

2. New checks
=============

The new checks and what each catches are listed below. Each was seen to
fail on the mutant named, or on a copy of the RTL with a deliberate fault
built outside the repository.

====================================  ============================================  ==============================
check                                 test                                          fails on
====================================  ============================================  ==============================
test-mode forwarding, ``reload``      flits driven a quarter period after a rising  seed 3 no. 13, "ring_out
                                      ``core_clk`` edge, ``ring_out`` read a        changed at a falling edge of
                                      quarter period after both edges: each flit    core_clk in test mode"
                                      leaves after the second rising edge and
                                      holds across every falling edge
shift in test mode, ``reload``        16 shift cycles with random ``scan_in``,      class map that the core reset
                                      both resets, every table loaded again, then   does not clear, "record
                                      traffic on the scoreboard                     a0000017 (context 5 offset
                                                                                    23), expected offset 25"
flush window, ``flush``               an epoch flush placed between two bytes of    seed 7 no. 29 and seed 3 no.
                                      one end word of context 0, whose id must      21, "1 match records missing
                                      stay held                                     after 2000 cycles"
flush window placement, ``flush``     counter copies taken behind the held match    issue rule one entry short,
                                      port must read 15 bytes, 8 hits, 1 flush      "flush window: bytes 17 ..."
====================================  ============================================  ==============================

The flush window loads a table image in which context 0 takes id 1 for
its first set and then only hits, while seven other contexts each walk a
new set with every byte and take 506 ids between them. With
``match_ready`` held low, context 0's eighth record leaves one store entry
free, which stops issue before the last byte of its six-byte end word. The
queued misses of the other contexts then take the last of the 511 ids of
the epoch, the flush runs while context 0 waits, and the next misses take
the first ids of the new epoch. The last byte reaches its accepting set
only if id 1 stayed held, so both end-flag mutants, which drop context 0's
active flag between two bytes of one word, lose its record.

3. Survivors
============

The three survivors and their outcomes are listed below.

=======  ====  ==========================================  =====================
draw     no.   mutant                                      outcome
=======  ====  ==========================================  =====================
seed 7   29    end flag of lane 4 set on every end word    killed, ``flush``
seed 3   13    ``core_clk`` input of the ring clock mux    killed, ``reload``
               inverted
seed 3   21    ``head_end`` read from the FIFO head of     killed, ``flush``
               context ``pop_context ^ 2``
=======  ====  ==========================================  =====================

No. 13 shifts the ring side by half a ``core_clk`` period in test mode.
The earlier check drove and read the ring ports at the same falling edge,
so the order of evaluation, not the clock edge, decided what it saw. No.
21 lowers the active flag of a context whose byte is popped while context
``c ^ 2`` holds an end byte at the head of its buffer, which the flush
window arranges.

4. Coverage
===========

Lines stay at 99.8% (566 of 567) and branches rise from 98.7% (225 of
228) to 99.1% (226 of 228). The shift in test mode reaches the bucket
valid flops' clock gate arm with neither reset, clear nor write
(``insert.sv``, line 350), since ``scan_en`` opens the gate. No input
sequence reaches the other two, which are listed as design review V4 for
the next stepping:

- ``lookup.sv``, line 479, the zero field of way 0 when way 1 is filled
  while way 0 is invalid. Way 0 is filled first, a set's way 1 becomes
  valid only while way 0 is valid, and the valid flops clear only all
  together, at a flush, an epoch start or a reset (specification, sections
  4.5 to 4.7). Only a state loaded through the chains reaches it.
- ``ring_control.sv``, line 195, a counter step of 3. The record store
  takes at most two records a cycle and every other event is one bit
  (interface, section 6.1), so a step is at most 2.

5. Draws
========

The scores of each draw are listed below against run 19 (release 2.1's
RTL and testbench) and against release 3.0's testbench on release 3.0's
RTL (measured on commit 3160c62).

=======  ==============  ==============  ==============  ==========================
draw     run 19          release 3.0     release 3.1     survivors on release 3.1
                         bench           bench
=======  ==============  ==============  ==============  ==========================
default  29/30, 18/20    29/30, 18/20    29/30, 18/20    22, 95, 106
seed 1   28/30, 19/20    28/30, 20/20    28/30, 20/20    0, 12
seed 3   28/30, 20/20    28/30, 20/20    30/30, 20/20    none
seed 4   28/30, 20/20    28/30, 20/20    stops           no draw
seed 7   29/30, 19/20    29/30, 19/20    30/30, 19/20    93
=======  ==============  ==============  ==============  ==========================

The survivors left were examined in run 19 and stay as stated there: the
default draw's 22 changes only the order of turns, which the interface
leaves free, and its 95 and 106 and seed 7's 93 are idle terms that no
port reaches. Seed 1's no. 0 only shrinks an epoch by a held id, and no.
12 moves one buffer entry's write to the falling edge of its cycle, with
data stable through it.

Seed 4 now stops before drawing, like seeds 2, 5, 6 and 8. Its draw holds
a lost-reset mutant on a reset synchronizer of the ring domain, so the
mutant model drives that flop's asynchronous clear through the mutant
select (``ring_rst_n | select``), and its simulator never sees the edge
(run 16). With no mutant on, the ring side then clears one edge late, and
the sweep's first-flit check fails::

    with no mutant on, run test=ring_reset of dfa_engine_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL first flit after a ring reset refused as busy, but the pulse did not fall and rise
    within one low phase of ring_clk ... reset falling at k + 0.1 ns for 2.5 ns

The bench passes on the RTL, and the release 3.0 testbench, which tested
fewer ring reset offsets, did not see the late clear. Seeds 2, 5, 6 and 8
still stop at their no-mutant runs, as listed below.

=======  ================  ================================================
draw     stopping run      line
=======  ================  ================================================
seed 2   ``ring_reset``    ``ring_out_valid`` still high after
                           ``ring_rst_n`` fell
seed 5   ``ring_reset``    as seed 2
seed 6   ``errors``        command answered in its own slot by an empty
                           slot
seed 8   ``core_reset``    as seed 6
=======  ================  ================================================

6. Not checked
==============

The flush window rests on the specification's figures (511 ids in the
first epoch, the cache index of its keys and the issue reservation of
section 4.3) as well as the interface, and its placement check fails
visibly if a stepping changes them. The shift interval is 16 cycles. The
gate-level runs of the new checks on the synthesized and final netlists
come from the release run (run 28).
