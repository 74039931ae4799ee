.. ==================================================================
.. 19_mutant_survivors.rst
.. Survivors of the mutant draws with seeds 1, 4 and 7
.. ==================================================================

====================================
19 Survivors of the seeds 1, 4 and 7
====================================

1. Run
======

The survivors of the draws with seeds 1, 4 and 7 of run 16 were examined
one by one against the interface specification. Each was either killed by
a new or tighter check of the testbench, or shown to be out of reach of
every port. Only ``tb/dfa_engine_tb.sv`` changed (commits 39bdb24,
4d3f974 and 113d7e3): no run was added, and the design, the draw and
``[[mutants.keep]]`` stayed as they were. The draws were run again with
``signoff run signoff/dfa_engine.toml --only mutants --seed N`` on the
bench of commit 113d7e3, two at a time, with the machine loaded by other
runs, so the wall times are longer than in run 16.

2. New checks
=============

The miss run ends with a table image whose keys are placed by the rules
of specification sections 4.5, 4.7, 5.3 and 5.5. It checks that a fill
writes only its own set, that a bucket fills its free slot first and then
the replacement slot, that a fill takes the way that holds the key, else
an invalid way, else the victim, which flips only on a replacement, and
that a flush clears every bucket valid flop. The reload run checks start
positions in every start word, reads a register before staged rows, writes
an empty START_SET row and passes flits in test mode, and ends with a class
map written in full. Every new check failed on at least one mutant, named
in section 3.

3. Survivors
============

The survivors and their outcomes are listed below, with the run whose
check killed each one.

=======  ===  ==========================================  ================================
draw     no.  mutant                                      outcome
=======  ===  ==========================================  ================================
seed 1   0    context_parked_end stuck at 0               not observable (note A)
seed 1   6    store bank 0 chip enable stuck at 1         killed, reload: 52 match records
                                                          missing
seed 1   12   clock of one FIFO entry's gate inverted     not observable (note B)
seed 1   15   scan_mode stuck at 0 at the test clock mux  killed, reload: flit passed in
                                                          test mode as kind 2
seed 1   28   class map entry 79 stores bit 3 inverted    killed, reload: record offset
                                                          156, expected 154
seed 1   98   misses counter's gate enable stuck at 1     not observable (note C)
seed 1   101  start word 1 load inverted                  killed, reload: record offset 0,
                                                          expected 2
seed 1   106  l3_hit stuck at 1 in context 5's            killed, flush (note D)
              parked_end enable
seed 1   108  reach_select stuck at 1                     killed, reload: 12 match records
                                                          missing
seed 4   0    way_valid[1] stuck at 0 in the way choice   killed, miss: a lookup after a
                                                          fill took 16 edges, expected 6
seed 4   8    class map entry 222 enabled by 0x100 + 218  killed, reload: record offset
                                                          155, expected 156
seed 4   25   clock of one FIFO entry's gate inverted     not observable (note B)
seed 4   26   bucket valid clear of bucket 0x34 lands at  killed, miss: probe byte 78 not
              0x74                                        measured
seed 4   27   clock of class map entry 234 inverted       not observable (note E)
seed 7   7    replacement pointer counts 0, 3, 2, 1       killed, miss: a lookup after a
                                                          fill took 16 edges, expected 6
seed 7   13   as seed 1 no. 15                            killed, reload
seed 7   16   as seed 1 no. 6, at the macro pin           killed, reload
seed 7   17   cache bank 1 address bit 6 stuck at 0       killed, miss
seed 7   20   replace stuck at 1                          killed, miss
seed 7   25   slot 2's write-back lands in slot 0         killed, miss
seed 7   26   end flag of lane 4 set on every end word    not killed (note F)
seed 7   92   ``|context_parked`` stuck at 0 in idle      not observable (note G)
=======  ===  ==========================================  ================================

A. The flag feeds only the context's active flag, which marks its id as
   held at an epoch flush. Stuck at 0, an ended flow keeps its id held, so
   an epoch offers one id fewer, never under 503. No port shows the epoch
   size, and records depend on the NFA alone.
B. The entry's gate latches its enable while the clock is high and clocks
   the entry at the falling edge of the write cycle, with data that are
   stable through that cycle. A written entry is never the head of a FIFO
   that holds a byte, so no port sees the half cycle. Only the capture
   edge in test mode differs.
C. With the gate open every cycle and no event, the counter loads its own
   value. Counters and copies read the same, and only clock power differs.
D. The flop never loads and keeps its power-up value. Powered up at 1,
   context 5 drops its held id in mid-flow, which shows at a flush during
   a pause of that context. The flush run's third round, in which contexts
   4 to 7 pause across a flush (commit 113d7e3), kills it. A version with
   two rounds killed it but lost seed 7 no. 91, which three rounds catch.
E. The class map entry loads at the falling edge of the table write's
   cycle. Table writes need the enable bit clear and the engine idle, so
   no lookup reads the map then, and the map is write-only.
F. Byte 4 of every end word of 6 to 8 bytes gets the flow's end flag,
   which lowers the context's active flag for one or two cycles. Only an
   epoch flush in that gap, with the id handed out again before byte 5's
   miss reads the store, would change a record. The interface gives no
   way to place a flush at a given cycle, so no test was written. The
   mutant is observable in principle and stays a survivor.
G. A parked context always has its miss queued, under way or held, so
   the miss engine is busy whenever the term would count, and the engine's
   idle is the same. This is the default draw's no. 103.

4. Scores
=========

The draws after the change are listed below against run 16.

=======  =========  ====================  ==============  ==============  ======
draw     no mutant  failing runs          all, run 16     all, now        wall s
=======  =========  ====================  ==============  ==============  ======
default  12 pass    none                  29 / 30         29 / 30         217.5
seed 1   12 pass    none                  25 / 30         28 / 30         208.3
seed 2   9 pass     ring_reset, random    not run         not run         54.8
                    seed 3, snapshot
seed 3   12 pass    none                  27 / 30         28 / 30         186.2
seed 4   12 pass    none                  25 / 30         28 / 30         146.7
seed 5   9 pass     as seed 2             not run         not run         63.9
seed 6   11 pass    errors                not run         not run         60.5
seed 7   12 pass    none                  23 / 30         29 / 30         178.0
seed 8   10 pass    core_reset, snapshot  not run         not run         41.8
=======  =========  ====================  ==============  ==============  ======

The control draws are 18 of 20 for the default draw, 19 of 20 for seed 1
(16 before), 20 of 20 for seeds 3 and 4, and 19 of 20 for seed 7. Seeds 2, 5,
6 and 8 stop before drawing, with the same lines as in run 16 (the reset
edge through the mutant select). Every scored draw now meets the bar of
26 of 30. The survivors left are the default draw's 22, 95 and 103, seed
1's 0, 12 and 98, seed 3's 13 and 21 (not examined), seed 4's 25 and 27
and seed 7's 26 and 92. The bench check passed with 15.6 s of RTL
simulation against 14.2 s before, and coverage stayed at 100% of lines
and 99.1% of branches.
