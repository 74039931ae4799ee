.. ==================================================================
.. 30_reset_clear.rst
.. Direct reset clear in the RTL, testbench on both RTLs
.. ==================================================================

========================================
30 Direct reset clear, RTL and testbench
========================================

1. RTL
======

Commit 033df31 changes three modules. In ``ring_node`` the registers
``held``, ``request`` and ``pending`` clear when either the falling-edge
copy of the synchronized ring reset or the synchronized reset itself is
low (specification, section 10.4). In ``lookup`` the fill's field 0 of a
fill into way 1 keeps the read word, since way 1 is filled only while
way 0 is valid, and in ``ring_control`` the counter select has no step of
3, since at most two records are made in a cycle (design review V4).
Nothing else in ``rtl/`` changed.

2. Testbench
============

The exception of release 3.1 left the checks (commits f7991e4 and
09bd26e). The first flit after a ring reset must get the answer that
interface section 5.3 gives (error 3 for its read of SNAPSHOT), never
error 1, and the command of the flit taken at the last rising edge before
the fall must not be carried out, in either phase. The counts of commands
carried out after the reset end and of busy first flits became checks that
fail at once. Every other check is that of release 3.1. The review's cases
N8, N9 and N13 added three groups of trials (commits a7d10c9 and be02234),
listed below.

=====================  ==============================================  ======
run                    trials                                          count
=====================  ==============================================  ======
``ring_reset``         a read 4 to 8 flits before the fall on a full   9
                       ring, its answer waiting for an empty slot,
                       falls 0.1, 5.1 and 9.5 ns after an edge, 0.4,
                       17.2 and 45 ns wide
``ring_reset``         a read carried out before a 0.4 ns pulse 7.8,   3
                       8.0 and 8.2 ns after its deciding edge, the
                       acknowledge still high at the node
``core_reset``         one read met by both resets, the core reset     10
                       first (6) or the ring reset first (4), gaps of
                       5 to 45 ns, widths 0.4 to 60 ns
=====================  ==============================================  ======

Each new check was seen to fail on a scratch copy of the RTL, as listed
below.

============================================  ===========================================
fault                                         failing check
============================================  ===========================================
release 3.0's RTL                             first flit refused as busy, ``ring_reset``
                                              and both least-phase random runs
release 3.0's RTL, busy check relaxed         first flit expected error 3, got error 1
release 3.0's RTL, both relaxed               command carried out after the reset end
release 3.0's RTL with the core side's ring   flit-k command carried out (5.1 ns, 45 ns)
view held running
``pending`` left out of the reset clear       answer of the waiting read leaves after
                                              the fall (full-ring trials, both resets)
a raised request held until the copy clears   first flit refused as busy (8 ns trials,
it                                            with the older sweep skipped)
core side notes its reset echo only while     first command after both resets not
the ring runs                                 answered
node reads its core-reset view without the    error 2 window (both resets)
synchronizer
============================================  ===========================================

A core side that keeps its acknowledge while it sees the ring reset passes
every run. It is equivalent at the ports: the node's request falls at the
first edge after the fall, so the acknowledge falls within about 3.5 ns
through its own hold term, before the node samples it.

3. Release 3.0's RTL against the new testbench
==============================================

The final testbench, built against the RTL of release 3.0 (commit
de8880f) in a scratch folder, fails the ``ring_reset`` run and both
least-phase random runs at the short pulse. The ``ring_reset`` run stops
at the immediate refusal check (``tb/dfa_engine_tb.sv`` line 623, through
the failure task at line 277)::

    BENCH FAIL first flit after a ring reset refused as busy, after a pulse that fell and rose within
    one low phase of ring_clk, but the abandoned command never makes the node busy: command 199
    ( read 0002, taken at ring edge 1217) refused with error 1 in its own slot, allowed errors 1000,
    in trial: ring reset, write at ring edge k-0, reset falling at k + 5.1 ns for 0.8 ns
    (test ring_reset, 12178.370 ns)

The random runs stop the same way, seed 2 (4 ns high phase) at 4.1/0.8 ns
and seed 3 (6 ns high phase) at 6.1/0.8 ns. The node took the write at the
edge after the fall, the core side saw the reset end at about 12,145 ns,
armed and carried the write out at about 12,146 ns, 7.8 ns after the fall,
and its acknowledge made the read of edge 1217 busy.

