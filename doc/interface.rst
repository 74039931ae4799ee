.. ==================================================================
.. interface.rst
.. Ports, registers and port-level behaviour of dfa_engine
.. ==================================================================

======================================
dfa_engine interface
======================================

1. Overview
===========

``dfa_engine`` scans byte streams of up to eight contexts against a position
(Glushkov) NFA of ``NFA_STATES`` positions and reports the bytes at which an
accepting state is reached. The NFA is given by tables that a host loads over
a register ring. The engine caches the DFA states that the traffic reaches,
so the answer it gives for every byte is exactly that of the NFA run below,
while its timing depends on the cache.

This document gives everything that can be seen at the ports. Verification
works from it alone. Internal identifiers, cache contents and hash functions
are not visible and are described in the specification.

2. NFA semantics
================

2.1 Tables
----------

The NFA is defined by five tables. A set is a vector of 256 bits, bit *s* for
position *s*. Bits at positions ``NFA_STATES`` and above must be loaded as
zero and are ignored.

The tables are listed below with their sizes.

============  =====================  ==========================================
table         size                   meaning
============  =====================  ==========================================
class map     256 x 6 bits           byte value to byte class (0 to 63)
follow        ``NFA_STATES`` sets    follow[s], positions reachable after s
reach         64 sets                reach[c], positions that class c can enter
accept mask   one set                accepting positions
start set     one set                the set at the start of every flow
============  =====================  ==========================================

2.2 Step
--------

Each context holds a current set S while it is in a flow. A flow starts with
S equal to the start set. Each byte b of the flow, with class
c = class_map[b], takes the context from S to

    T = (OR of follow[s] over every s in S) AND reach[c]

and the byte is reported when (T AND accept mask) is not zero. T then becomes
the current set. When S is empty, T is empty.

Unanchored search is a matter of the tables. For example a position 0 whose
follow row contains itself and the first positions of every pattern, with bit
0 set in every reach row, stays active for the whole flow.

2.3 Match record
----------------

A reported byte gives one 32-bit match record, laid out as follows.

=========  ========  =========================================================
bits       field     meaning
=========  ========  =========================================================
31:29      context   the context of the flow
28:0       offset    the byte's position in its flow, 0 for the first byte,
                     modulo 2^29
=========  ========  =========================================================

3. Ports
========

The block comes in two speed grades with the same ports, outline and pin
places. They differ only in the core clock, as listed below.

=========  ============  ===========  ==================================
grade      ``core_clk``  hit rate     bypassed engine, one context
=========  ============  ===========  ==================================
850 MHz    1.176 ns      6.8 Gb/s     8 x 850.3 / (16 + A) Mb/s
1 GHz      1.000 ns      8.0 Gb/s     8 x 1,000 / (16 + A) Mb/s
=========  ============  ===========  ==================================

All ports are listed below. Every output is driven from a register, at most
followed by an AND with its domain's reset. Every input reaches its first
register through no more logic than that register's load enable. No
combinational path runs from an input to an output.

========================  =====  ========  =====================================
port                      dir    clock     meaning
========================  =====  ========  =====================================
``core_clk``              in               core clock, 850 MHz or 1 GHz
``core_rst_n``            in               core reset, active low, asynchronous
``ring_clk``              in               ring clock, 100 MHz, asynchronous
``ring_rst_n``            in               ring reset, active low, asynchronous
``payload_valid``         in     core_clk  a payload word is offered
``payload_ready``         out    core_clk  the engine takes the offered word
``payload_data[63:0]``    in     core_clk  bytes, byte 0 in bits 7:0
``payload_context``       in     core_clk  context 0 to 7, 3 bits
``payload_count[3:0]``    in     core_clk  valid bytes, 1 to 8, from byte 0
``payload_start``         in     core_clk  byte 0 is the first byte of a flow
``payload_end``           in     core_clk  the last valid byte ends the flow
``match_valid``           out    core_clk  a match record is offered
``match_ready``           in     core_clk  the receiver takes the record
``match_record[31:0]``    out    core_clk  match record (section 2.3)
``ring_in_valid``         in     ring_clk  a flit arrives
``ring_in_kind[1:0]``     in     ring_clk  flit kind (section 5.1)
``ring_in_hop[3:0]``      in     ring_clk  nodes to pass before the target
``ring_in_address``       in     ring_clk  register address, 16 bits
``ring_in_data``          in     ring_clk  write data or response, 32 bits
``ring_out_*``            out    ring_clk  the same five fields, to the next node
``scan_en``               in               scan shift enable, 0 in operation
``scan_mode``             in               test mode, 0 in operation
``scan_in[7:0]``          in     core_clk  scan chain inputs
``scan_out[7:0]``         out    core_clk  scan chain outputs
========================  =====  ========  =====================================

