.. ==================================================================
.. 41_clock_and_signoff.rst
.. Clock fixes and both grades' sign-off on frozen pins
.. ==================================================================

==================================================
41 Clock fixes and both grades signed off
==================================================

1. Cause
========

Run 40's 1 GHz layout passed sign-off, but the project's clock check
failed it at SS with 89.3 ps of skew, from the store 1 SRAM clock at
246.4 ps to ``scan_lockup_336`` at 335.7 ps. Only two sinks came after
320 ps, and both hung on ``clkbuf_leaf_14_clock_trunk_tap_1_1``: the
launching flop ``u_insert.store_bank_q`` beside the buffer at (139, 46)
um, and the lockup latch of its scan link, which the flow had placed by
the capturing flop at (232, 41) um, 96 um down the leaf's wire. With the
latch moved, the check then failed in shift alone (87.5 ps), because the
ring domain, which ``core_clk`` reaches through the test clock mux in
shift, came at 343.9 ps. The tree stage had reported it::

    cts: round 1, ring domain reached at 340.1 ps in shift, 283 registers
    cts: the ring domain is reached after the latest register tap

and had still balanced the taps and aimed the SRAM clocks from the
latest register tap (319.1 ps).

2. Changes
==========

Commit 60124a3 makes two changes to the tree stage, shared by both grades.

- A lockup latch on a scan link longer than 30 um sits by the launching
  flop, whose clock net it joins (10 latches of 482 at 850 MHz, 28 of 361
  at 1 GHz).
- A ring domain reached after the latest register tap in shift sets the
  aim of every tap and SRAM clock. The 850 MHz ring domain comes before
  its latest tap (329.0 against 330.1 ps), so that grade's aim is
  unchanged.

Both grades were laid out again, the 850 MHz grade in 2.7 minutes and
the 1 GHz grade in 2.6 minutes at 8 threads, and each was signed off with
``make GRADE=... grade_signoff SIGNOFF_ARGS=--record`` (34.5 and 29.6
minutes), one after the other.

3. Clock
========

The project's clock check on the routed databases, with extracted wires,
gives the figures below. They hold in func, shift and capture alike.

==============================  ==============  ==============  ==============
figure (ps)                     1 GHz, run 40   1 GHz           850 MHz
==============================  ==============  ==============  ==============
insertion, skew at SS, func     335.7, 89.3     344.3, 68.4     325.1, 74.0
insertion, skew at SS, shift    335.7, 89.3     344.3, 68.4     325.1, 74.0
insertion, skew at FF           239.4, 72.4     243.1, 63.6     230.4, 59.9
==============================  ==============  ==============  ==============

``make tap_arrivals`` compares the tree stage's estimate from the
extraction rules with sign-off's SS extraction at every trunk buffer. The
range of each group (sign-off less the estimate) is below.

==============================  ==============  ==============
group (ps)                      1 GHz           850 MHz
==============================  ==============  ==============
root                            -0.1            -0.1
ribs                            +0.4 to +1.8    -5.5 to -1.7
taps                            -0.6 to +4.9    -7.6 to -2.4
ring tap                        +0.5            -4.8
SRAM drivers                    -0.9 to +3.1    -7.3 to -2.7
sinks, insertion and skew       344.3, 68.3     325.2, 74.1
(estimate)                      (342.7, 66.3)   (332.3, 73.3)
==============================  ==============  ==============

The estimate comes within 4.9 ps at 1 GHz. At 850 MHz it reads up to
7.6 ps late at a tap and 7.3 ps at an SRAM driver, a little beyond the
7 ps that the lead rule allows, and the skew stays at 74.1 ps.

4. SRAM clock lead
==================

