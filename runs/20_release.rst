.. ==================================================================
.. 20_release.rst
.. Release 2.1 rebuilt and signed off from a clean checkout
.. ==================================================================

==============
20 Release 2.1
==============

1. Run
======

A clean clone of commit 0a64f34, beside the locked limits and with
``build/`` linked to an empty folder, ran ``make signoff`` in 46
minutes on 15 cores. It rebuilt release 2.0's database, whose DEF and
database were byte for byte those of run 17, applied the patches of
``eco/`` to a copy of the sources, synthesized it, listed the changed
register inputs, ran the fix and compared the masks, and then signed off
both databases and ran the own checks on each. The fixed DEF was byte for
byte that of run 18. ``signoff run --release`` then ran on each
configuration, and ``make handoff`` wrote the views of the fixed database.

2. Verdicts
===========

The last lines of the two sign-off runs read::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_engine-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed the ``record`` check against ``runs/signoff.csv`` (17 of 17
figures each). The fix's ``frozen`` check kept base layers, ports, pins,
pin order, outline, placement and the clock tree (with the bypass
register's clock pin as its exception) and the layers M6 to M9 and V5 to
V8, and its goals read 0 cells added, removed, resized and moved and 26
nets rerouted. ``equiv`` proved 10,489 registers and 2,148 macro inputs
of the fixed netlist equal to the resynthesized RTL. Every own check
passed on each database, as listed below.

==============  ====================================  ============================================================
check           release 2.0 database                  fixed database
==============  ====================================  ============================================================
scan shift      PASS, 8 chains                        PASS, chain 6 at 1,285 flops and
                                                      inverted at ``scan_out``
reset unknown   PASS on RTL and netlist               PASS on patched RTL and netlist
approved cells  PASS, 0 off the list                  PASS, 0 off the list
clock tree      PASS, SS 332.5/78.2 ps, FF            PASS, the same in every mode
                227.6/52.8 ps
floorplan       PASS                                  PASS, chains 1,285 x 7 and 1,284
spares          PASS, 0 used                          PASS, 10 used, case ``used_tied``
                                                      failing as it must
==============  ====================================  ============================================================

3. Figures
==========

The main figures of the fixed database are listed below. Every other
figure equals that of run 17 within 0.1 ps.

==============================  =============================================
figure                          fixed database
==============================  =============================================
setup func SS                   +110.5 ps
hold func SS, FF                +39.2 ps, +13.2 ps
hold shift and capture FF       +8.6 ps
wire                            475,465 um
cell area                       7,596.4 um2
power                           51.5 mW (estimate)
hit throughput                  6.802 Gb/s
bypass, A = 8 in four banks     14.11 cycles a byte (bound 24), 482 Mb/s
bypass, A = 32 in one bank      43.83 cycles a byte (bound 48), 155 Mb/s
==============================  =============================================

The bypass figures are the bench's lines of the run ``snapshot_bypass``::

    bypass throughput, A 8 in all four banks: 91 bytes in 1284 cycles, 14.11 cycles a byte (bound 24), 482 Mb/s (bound 283 Mb/s), records of back-to-back misses at most 14 cycles apart
    bypass cleared across two misses at offsets 8 to 27, fills written (w): first ---------------wwwww, second --wwwwwwwwwwwwwwwwww, records at most 13 cycles apart

The masks changed are those of run 18, section 7.

4. Release checks and hand-off
==============================

``signoff run --release`` then passed on both configurations::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfa_engine-fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 13.2 and 14.2 minutes. ``make handoff`` wrote 20 files and the
manifest of the fixed database, naming both verdicts. The manifest's line
of spare counts read 0 used, 0 free and 0 tie cells, because its count
looked for a space after each state, while ``spare_cells.txt`` itself
listed 10 used, 788 free and 42 tie cells. Commit 0332c48 fixed the count,
and ``make handoff`` at that commit, on the same build, wrote a manifest
with ``spares 10 used, 788 free, 42 tie cells`` and the same checksum for
every file.

CI (``.ci/run`` with an empty home) passed on a clean clone of 0a64f34 in
9.0 minutes.