A transfer on the payload port happens at a rising edge of ``core_clk`` at
which ``payload_valid`` and ``payload_ready`` are both high, and likewise on
the match port with ``match_valid`` and ``match_ready``. The ring has no back
pressure: a flit is taken at every rising edge of ``ring_clk`` at which
``ring_in_valid`` is high. The period of ``ring_clk`` is at least 10 ns,
with no fixed relation to ``core_clk``, and each phase, high and low, must
last at least 4 ns, because the ring side also works on the falling edge.

4. Payload and match ports
==========================

4.1 Flows
---------

A word with ``payload_start`` high starts a new flow in its context at byte
0. If a flow was open in that context, it ends before that byte. A word with
``payload_end`` high ends the flow after its last valid byte. A word may
carry both. Bytes of one context are processed in the order taken.

A word whose context has no open flow and whose ``payload_start`` is low is
taken and discarded. It makes no lookup and no record. A flow is closed at
the port by a word with ``payload_end``, by a core reset and by setting the
enable bit (section 6). A word with a count of 0 or above 8 is taken and
discarded, and changes no flow.

4.2 Payload flow control
------------------------

``payload_ready`` is low while the enable bit is clear, while the core is in
reset, and while the engine cannot store the word. Each context buffers 32
bytes. A word waits in a one-word input buffer until its context has room
for it, and while it waits no other word is taken, whatever its context.

4.3 Match flow control
----------------------

The engine holds up to eight records in a store behind the one offered at
the port. ``match_valid`` and ``match_record`` hold until the record is
taken. A byte is looked up only while the free entries of that store are
at least the lookups under way plus two, so while ``match_ready`` is low the
lookups stop with one or two entries still free, the context buffers fill
and ``payload_ready`` falls. No record is lost or repeated.
Records of one context leave in byte order. The order between records of
different contexts is free.

4.4 Latency
-----------

A byte is looked up in the transition cache and either hits or misses. The
figures below hold for a word of one byte, taken when no other byte is held
and no lookup or miss is under way, with ``match_ready`` high.

===========================  =================================================
case                         ``match_valid`` of an accepting byte rises
===========================  =================================================
hit                          after the 6th rising edge after the edge that
                             took the word (H = 6)
uncontended miss             after at most 6 + 16 + A edges
===========================  =================================================

A is the number of positions in the context's current set S before the byte.
The miss latency M is the edge count minus 6, and the bound is
M <= 16 + A. A miss is uncontended when no other miss or flush is under way
as it arrives and no other miss arrives before it completes. The miss slack
is 16 + A - M.

A context issues at most one lookup every four cycles, and the engine issues
at most one lookup each cycle. Four or more busy contexts on a warm cache
sustain one byte per cycle, 6.8 Gb/s at 1.176 ns and 8.0 Gb/s at
1.000 ns.

5. Ring
=======

5.1 Flits
---------

A flit has five fields. The kinds are listed below.

====  ========  ==============================================================
kind  name      meaning
====  ========  ==============================================================
0     write     write ``data`` to ``address`` of the node ``hop`` nodes on
1     read      read ``address`` of the node ``hop`` nodes on
2     response  read data of a node, in ``data``
3     error     a refused command, with its reason in ``data``, as the error
                number of section 5.3
====  ========  ==============================================================

5.2 Forwarding
--------------

A flit taken at edge k leaves on ``ring_out`` after edge k + 1, for one
cycle. A write or read with ``hop`` above zero leaves with ``hop`` minus one.
Responses and errors leave unchanged. A write or read with ``hop`` equal to
zero is for this node: it is consumed, and its slot leaves empty unless an
immediate error fills it.

The ring outputs are valid at rising edges of ``ring_clk`` only, as the
next node samples them. ``ring_out_valid`` can pulse for a few tens of
picoseconds after the edge at which a ring reset is released inside the
engine.

5.3 Commands for this node
--------------------------

The node holds one command at a time. It checks each command for it in the
order below, and the first rule that applies decides.

=====  =========================================  ===========================
order  condition                                  answer
=====  =========================================  ===========================
1      the core is in reset (section 7.2)         error 2, core in reset
2      the node holds a command                   error 1, busy
3      the address is not in the map for that     error 3, no register
       kind (section 6.1)