The lead follows the rule of specification section 17.9. On each layout
it was checked once against the padding of the SRAM inputs at the tree
stage (``make hold_padding``) and the setup into the SRAMs after routing
(``make endpoint_classes`` with sign-off's SS parasitics).

==============================================  ===========  ===========
figure                                          1 GHz        850 MHz
==============================================  ===========  ===========
lead aimed at, last round (ps)                  65.0         65.3
SRAM clocks at SS, sign-off's extraction (ps)   275.9-290.6  251.1-274.0
mean register arrival at SS (ps)                325.5        306.4
SRAM inputs padded at the tree stage            926          342
hold buffers for them                           951          198
worst setup into an SRAM input (ps)             +80.7        +232.0
==============================================  ===========  ===========

At 1 GHz the SRAM inputs take 951 buffers, because the writers of the
reach row and the bucket sit on early leaves (run 40). The grade's hold
budget covers them (3,366 of 3,565 after the repair stage).

5. Sign-off
===========

Both grades gave ``SIGNOFF PASS`` with 28 checks passed, and every own
check passed. The last lines of the 1 GHz report::

    PASS  slack        63 of 63 items passed, 290 s
    figures: ... cell_area_um2=7503.9 ... power_mw=60.419 period_ns=1 setup_slack_ns=0.040382 hold_slack_ns=0.006229 ...
    SIGNOFF PASS dfa_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own   clock_tree: PASS

and of the 850 MHz report::

    figures: ... cell_area_um2=7362.9 ... power_mw=51.396 period_ns=1.176 setup_slack_ns=0.14081 hold_slack_ns=0.008144 ...
    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 1 GHz grade's worst setup path is ``scan_in[1]`` into the ring
domain's chain head (+40.4 ps), and its worst ``core_clk`` path runs from
``u_unpacker.buffer_count`` into a FIFO level (+49.7 ps). Sign-off's five
worst ``core_clk`` paths hold no path of L1.

6. Classes after routing
========================

The classes of specification section 17.2 were tabled on the 1 GHz
grade's routed database by the layout's timer, with the router's
extraction and with sign-off's SS parasitics, as the worst slack of the
endpoints whose worst path falls in the class (``make endpoint_classes
CLASS_STAGE=6_final CLASS_SPEF=... CLASS_SLACK=1000``). No endpoint fails.

==============================  ===========  ===========  ===========
class (ps)                      router's     sign-off's   850 MHz,
                                extraction   extraction   sign-off's
==============================  ===========  ===========  ===========
``scan_in`` into the ring       +91.0        +30.0        +175.3
domain's chain heads
other ring-domain paths         +228.5       +241.7       +355.9
``match_ready``                 +105.6       +99.4        +224.5
payload and match ports         +121.7       +110.9       +268.7
L0 pick into ``l1_byte``        +95.4        +107.0       +172.5
L1 of the hit loop              +69.2        +66.3        +219.2
bucket to store address         +86.4        +86.2        +211.8
other bucket paths              +178.7       +186.7       +355.7
walk                            +118.1       +99.7        +170.0
allocator                       +103.0       +72.5        +146.4
other SRAM inputs               +81.0        +80.7        +232.0
other SRAM outputs              +652.4       +617.9       +798.8
other core register paths       +35.8        +42.8        +136.5
==============================  ===========  ===========  ===========

L1 has +66.3 ps by the layout's timer on sign-off's parasitics, and more
than +57.9 ps by sign-off, whose fifth worst ``core_clk`` path has that
slack. The cache compare and the 256-bit compare take no endpoint's worst
path. No reserve change of specification section 17.5 is needed.

7. Budgets, window and units
============================

The budgets of specification sections 10.1 and 10.2 follow from the
figures of section 4 above, and section 17.10 of the specification gives
them. ``make reset_window`` measures the ring reset fall window of
section 10.4 with sign-off's parasitics.

====================================  =============  =============
figure (ps)                           1 GHz          850 MHz
====================================  =============  =============
latest fall that clears at the edge   -1,180.5       -895.2
(request, SS)
earliest fall that may miss it (FF)   -278.8         -277.4
window over the three registers       901.8          617.7
====================================  =============  =============

At 1 GHz the repair put two more buffers on the reset into ``request``.
``request`` reaches the core side's synchronizer in 179.3 ps, so W, the
clock to output and the crossing add up to about 1.39 ns, 0.61 ns inside
the two core periods (2,000 ps) of design review N2.

``make unit_share`` splits the instances by unit, flat-named cells by
their fan-out. SLVT is 1.8% of the 1 GHz instances (741, spares
included) and 1.6% at 850 MHz (650), at most 2.9% in any unit
(``u_lookup`` at 1 GHz). The endpoints under the 194 ps detour budget at
SS with sign-off's parasitics are below.

==================  =======  ========
unit                1 GHz    850 MHz
==================  =======  ========
``u_insert``        923      187
``u_unpacker``      548      3
``u_subset``        117      4
``u_lookup``        93       56
``u_ring``          49       0
``u_match``         33       0
ports               4        0
total               1,767    250
==================  =======  ========

The repair stage's own count, on the router's extraction, is 1,545 and
192.

8. Not done
===========

The 1 GHz global route has 954 congested edges, most over store 0 and
the reach row, from the walk and compare logic west of store 0 that reads
both stores (run 40), and was routed in detail from there (0 violations).
The 850 MHz global route has 47. The hold budget of the 1 GHz grade is
its own (run 40), and the fix that aims each SRAM clock at its writers
was not made.
