.. ==================================================================
.. 14_base_netlist.rst
.. New base netlist with the snapshot clear, without spares
.. ==================================================================

======================================
14 New base netlist, without spares
======================================

1. Run
======

The RTL of commit 9ad260f, which carries the snapshot clear of release 1.2
in ``ring_control.sv``, was built with the layout scripts and settings of
release 1.1 (``make route gds``, eight threads, 31 minutes from synthesis
to GDS), and the routed database was timed by the sign-off command with
``--only slack,electrical``. The run gives the timing and hold of the new
netlist before any spare cell, against which run 15 is read.

2. Results
==========

The figures are listed below against release 1.1 (run 10) and the ECO
database of release 1.2 (run 13). Slacks are the sign-off command's, at
SS for setup and at FF for hold, with extracted wires.

===================================  ===========  ===========  ===========
item                                 release 1.1  release 1.2  this run
===================================  ===========  ===========  ===========
synthesized cells                    28,867       n/a          28,872
setup, func, SS (ps)                 +111.6       +18.9        +46.4
hold, func, FF (ps)                  +4.1         +2.9         +11.9
hold, shift and capture, FF (ps)     +4.1         +3.1, +2.5   +8.0
instances, taps and fill apart       40,920       41,088       41,593
hold buffers                         5,002        n/a          4,441
lockup latches                       415          415          387
===================================  ===========  ===========  ===========

The worst setup paths at SS still end on the counters, now from the match
FIFO's read pointer::

    0.0464  u_match.read_pointer[0]$_SDFFE_PP0P_ -> u_ring.u_control.g_counter[4].value[30]$_SDFF_PP0_
    0.0466  u_match.read_pointer[0]$_SDFFE_PP0P_ -> u_ring.u_control.g_counter[4].value[31]$_SDFF_PP0_
    0.0702  u_match.read_pointer[0]$_SDFFE_PP0P_ -> u_ring.u_control.g_counter[4].value[29]$_SDFF_PP0_
    0.0907  u_unpacker.g_context[0].u_fifo.level[0]$_SDFF_PP0_ -> u_unpacker.g_context[7].u_fifo.level[5]$_SDFF_PP0_

Synthesized with the rest of the design, the counters' increment and clear
gain 27.5 ps over the ECO's cones (+18.9 to +46.4 ps), but the margin of
release 1.1 does not come back. Each counter now loads either its sum or
the step of the copying cycle, and that select stands after the carry
chain. Run 15 places the same netlist with the spares and reaches +110.5
ps on the same kind of path, so the figure here is the spread of
placement on this path as much as the logic, and the counters stay the
paths to watch.

3. Not checked
==============

Only slack and electrical rules were run on this database. Its own
checks, the full sign-off and the hold padding by class were left to the
database with spares (runs 15 and 17).