4      a table write while the enable bit is set  error 4, table write while
       or the engine is not idle                  active (late)
5      a control write that sets enable from 0    error 5, enable while not
       to 1 while the engine is not idle          idle (late)
6      any other read                             response (late)
7      any other write                            carried out, no answer
=====  =========================================  ===========================

The errors of rules 1 to 3 are immediate. They leave in the command's own
slot, after edge k + 1, with ``hop`` 0 and the command's address. Other
commands are taken, and the node is busy until the command is done. A late
answer (a response, error 4 or 5, or the error 2 of a command caught by a
core reset, section 7.2) carries ``hop`` 0 and the command's address, and
leaves in the first empty slot after it is ready. A command with a late
answer is not done before that answer has left. An empty slot is an edge at
which no flit leaves by forwarding or by an immediate error. The core side
takes a few core cycles and each crossing two ring cycles, so when the core
clock runs, a command taken at edge k is done by edge k + 10: its answer has
left and the node takes a command at edge k + 11, unless no slot was empty.

Every command for this node gets at most one answer. A read gets exactly
one while the core clock runs, unless a ring reset abandons it (section
7.3).

6. Registers and tables
=======================

6.1 Address map
---------------

Addresses count 32-bit words. The map is listed below. Any other address,
a read of a write-only address and a write of a read-only one give error 3.

=================  ==========  ======  =======================================
address            name        access  content
=================  ==========  ======  =======================================
0x0000             CONTROL     RW      bit 0 enable, bit 1 bypass; other
                                       bits read 0
0x0001             STATUS      RO      bit 0 enable, bit 1 idle, other bits
                                       read 0
0x0002             SNAPSHOT    WO      copies the six counters; bit 0 = 1
                                       also restarts them from zero
0x0010 to 0x0015   COUNTERS    RO      copies taken by the last SNAPSHOT write
0x0100 to 0x01FF   CLASS_MAP   WO      class of byte (address - 0x100), bits
                                       5:0, bits 31:6 ignored
0x0200 to 0x0207   ACCEPT      WO      accept mask, word w = bits 32w+31:32w
0x0208 to 0x020F   START_SET   WO      start set, word w at 0x0208 + w
0x1000 + 8s + w    FOLLOW      WO      follow[s] word w, s < ``NFA_STATES``
0x1800 + 8c + w    REACH       WO      reach[c] word w, c < 64
=================  ==========  ======  =======================================

The counters are 32 bits wide and wrap. They are cleared by a core reset.

==========  ========  ========================================================
address     counter   counts
==========  ========  ========================================================
0x0010      bytes     bytes looked up
0x0011      hits      lookups that hit
0x0012      misses    lookups that missed
0x0013      flushes   epoch flushes of the cache
0x0014      matches   match records made
0x0015      stalls    core cycles with ``payload_valid`` high and
                      ``payload_ready`` low, counted one cycle late, and
                      after a core reset from the cycle that starts at the
                      release edge (section 7.1)
==========  ========  ========================================================

Every write to SNAPSHOT copies the six counters into COUNTERS at one core
clock edge, the copying edge. Bit 0 of the written data selects the kind of
snapshot, and the other data bits are ignored.

=========  =================  ================================================
bit 0      snapshot           live counters after the copying edge
=========  =================  ================================================
0          plain              keep counting, as if no snapshot was taken
1          clearing           restart from zero at the copying edge
=========  =================  ================================================

An event belongs to the interval of the core cycle in which it is counted.
The copies hold every event counted in the cycles before the copying edge and
none counted in the cycle that ends with it (the copying cycle). A clearing
snapshot sets each live counter to the number of its events in the copying
cycle, so those events open the next interval. The matches counter then
restarts at 2 when two records are made in the copying cycle, and the stalls
counter at 1 when a stall is counted in it. No event is lost or counted
twice: over any series of clearing snapshots, the copies of each counter add
up, modulo 2\ :sup:`32`, to what that counter would have reached with plain
snapshots alone.

A plain snapshot, and every other command, behaves as it does on a block
without the clear. A host that always writes SNAPSHOT with data 0 sees no
change.

6.2 Table rows
--------------

FOLLOW, REACH and START_SET are written as rows of eight words. A row takes
effect when its word 7 is written, together with the words 0 to 6 written
last to the same table. Write each row's words in the order 0 to 7. ACCEPT
and CLASS_MAP words take effect one at a time.