4. New RTL
==========

Every run passes on the new RTL (commit be02234), in the sign-off
command's bench check. The ring reset sweep at 5 ns phases reads, for the
commands in the flit of the last edge before the fall (k-0), against
release 3.0 with release 3.1's testbench (run 26):

=====================  ==========================  ==========================
group                  release 3.0, run 26         release 4.0
=====================  ==========================  ==========================
write k-0              4 carried out, 56 not, 4    0 carried out, 60 not,
                       after the reset end, 4      first flit error 3 in 60
                       first flits busy
snapshot k-0           2 carried out, 10 not, 2    0 carried out, 12 not,
                       first flits busy            first flit error 3 in 12
read k-0               no answer in 20 of 20, 2    no answer in 20 of 20,
                       first flits busy            first flit error 3 in 20
=====================  ==========================  ==========================

The groups one and two flits before the fall keep both outcomes where the
interface allows them, and the compact sweeps at both least phases give
no carried-out k-0 command and error 3 in every first flit.

5. Coverage
===========

Coverage before the change is run 27's (release 3.1's testbench on
release 3.0's RTL), after it the sign-off command's on commit be02234.

==========  ============================  ======================
figure      before                        after
==========  ============================  ======================
lines       99.8%                         100% (566 of 566)
branches    99.1%, with ``lookup.sv``     100% (225 of 225)
            479 and ``ring_control.sv``
            195 uncovered
==========  ============================  ======================

No branch is left uncovered.

6. Mutant draws
===============

The draws ran once on the new RTL and testbench (commit be02234). Their
scores are listed below against run 27.

=======  ==============  ==============  ==========================
draw     run 27          release 4.0     survivors
=======  ==============  ==============  ==========================
default  29/30, 18/20    29/30, 18/20    22, 95, 107
seed 1   28/30, 20/20    28/30, 20/20    0, 12
seed 3   30/30, 20/20    30/30, 20/20    none
seed 7   30/30, 19/20    30/30, 19/20    93
seed 4   stops           stops           no draw
seed 2   stops           stops           no draw
seed 5   stops           stops           no draw
seed 6   stops           stops           no draw
seed 8   stops           stops           no draw
=======  ==============  ==============  ==========================

The default draw's 107 is run 27's 106, moved by a line that left
``lookup.sv``. The survivors are those that run 19 examined: 22 changes
only the order of turns, which the interface leaves free, 95, 107 and 93
are idle terms that no port reaches, seed 1's 0 only shrinks an epoch by
a held id, and its 12 moves one buffer entry's write to the falling edge
of its cycle, with data stable through it. Seed 3 set one mutant aside by
the command's rule and redrew it. Seed 4 still stops at its no-mutant
``ring_reset`` run, whose lost-reset mutant on a ring reset synchronizer
makes the model's clear late (run 27)::

    with no mutant on, run test=ring_reset of dfa_engine_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL first flit after a ring reset refused as busy, but the abandoned command never makes
    the node busy ... in trial: ring reset,

Seeds 2 and 5 now stop in the ``core_reset`` run, at the new trials with
both resets (``ring_out_valid`` still high after ``ring_rst_n`` fell, the
late clear of the model), seed 6 in the ``errors`` run and seed 8 in the
``core_reset`` run (a command answered in its own slot by an empty slot),
as in run 27. The bench passes on the RTL in each case.

7. Time and what was not checked
================================

The twelve runs simulate 1,241 us, against 1,203 us in release 3.1. The
sign-off command's sum of their wall times (``rtl_simulation_s``) on
commit be02234 read 34.9 s in the recorded full sign-off, 36.9 s beside
the coverage run, and 44.5 and 54.6 s in two runs of the bench alone on
an idle machine, where the ``snapshot_bypass`` run alone took 12.9 s
against 7.0 s earlier in the same session. The machine's speed varied
that much, and the sign-off command sets no bar on the figure, but the
40 s that its guidance gives for all runs together is passed in those
runs. No trial lands in the setup window of a rising edge, a rise in
the recovery window or a pulse under 0.4 ns, which a zero-delay simulation
cannot place (design review N2, N7, N11). The ``ring_running`` term of
the core side's acknowledge cannot be seen at the ports, so a mutant
there can only survive.
