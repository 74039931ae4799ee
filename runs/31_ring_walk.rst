.. ==================================================================
.. 31_ring_walk.rst
.. One walk of the ring domain for the scan and padding scripts
.. ==================================================================

==================================
31 One walk of the ring domain
==================================

1. Change
=========

The ring domain is every register and clock gate clocked through the test
clock mux ``u_ring_clock_mux.u_cell``. The chain tracer
(``flow/scan_trace.tcl``) found it for the chain reorder, the floorplan
check and the spare check, while the chain stitch, the lockup insertion
and the padding report each walked the clock tree with a loop of their
own. They now call the tracer's ``ring_domain_flops``, which takes
``-gates`` to return the clock gates as well, as the padding report needs
(commit 0e18ebe). The walk tells buffers and inverters by their pins, as
the tracer did, where two of the old loops matched the master names BUF
and INV. The two rules differ only on the clock inverters CKINVDC, of
which none stands on the ring tree. The layout make include names the
tracer among the inputs of placement and of the padding report (commit
2568c37). The check for repeated code finds no walk left twice.

The padding report also gained the group "reset into command state" for
the paths from ``u_ring_reset_sync`` into ``held``, ``request`` and
``pending``, which release 4.0 adds (run 32).

2. Same result on the same netlist
==================================

The old loops and the new walk were run on every database of a build of
release 3.1's netlist, and placement and the clock tree were rebuilt with
the new scripts from the same synthesized netlist. The sets and the
results are listed below.

======================================  ==================  ==================
item                                    before              after
======================================  ==================  ==================
ring-domain loads (stitch, lockup)      283 (277 scan       283, same names
                                        flops)
ring registers and gates (padding),     285                 285, same names
floorplan and placement
ring registers and gates, clock tree    289 (6 gates)       289, same names
and final
chain lengths                           1,299 x 5,          same
                                        1,298 x 3
chain lists after placement (MD5)       f44fbeef            same
lockup latches                          495                 same
latches with launching and capturing    e26404b6            same
flops (MD5)
chain lists after the clock tree (MD5)  19bbeaad            same
``3_place.def`` (MD5)                   6550bed5            same
``4_cts.def`` (MD5)                     bcf45d42            same
======================================  ==================  ==================

The padding report printed the same lines at both stages, apart from the
new group's line, which reads 0 on that netlist. The floorplan check and
the spare check passed on the rebuilt databases, and each of their failing
cases (pin_west, scan_enable and scan_edge, and untied, chained and far)
still failed. The clock tree stage ran at four threads against the
reference's eight and gave the same database.

3. Not checked
==============

The spare check on the final database and the scan shift simulation were
not rerun on that build. Both run in every ``make signoff`` after it (run
33).