Neither reset clears the words held for a row, and test mode overwrites
them. After power-up and after test mode, the first row written to each of
the three tables must therefore hold all eight words.

6.3 Enable and idle
-------------------

The enable bit gates the payload port. Clearing it stops new words. The
engine then finishes the bytes it holds and its misses, and is idle when it
holds no payload byte, no lookup or miss is under way and no miss result is
waiting. Records already made leave as ``match_ready`` allows.

Tables may be written only while the enable bit is clear and the engine is
idle (rule 4). Setting the enable bit from 0 to 1 is refused unless the
engine is idle (rule 5), because a miss still draining refers to cache
entries of the old tables. An accepted write that sets enable from 0 to 1
clears the transition cache, starts a new epoch with no held states, and
closes the flow of every context. Writing enable = 1 while it is already 1
and writing enable = 0 are always accepted.

6.4 Cache bypass
----------------

Bit 1 of CONTROL, ``bypass``, keeps miss results out of the transition
cache. While it is set, each miss is carried out as usual, its state and
records included, but its result is not stored, so the same transition
misses again when it is met again. Lookups still read the cache, so entries
stored before the bit was set go on hitting until the next epoch flush or
the next write that sets enable from 0 to 1. A host that sets enable and bypass in one write runs the engine
with an empty cache and every lookup a miss. The bit lets software tell a
fault of the cache memories apart from one of the subset construction,
since the bypassed engine gives its states without them.

A CONTROL write that is carried out loads both bits at one core clock
edge, so a write with bit 1 clear clears bypass. A host that sets bypass
and then sets enable in a second write must write bit 1 set again. A
refused CONTROL write (error 1, 2 or 5) changes neither bit. A core reset
clears the bit, and a ring reset alone keeps it, as it keeps the enable
bit. Bits 31:2 of CONTROL read 0. A block without bypass reads bit 1 as 0
whatever was written, so a host can find out whether the bit exists by
setting it and reading it back.

The cases listed below state what a bypass write meets.

=======================================  ====================================
case                                     outcome
=======================================  ====================================
bypass set or cleared while enable is    no byte, state or record changes;
1 and traffic runs                       a miss that completes within a few
                                         cycles of the write is stored or
                                         not, as the write's cycle falls
                                         (specification, section 4.5)
bypass set while the cache holds         those entries still hit, and the
entries                                  hits counter goes on counting them
enable and bypass set in one write       every lookup misses until bypass is
                                         cleared
enable set with bit 1 clear after a      bypass is cleared
write that set bypass
an epoch flush under bypass              runs as without bypass and counts
                                         one flush
a bypass write caught by a core reset    bypass reads 0 after the reset
a bypass write abandoned by a ring       carried out in full or not at all,
reset                                    with no answer (section 7.3)
a ring reset with bypass set             bypass keeps its value
=======================================  ====================================

The counters count as they do without bypass. The bytes counter counts
every byte looked up, and each lookup counts as a hit or a miss. On an
engine enabled together with bypass the hits counter stays at 0 and the
misses counter equals the bytes counter. An epoch flush comes when the
last free state id of an epoch is handed out, as without bypass. A
bypassed engine meets again transitions that the cache would have served,
and each such miss may take a new id, so it can reach that point sooner
than the same traffic without bypass.

Every byte of a bypassed engine is a miss, and the misses are taken one at
a time. A miss that meets no other takes at most 16 + A core cycles, where
A is the number of NFA positions active in its current set, and the next
miss starts when it ends, so a bypassed engine with one busy context takes
at least one byte every 16 + A cycles. At 850.3 MHz that is at least
8 x 850.3 / (16 + A) Mb/s, for example 283 Mb/s at A = 8 and 25 Mb/s at
A = 256, against 6.80 Gb/s on a warm cache. The 1 GHz grade takes
8 x 1,000 / (16 + A) Mb/s, 333 Mb/s at A = 8. Misses of several busy
contexts queue and are served in turn, with the same spacing, and an
epoch flush adds its own cycles.

7. Resets
=========

7.1 Reset of both domains
-------------------------

Each reset is asserted asynchronously at its port and released inside the
engine two rising edges of its own clock after the port rises. A rise
within the recovery time of a rising edge can count as a rise just after
that edge, and every edge count after the release then grows by one. From
the moment a reset is asserted, its domain's valid and ready outputs are
low. A pulse on either reset port must last at least 0.2 ns, about four
times the least clear pulse of the synchronizer flops at SS, because a
narrower pulse can be seen by one side of the command crossing and not by
the other. Both resets must be asserted after power-up, ``ring_rst_n`` for
at least one rising edge of ``ring_clk``, since the node's command state
is unknown until then.

