.. ==================================================================
.. 04_first_mutants.rst
.. First mutant run of the bench and the first routed trials
.. ==================================================================

==================================
04 First mutants and routed trials
==================================

1. Mutants
==========

The bench with its eleven runs passed, and the mutants check drew 30
mutants over all modules and 20 in control logic. It caught 23 of the 30
(at least 26 are needed) and enough of the control draw. The item stands
in ``signoff/pending`` until better tests catch three more. Coverage of
lines and branches passed in the same run. The survivors were:

- the round-robin pointer of the lookup arbiter never moving, and one of
  its grant terms stuck (fixed priority; no run has more than four busy
  contexts with a progress bound);
- the walk's pick in follow bank 1 inverted (no run loads many active
  positions in one bank with follow rows that tell them apart);
- the end flag of every word taken as the end of its flow (no run checks
  a record from a later word of a flow without ``payload_start``);
- idle reported while a miss drains, and a class map write enable stuck
  (no run writes a table or enable during a miss, or loads every class);
- the core side's view of a ring reset stuck inactive, and the reset
  value of the reset echo inverted;
- a cache bank enabled while idle and a follow bank not held off in test
  mode, which change power or test mode only.

These are listed weaknesses of the bench, and the design is left as it
is.

2. Routed trials
================

Trials of the clock tree and routing stages ran from the placement of run
03 with 8 threads. The best one reached the figures below.

=============================  ============================================
figure                         value
=============================  ============================================
clock insertion at SS          335.3 ps (limit 350)
clock skew at SS               81.0 ps (limit 80), a miss of 1 ps
clock insertion, skew at FF    222.7 ps, 40.5 ps
setup WNS, TNS after routing   -6.6 ps, -19.3 ps at SS
hold WNS after routing         -173.3 ps, ring-domain padding not done
router violations              6 after 7 rounds
=============================  ============================================

The routing stage as committed stops before detailed routing while setup
is worse than its reach, so it reproduces the trial only once the tree
closes. No GDS was written and no full sign-off has run.
