.. ==================================================================
.. 34_grade_trial.rst
.. Trial layout of the 1 GHz grade
.. ==================================================================

=========================
34 1 GHz grade trial
=========================

1. Run
======

Release 4.0's RTL was laid out at 1.000 ns with release 4.0's scripts and
settings, the core clock in func the only change (``make GRADE=1ghz cts``,
commit 08a5911, then ``make GRADE=1ghz route``). Synthesis, floorplan,
placement and the clock tree stage with its timing repair ran in 3.2
minutes on 8 threads. The routing stage stopped after its global route, as
it does when setup is beyond its reach::

    worst slack max -148.0
    worst slack min -65.7
    tns max -1129.8
    Error: route.tcl, 40 route: setup slack -148.0 ps at global route, beyond 50 ps

The failing endpoints were tabled by class with ``make GRADE=1ghz
endpoint_classes`` at four points: the placed database with ideal clocks
(``CLASS_STAGE=3_place``), the tree before its repair (``4_1_tree``, which
the tree stage keeps from commit 6a7f6b2), the tree stage's database, and
that database after a global route made as the routing stage makes it
(``CLASS_ROUTE=1``, worst -147.6 ps against the stage's -148.0 ps). All
are at SS in func by the layout's timer.

2. Failing endpoints by class
=============================

The tables below give worst slack and total negative slack in ps, and the
count of failing endpoints.

=============================  =======================  =======================
class                          placed, ideal clocks     tree, before repair
=============================  =======================  =======================
``scan_in`` into ring chains   \-                       -150.3, -954.0, 8
other ring-domain paths        \-                       -14.5, -19.6, 2
``match_ready``                \-                       -13.3, -14.1, 2
L0 pick                        \-                       -10.5, -25.2, 3
bucket to store address        -182.2, -3,285.9, 19     -252.1, -4,485.5, 19
other bucket paths             -86.9, -4,231.1, 99      -119.1, -7,691.4, 111
walk                           \-                       -83.2, -1,497.6, 108
allocator into valid gates     \-                       -230.1, -12,284.4, 78
other core register paths      \-                       -16.2, -596.6, 50
all                            118                      381
=============================  =======================  =======================

=============================  =======================  =======================
class                          tree, after repair       global route
=============================  =======================  =======================
``scan_in`` into ring chains   -31.4, -116.7, 8         -147.6, -1,116.0, 8
table words into store data    \-                       -53.0, -151.4, 6
walk                           \-                       -27.4, -27.4, 1
bucket to store address        \-                       -6.8, -10.9, 3
all                            8                        18
=============================  =======================  =======================

No other class fails at any point: L1 of the hit loop, the cache compare,
the 256-bit compare, the payload and match ports and the SRAM outputs. At
the global route, with ``CLASS_SLACK=60``, L1 is the least of them at
+58.6 ps (2 endpoints under 60 ps), the L0 pick +20.7 ps and other core
register paths +24.2 ps.

The worst path of each class at global route, from ``report_checks``:

- ``scan_in[0]`` into ``u_ring.u_node.ring_out_data[14]`` SI: the input
  delay of 471 ps counts from the falling edge, so the path starts at
  995.8 ps and meets the crossing's ``max_delay`` of 1,000 ps after four
  inverters across 201 um (arrival 1,118.3 ps, required 970.7 ps).
- ``u_ring.u_control.table_address[5]`` into ``u_insert.g_store[1]``
  ``wd_in[159]``: a decode, two fanout buffers and a BUFx2_ASAP7_75t_R
  driving 32.5 fF at 268.7 ps of slew.
- ``u_subset.remaining_q[2][1]`` into the follow memory 2's ``addr_in[2]``:
  an AND5x1_ASAP7_75t_L driving 12.8 fF at 165.0 ps of slew.
- ``u_insert.bucket_q[1]`` into ``u_insert.g_store[0]`` ``ce_in``: the
  bucket valid read, the signature compares and the candidate select, 21
  cells.

3. Against release 4.0
======================

Release 4.0's own tree stage database (run 33's clean-checkout build) was
timed at its global route with ``CLASS_SLACK=176``, which lists what would
fail if the 176 ps were taken from its period, the design review's method.

======================  =====================  =====================
class                   release 4.0, less      trial at global
                        176 ps                 route
======================  =====================  =====================
``scan_in`` into ring   -170.0 (8)             -147.6 (8)
chains
L1 of the hit loop      -56.7 (16)             +58.6
``match_ready``         -17.3 (2)              more than +60
bucket to store         -100.3 (19)            -6.8 (3)
walk                    -73.5 (8)              -27.4 (1)
other SRAM inputs       -13.5 (3)              -53.0 (6)
other core registers    -66.8 (9)              +24.2
======================  =====================  =====================

The other figures of the two at the same stages are below. The clock
figures are the clock check's at the tree stage (``make check_clock``),
on estimated wires.

==========================================  ==============  ==============
figure                                      release 4.0     trial
==========================================  ==============  ==============
synthesized cells                           29,354          29,502
synthesized area, macros included (um2)     20,883.5        20,920.8
instances after the tree stage              40,161          41,569
SLVT after the tree stage                   833 (2.1%)      1,763 (4.2%)
hold buffers after the tree stage           2,590           2,669
design area after the tree stage (um2)      23,740          23,870
insertion, skew at SS (tree stage)          435.7, 97.8     440.4, 106.1
insertion, skew at FF (tree stage)          336.9, 104.8    334.6, 104.4
==========================================  ==============  ==============

Synthesis and the tree stage's repair at 1.000 ns close the hit loop and
``match_ready`` that the scaled figures fail, for 130 um\ :sup:`2` of
design area and twice the SLVT share. What fails at the global route is
the constraint on ``scan_in`` and three classes whose long wires the
tree stage's placement estimate understated. Specification section 17.3
gives the cause and planned fix of each.

4. Clock trunk estimate
=======================

The clock arrival at each trunk buffer of release 4.0's layout (run 33's
build) was taken three ways with ``scripts/tap_arrivals.tcl``: on the tree
stage's database as the balance estimates it, on the same database with
the estimate taken from the extraction rules (the layout hook
``tools/estimate_rules.tcl``), and on the routed database with sign-off's
SS parasitics. Specification section 17.6 tables the errors by column.
The estimate as balanced is later than extraction by 0.5 ps at the root,
8.6 to 20.0 ps at the ribs and 13.1 to 26.3 ps at the register taps, a
spread of 13.2 ps over the taps. From the extraction rules it is later by
0.1, 1.6 to 5.6 and 3.3 to 7.6 ps, a spread of 4.3 ps. Along the spine to
rib 7 the estimate gives 123.7 ps against 104.3 ps extracted, 19% more.

The global route of the trial counted 1,508 congested edges, 1,438 of
them on M6, against 32 for release 4.0, with 0.6% of the die over what
detailed routing can fill (113% at the tightest, near 130, 39 um). The
tree stage's repair buffered long nets that release 4.0 did not need to.

5. Not run
==========

Detailed routing, the repair stage and sign-off of the trial were not run,
since the routing stage does not start detailed routing that far from
setup. The trial's skew and insertion delay are therefore the tree stage's
estimates, compared with release 4.0's at the same stage. The planned
fixes were not tried. Hold at the trial's global route (-65.7 ps) was not
broken down, since the repair stage pads it after routing. The trial's
synthesized netlist and layout stay in ``build/1ghz`` and are not part of
any release.