7.2 Core reset alone
--------------------

A core reset clears every context, the context buffers, the cache and all
counters, clears the class map and accept mask, and clears the enable and
bypass bits.
The contents of FOLLOW, REACH and START_SET are undefined after a core
reset, because a reset that lands between two edges can corrupt a memory
write in progress. The host must load every table again before it sets
enable. Records not yet taken are lost.

The ring keeps forwarding. The ring side sees the core reset two
``ring_clk`` edges after ``core_rst_n`` falls, and sees its end four edges
after ``core_rst_n`` rises. A command taken at the second ``ring_clk`` edge
after ``core_rst_n`` falls, or later, gets error 2 in its own slot. One
taken at the first edge gets error 2 as a late answer, unless rule 2 or 3
of section 5.3 refuses it. Both edges are one later when the fall lands
within the setup time of the first. A command taken earlier whose answer
has not left when the ring side sees the reset is answered by error 2 as
well, unless a ring reset abandons it first (section 8). This error 2
replaces any answer not yet sent, and the node is busy until it has left.
The first command for this node that is not refused with error 2 is one
taken at the fourth rising ``ring_clk`` edge after ``core_rst_n`` rises.
Such a command gets error 1 (busy) while the node still owes an earlier
command its error 2, which leaves in the first empty slot. A pulse on
``core_rst_n`` of any width allowed by section 7.1 is seen. These statements
hold while ``core_clk`` runs from the fall of ``core_rst_n`` until the first
command after the release that the node does not refuse with error 1, 2 or
3 is done. A command refused with error 1, 2 or 3 is answered by the ring
side alone and does not count: the core side arms only once it has seen the
ring side's view of the reset and its end with no request pending, and a
refused command can leave before it has. Otherwise the node can stay busy
until the next core reset.

7.3 Ring reset alone
--------------------

A ring reset clears the ring side: ``ring_out_valid`` falls at once, and a
command in progress is abandoned without an answer. Payload and match
traffic go on, and the tables, the enable and bypass bits and the counters
keep their values. The first flit taken after a ring reset is the one at the
third rising ``ring_clk`` edge after ``ring_rst_n`` rises. A command for this
node in that flit is checked as section 5.3 states, and the abandoned
command never makes the node busy. A pulse on ``ring_rst_n`` of any width
allowed by section 7.1, at any point of the ``ring_clk`` period, is seen by
the node and by the core side's crossing logic. A flit that is on
``ring_out`` when ``ring_rst_n`` falls is cut short, and whether the next
node takes it is not defined. These statements hold while ``core_clk``
runs, from the fall of ``ring_rst_n`` until the first command after the
release is taken, because the core side arms again only once it has seen
the node's request low. Otherwise the node can stay busy until the next
ring reset.

8. Requests that meet
=====================

The outcome wherever two requests meet on one resource is listed below.

=======================================  ====================================
case                                     outcome
=======================================  ====================================
two contexts miss on the same key        both get the state that the NFA
                                         gives; records are as for two
                                         separate misses
a miss completes while another context   the lookup may miss again and is
looks up the same cache set              answered correctly
a ring command at a busy node            error 1
a table write against a set enable       error 4, nothing written
a table write while draining             error 4, nothing written
enable set while draining                error 5, enable stays clear
a command caught by a core reset         error 2, or its normal answer if
                                         that had already left
a flush with misses queued               each queued miss completes in the
                                         new epoch with the correct state
a clearing snapshot in a cycle in        the events open the next interval
which counters count                     (section 6.1), two matches count 2
a clearing snapshot caught by a core     error 2 or no answer; counters and
reset                                    COUNTERS read 0 after the reset
a command caught by a core reset and     error 2, its normal answer, or no
then by a ring reset, or the other way   answer when the ring reset comes
round                                    before the answer leaves; the first
                                         command served after both is the
                                         later of the two firsts of sections
                                         7.2 and 7.3
a clearing snapshot abandoned by a       carried out in full or not at all,
ring reset                               with no answer (section 8.1)
bypass writes against traffic, a fill,   section 6.4
a flush or a reset
records of two contexts                  order free
records of one context                   byte order
=======================================  ====================================

