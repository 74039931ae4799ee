.. ==================================================================
.. 21_padding_report.rst
.. Hold padding of release 2.1 by ring path
.. ==================================================================

======================================
21 Hold padding of release 2.1 by path
======================================

1. Run
======

The padding report (``make hold_padding``, ``scripts/hold_padding.tcl``)
ran on the layout of release 2.1's RTL and flow, the base database that
run 20 rebuilt from commit 0a64f34. It times the clock tree stage's
database with its 4,246 hold buffers taken out, which gives each
endpoint's slack before repair, and the routed database with its SPEF for
the 298 buffers that the repair stage added. The report gained a table of
the ring domain by path (commit d2bb700). Each ring register endpoint
falls in the group of its worst hold path at FF, and each buffer counts
with the worst endpoint that it pads.

2. Result
=========

The classes of section 10.3 of the specification read as below at the
tree stage (wires estimated) and after repair (wires extracted).

====================  =========  ========  ========  ======  =======
class                 endpoints  missing   worst ps  tree    repair
====================  =========  ========  ========  ======  =======
ring registers        120        120       -269.9    1,425   47
ring ports            110        110       -310.3    1,579   93
SRAM inputs           772        232       -17.4     878     0
core ports            81         76        -54.4     253     10
core registers        454        0         +5.4      45      10
scan paths, shift     68         3         -10.8     66      138
total                                                4,246   298
====================  =========  ========  ========  ======  =======

The ring register share is 1,472 buffers of 4,544 (32%), and with the
ports the ring domain takes 3,144. Its endpoints group by path as below.

===========================  =========  ========  ======  =======
path                         endpoints  worst ps  tree    repair
===========================  =========  ========  ======  =======
flit forwarding              6          -224.0    74      2
command capture              50         -229.6    524     13
state with feedback          3          -235.4    38      2
answer into outgoing flit    46         -235.8    652     28
others                       15         -269.9    137     2
ring inputs                  55         -310.3    922     55
ring outputs                 55         -208.3    657     38
===========================  =========  ========  ======  =======

Most ``ring_out_*`` fields have their worst path from the command
registers (the answer), and only six from the input flit, since both
paths meet at one D pin and its buffers pad both. The fifteen others are
the six hops inside synchronizers (three ``reset_sync`` stage to output,
two ``sync_bit`` stage to output, and the core reset release into the
core-running synchronizer), three output fields fed from ``pending`` and
the synchronizer outputs, and the six copies of the two ring clock gates,
whose enables come from ``pending`` and the core-running synchronizer::

    others   -269.9  func_fast   u_ring_reset_sync.release_n$_DFF_PN0_/D <- u_ring_reset_sync.stage$_DFF_PN0_/QN
    others   -259.8  func_fast   u_ring.u_node.u_core_running_sync.q$_DFF_P_/D <- u_ring.u_node.u_core_running_sync.stage$_DFF_P_/QN
    others   -223.8  func_fast   u_ring.u_node.ring_out_valid_reg$_DFF_P_/D <- u_ring.u_node.pending$_DFF_P_/QN
    others   -171.4  func_fast   u_ring.u_node.u_exchange_gate.u_cell/ENA <- u_ring.u_node.pending$_DFF_P_/QN

Every register endpoint misses by 123 to 270 ps before repair, which is
the 300 ps of uncertainty less its own clock-to-output and path. The
cause is the structure, not the placement: every ring register is
clocked on the rising edge and reads other ring registers.

3. What followed
================

Specification section 10.4 plans the ring domain on both edges from this
report: the rising-edge registers read each other only through copies
taken on the falling edge, which leaves the six synchronizer hops as the
only same-edge paths. The target for the register share is a tenth of
1,472, at most 147 buffers. The ports keep their padding.
