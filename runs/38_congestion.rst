.. ==================================================================
.. 38_congestion.rst
.. Global route congestion of the 1 GHz grade
.. ==================================================================

=========================================
38 Global route congestion at 1 GHz
=========================================

1. Run
======

The tree stage databases of the trial (run 34) and of release 4.0 were
routed globally again as the routing stage routes them, in sessions of
their own at 4 threads. Both reproduced the stage's figures exactly
(1,508 and 32 congested edges, M6 demand 226,000 and 186,543, wire
595,201 and 535,359 um). ``make congestion_picture`` draws the gcells over
capacity from the stage's report (``scripts/congestion_picture.py``).
The trial's picture is ``doc/images/dfa_engine_1ghz_congestion_trial.png``
and that of run 37 ``doc/images/dfa_engine_1ghz_congestion_run37.png``.

2. Where
========

Of the trial's 1,478 markers, all but 6 lie over store 0 (column W3 south,
x 102 to 136 um). The macros block M1 to M4, so M6 is the only horizontal
layer across them. The regions are listed below, with the nets that use
M6 inside each.

===============================  ================  ==========  ===========  ==============
region                           box (um)          markers,    markers,     nets on M6,
                                                   trial       release 4.0  trial / 4.0
===============================  ================  ==========  ===========  ==============
store 0 body (tightest spot at   (102, 13) to      974         0            608 / 363
130.0, 38.8, 113%)               (136, 72)
south strip over the macro foot  (102, 0) to       323         0            137 / 5
                                 (136, 13)
store 0 top and reach foot       (102, 72) to      169         18           358 / 290
                                 (136, 101)
===============================  ================  ==========  ===========  ==============

3. Cause
========

Placement puts about 700 registers of the miss path on the wrong side of
store 0 in the 1 GHz netlist, in both the placed and the tree stage's
database, so their nets cross the macro on M6.

=================================  ===========================  =====  ===========
registers                          placed in                    trial  release 4.0
=================================  ===========================  =====  ===========
``u_insert.bucket_valid_q``        north strip of W3            291    0
``u_insert.g_stage[].start_word``  south of W2                  223    30
``u_subset.remaining_q``           south of W2                  186    0
=================================  ===========================  =====  ===========

As a result 100 loads of store 0's read data and 105 of store 1's stand
south of W2, where release 4.0 had none, and the mean read-data net grows
from 10.1 to 15.9 um for store 0 and from 20.5 to 42.7 um for store 1. The
placement stage's own global route already had 2,414 edges, 2,312 on M6.
Of the 22,493 um of extra M6 wire in the route guides, repair buffers add
8,826 um, SRAM outputs 6,343 um and ``u_insert`` logic 5,531 um, nearly
all on nets of 40 to 80 um. Two other causes were ruled out:

- The router's timing-driven layer choice: nets with negative slack carry
  1.6 mm of M6, and ``-critical_nets_percentage 0`` gave 1,638 edges.
- The tree stage's repair: it adds 7% of the crossings over store 0, and
  the congestion is there before it. Run 34's reading of the cause was
  wrong.

A smaller timing weight in global placement (``-timing_driven_net_weight_max
2``) left the same registers in the same places and gave 2,219 edges.

4. Next step
============

The next change is a placement region in ``flow/place.tcl`` that keeps
``start_word``, ``accept_word`` and ``bucket_valid_q`` east of store 0,
with a timing check of ``remaining_q``, which feeds follow memory 2's
address, before it joins them. It was not made in this run. Run 37's
1 GHz layout was routed in detail with 1,055 congested edges at its
global route (0 violations), against the rule that detailed routing
starts only from a global route without overflow.