8.1 Snapshots and resets
------------------------

A core reset clears the live counters and COUNTERS whatever snapshot it
meets. A clearing snapshot caught by a core reset is answered by error 2
when the ring side still holds it as it sees the reset (section 7.2), and
otherwise gets no answer. Whether or not the core carried it out, every
counter and every copy reads 0 after the reset, and counting starts again
from zero. The first command that is not refused after the reset (section
7.2) may be a clearing snapshot, and its copies hold the events counted
since the reset ended.

A ring reset abandons a command without an answer (section 7.3), but the
core side may already have taken it. The core side takes a command only
before it sees the ring reset, which is two or three core clock edges after
``ring_rst_n`` falls (three when the fall lands in the setup window of the
first synchronizer flop). A command in a flit taken before ``ring_rst_n``
falls can be carried out, except the one in the flit taken at the last
rising ``ring_clk`` edge before the fall, and no command in a flit taken
after the fall is carried out. A fall less than 0.87 ns (850 MHz grade) or
0.99 ns (1 GHz grade) before a rising edge can count as a fall just after
that edge, since the reset reaches the node's command state through hold
padding. Each figure is the SS end of the fall window of the command state,
measured on its grade's routed layout. An abandoned clearing snapshot is
therefore either carried out in full, with its copies and the restart at
one copying edge, or not at all. Carried out, COUNTERS hold its
copies until the next SNAPSHOT write, and the next interval starts at its
copying edge. Not carried out, COUNTERS keep the previous copies and the
counters keep counting from the clearing snapshot before it. In both cases
the sum rule of section 6.1 holds over the snapshots that were carried out.
The host can tell the two cases apart only by COUNTERS: copies that differ
from those it read last show that the snapshot was carried out, while equal
copies leave it undecided. A host that must keep an exact series therefore
reads a register of the node after each clearing snapshot, and asserts
``ring_rst_n`` only once that read has returned a response. The node holds
one command at a time, so the response shows that the snapshot was done. A
busy error (error 1) shows nothing, and the read is sent again.

The first flit taken after a ring reset (section 7.3) may carry a clearing
snapshot, which is carried out as any other.

9. Test mode
============

The two test inputs select one of three modes, as listed below. Both
test modes clock the whole block from ``core_clk`` at a 10 ns period.

=======  ============  =============  ==========================================
mode     ``scan_en``   ``scan_mode``  use
=======  ============  =============  ==========================================
func     0             0              operation
shift    1             1              the eight chains shift from ``scan_in``
                                      to ``scan_out``
capture  0             1              every scan flop loads its D input once
=======  ============  =============  ==========================================

With ``scan_mode`` high the ring-domain flops are clocked by ``core_clk``
through the test clock mux, and a running ``ring_clk`` reaches no flop.
The outputs of the reset synchronizers are held inactive, so neither
``core_rst_n`` nor ``ring_rst_n`` has any effect on the logic. The twelve
reset synchronizer flops are not scanned. The memories
are disabled. Their read data are unknown in both test modes, so every
register whose input depends on memory read data captures an unknown
value. These include the subset walk registers, the reach row and the
accumulator, the lookup's third stage, and the insert unit's candidate
and compare registers. Pattern generation must treat the read data as X
sources and mask what they reach. Both resets must be held low while
``scan_mode`` falls, or pulsed after it falls. In the second case
``ring_out`` carries scanned values until ``ring_rst_n`` falls.

In capture each clock gate follows its functional enable, so a gated
register captures only when the enable computed from the scanned state is
true. Every other scan flop captures at each ``core_clk`` edge.
``scan_en`` must be stable from one test period before the capture edge
until one period after it, because its change is timed in no mode.

The first flops of each chain, copies inside the ring side, shift and
capture on the falling edge of ``core_clk``, half a period after the
rising edge of the same cycle. ``scan_in`` and ``scan_en`` therefore
change only while ``core_clk`` is low, and ``scan_in`` at most 4 ns after
the falling edge. A shift cycle then moves every chain by one flop.

The chains invert. The RTL drives ``scan_out`` low and leaves ``scan_in``
unread, and the chains are stitched in the layout. Where a chain passes
between leaf clusters of the clock tree, a lockup latch that is open while
``core_clk`` is low may sit between two flops. It adds no shift cycle.

Shift and capture are signed off at 100 MHz. Capture at the operating
frequency (launch and capture at 850 MHz or 1 GHz) is not constrained and
was not run.
