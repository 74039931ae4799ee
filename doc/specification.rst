.. ==================================================================
.. specification.rst
.. Design specification of the DFA state cache engine
.. ==================================================================

========================
dfa_engine specification
========================

1. Design
=========

``dfa_engine`` is one DFA state cache engine of the inspection array of a
network security processor. The array holds sixteen engines. Each carries
6.8 Gb/s of payload, and sixteen together serve a 100 Gb/s line.

The engine scans the byte streams of eight contexts against a position
(Glushkov) NFA and reports the bytes at which an accepting state is reached.
It does not step the NFA byte by byte. It builds the DFA states that the
traffic reaches, gives each one a 9-bit id, and caches the transitions
between them. A byte whose transition is cached costs one lookup, and the
engine takes one such byte per core cycle. A byte whose transition is not
cached is a miss. The miss engine then computes the next set of NFA
positions, finds or allocates its id and fills the cache.

The NFA has ``NFA_STATES`` positions. The block is built with 256, and any
multiple of 32 from 192 to 256 is accepted. The set registers, the walk, the
fold input, the compare and the accept mask are ``NFA_STATES`` bits wide,
while the memories keep 256-bit rows whose upper bits are written as zero.
The walk scans each follow bank in groups of eight rows, which is where the
multiple of 32 comes from. The ring refuses FOLLOW rows at or above
``NFA_STATES``. The NFA size moves the area and the miss time more than any
other choice. The hit throughput does not depend on it.

The block is hardened flat as one level, ``dfa_engine``, on ASAP7 with the
approved cell list of section 11. The routed block of release 2.0 holds
41,706 instances without taps, fill and spare cells, 840 spare and tie
cells (section 15) and ten SRAM macros (section 9.1). Port behaviour,
the ring protocol, the address map and the resets as seen at the ports are
given in the interface specification (dfa_engine interface) and are not
repeated here.

2. Targets
==========

The limits of this specification are listed below. Timing limits hold in
both modes at the SS and FF corners.

========================  ====================================================
item                      limit
========================  ====================================================
core clock                850 MHz (1.176 ns) at SS, 0.63 V, 100 C
core clock uncertainty    35 ps setup, 8 ps hold
ring clock                100 MHz (10 ns), asynchronous to the core clock
ring clock uncertainty    300 ps, setup and hold
payload and match ports   input delay 530 ps, output delay 470 ps
ring ports                input delay 5 ns, output delay 5 ns
other ports               input and output delay at least 40% of the clock
                          period, also for every port in shift
port drive and load       BUFx2_ASAP7_75t_R on every input, clocks included,
                          and 10 fF on every output
modes                     func, and scan shift at 100 MHz (shift)
core clock tree           insertion delay at most 350 ps and skew at most
                          80 ps over all core_clk sinks, SRAM clock pins
                          included
outline                   2:1 rectangle, long east-west, 52% starting
                          utilization, fixed at RTL freeze
pins                      payload and match on the east edge, ring in on the
                          north edge, ring out on the south edge
routing layers            signals on M1 to M7, M8 and M9 power only
static IR drop            2% of the supply on each rail
macro power               3 mW for each 256x256 macro, 1.5 mW for each other
approved list             no instance off the list in the routed database,
                          tie, tap, filler, clock-tree, hold and repair cells
                          included
cell area                 at most 7,540 um\ :sup:`2` of standard cells
                          (goal)
SLVT share                at most 25% of instances
instances                 at most 96,000 (twice the estimate)
hit throughput            at least 6.8 Gb/s (``hit_gbps``)
miss latency              M <= 16 + A for every uncontended miss
                          (``miss_slack_cycles`` at least 0)
========================  ====================================================

A is the number of positions in the context's current set before the byte,
and M is the miss latency as defined in the interface specification
(dfa_engine interface, section 4.4).

The 1 GHz grade (section 17) is built from the same RTL on the same
outline, pins and pin places. Its limits differ from those above in the
rows below, and every other row holds for both grades.

========================  ====================================================
item                      limit of the 1 GHz grade
========================  ====================================================
core clock                1 GHz (1.000 ns) in func at SS, 0.63 V, 100 C; shift
                          and capture at 100 MHz as above
macro power               3.53 mW for each 256x256 macro, 1.77 mW for each
                          other, scaled with the clock
hit throughput            at least 7.99 Gb/s (``hit_gbps``)
die area                  at most 43,306.3 um\ :sup:`2`, the outline of the
                          850 MHz grade
cell area                 no goal, reported against the 850 MHz grade
========================  ====================================================

3. Architecture
===============

3.1 Units
---------

The engine has five units under the top level. Memories, clock gates and
synchronizers are used only through wrappers (``sram_256x64``,
``sram_256x128``, ``sram_256x256``, ``sram_64x256``, ``clock_gate``,
``clock_mux``, ``sync_bit``, ``reset_sync``).

1. The input unpacker (``u_unpacker``) takes payload words into a one-word
   skid buffer and spreads their bytes into eight 32-byte context FIFOs. It
   holds the 256-entry class map, which maps a byte to one of 64 classes.
2. The transition lookup (``u_lookup``) holds the state of the contexts,
   picks one byte each cycle and looks up ``{id, class}`` in a two-way,
   512-set transition cache. A hit gives the next id and an accept bit.
3. The subset construction (``u_subset``) takes the misses in order. It
   reads the current set, ORs the follow rows of its active positions and
   ANDs the reach row of the class, which gives the next set T.
4. The set hash and insert unit (``u_insert``) folds T into a bucket and a
   signature, searches the bucket, confirms a candidate by a full compare
   against the state store, or else allocates an id and inserts T. It
   returns the result, fills the cache and runs the epoch flush.
5. The match output (``u_match``) queues match records for the match port.
   The ring slave (``u_ring``) forwards ring flits, executes the commands for
   this node in the core domain, writes the tables and keeps the counters.

3.2 Data flow
-------------

A payload byte enters the skid buffer and then its context FIFO. The lookup
pipeline pops it, maps it to a class and reads the cache. On a hit the
context moves to the next id in the same pass, and an accepting transition
writes a record into the match FIFO. On a miss the context is parked and the
miss is queued in the subset construction. The miss engine reads the
current set from the store, builds T in the follow channel, and hands T to
the insert unit. The insert unit returns the next id to the parked context,
with a record if T is accepting, and then fills the cache with the missed
key. The ring slave reaches the other units only through a table-write
broadcast, the enable bit, the epoch restart pulse and the counter events.

3.3 Ownership
-------------

Each unit owns the state listed below, and no other unit writes it.

================  ==================  ==========================================
unit              files               owns
================  ==================  ==========================================
input unpacker    unpacker.sv,        skid buffer, eight context FIFOs of 32
                  unpacker_fifo.sv    bytes, write-side flow flags, class map
                                      (256 x 6 flops)
lookup            lookup.sv           L0 arbiter, context state, pipeline L0
                                      to L3, two cache banks, 1,024 cache valid
                                      flops, fill read-modify-write, flush
                                      sequencing
subset            subset.sv,          miss queue (8 entries), four follow banks,
                  subset_pick.sv      reach macro, follow and reach row
                                      staging, current set, walk, accumulator,
                                      T
insert            insert.sv           two store macros, bucket table, 1,024
                                      bucket valid flops, accept mask
                                      (``NFA_STATES`` flops), start-set
                                      staging, fold, compare, allocator, held
                                      ids, epoch flush request, result and
                                      fill
match output      match_output.sv     8-entry record FIFO with two write
                                      ports, output register
ring slave        ring_slave.sv,      ring input and output registers,
                  ring_node.sv,       forwarding, decode, immediate errors,
                  ring_control.sv     command crossing, control and status,
                                      counters and snapshots, table-write
                                      broadcast, late errors, cross-domain
                                      reset observation
================  ==================  ==========================================

3.4 Internal interfaces
-----------------------

The units exchange the signals listed below. Signals marked as a pulse
last one cycle.

====================  ===============================  =====================================
from, to              signals                          meaning
====================  ===============================  =====================================
unpacker, lookup      ``byte_available``,              a byte at each FIFO head, its flags,
                      ``head_byte``, ``head_start``,   and the class of ``map_byte``
                      ``head_end``, ``map_class``
lookup, unpacker      ``pop_valid``, ``pop_context``,  pop in L0, class map address in L1
                      ``map_byte``
lookup, subset        ``miss_valid``,                  one miss from L3, a pulse
                      ``miss_context``, ``miss_id``,
                      ``miss_class``
subset, insert        ``set_read_valid``,              store read of the current set, a pulse
                      ``set_read_id``
insert, subset        ``set_read_data``                store read data, not registered
subset, insert        ``next_valid``, ``next_set``,    T with the missed key, a pulse
                      ``next_context``,
                      ``next_key_id``,
                      ``next_key_class``
insert, subset        ``insert_done``                  miss and fill complete, a pulse
insert, lookup        ``result_valid``,                miss result, taken by
                      ``result_context``,              ``result_ready``
                      ``result_id``,
                      ``result_accept``
insert, lookup        ``fill_valid``, ``fill_id``,     cache fill, held until
                      ``fill_class``,                  ``fill_done``
                      ``fill_next_id``,
                      ``fill_accept``
insert, both          ``flush_request``                epoch flush, held until
                                                       ``flush_done``
lookup, insert        ``flush_done``, ``held_valid``,  cache cleared, held ids, a pulse
                      ``held_id``
lookup, match         ``hit_record_valid``,            up to two records each cycle
                      ``hit_record``,
                      ``miss_record_valid``,
                      ``miss_record``
match, lookup         ``match_free``                   free FIFO entries, 0 to 8
ring, all             ``table_write``,                 table word broadcast (a pulse),
                      ``table_address``,               enable bit, epoch restart (a pulse)
                      ``table_data``, ``enable``,
                      ``epoch_restart``
all, ring             ``count_*``, idle flags          counter events, engine idle
====================  ===============================  =====================================

Row tables (FOLLOW, REACH, START_SET) are assembled by the unit that owns
the macro. Words 0 to 6 of a row are held in a staging register beside the
macro, and the row is written when word 7 arrives, at the row address of
word 7. Only the 48-bit table-write bus crosses the block. FOLLOW row s goes
to follow bank s mod 4 at address s / 4, REACH row c to reach address c, and
START_SET to store bank 0, row 0, because id 0 is the start state.

4. Transition lookup pipeline
=============================

4.1 Context state
-----------------

The lookup keeps the state of each context in flops, as listed below.

==============  ====  =========================================================
field           bits  meaning
==============  ====  =========================================================
id              9     DFA id of the current set, meaningful while active
offset          29    offset of the next byte, or of the parked byte
active          1     the context is in a flow and holds an id
parked          1     a miss of this context is queued or under way
parked_end      1     the parked byte ends its flow
==============  ====  =========================================================

A context is not eligible for a pick while a lookup of it is in L1, L2 or
L3. The pick vectors of these stages serve as the recent flag, and no
separate counter is kept.

4.2 Stages
----------

The pipeline has four stages. A lookup picked in cycle t passes them as
listed below.

=====  =====  ================================================================
stage  cycle  work
=====  =====  ================================================================
L0     t      Round-robin pick among the eligible contexts. The pick pops
              the head byte with its start and end flags, which are
              registered.
L1     t + 1  The byte is mapped to its class. A byte with the start flag
              takes key id 0 and offset 0, any other byte the context id
              and offset. The set index is formed and the address of bank
              ``set[8]`` is presented.
L2     t + 2  Both ways of the read word are compared with the key, each
              qualified by its valid flop. Way 0 wins when both match. Hit,
              next id and accept are registered.
L3     t + 3  A hit writes the context id and offset + 1, clears active
              when the byte ends its flow, and writes a record
              ``{context, offset}`` when the transition is accepting. A miss
              parks the context, stores the key id and the byte's offset,
              and queues the miss.
=====  =====  ================================================================

A context is eligible when its FIFO holds a byte, it is not parked, it has
no lookup in L1 to L3, and issue is allowed. The byte counter counts each
lookup that retires in L3, and the hit and miss counters count its outcome.

The valid flops of a set are read in L2, beside the data they qualify.
Fills and flushes do not change them between L1 and L2 of any lookup
(sections 4.5 and 4.6). The result is the one that an L1 read would give,
and the class-map path in L1 is shorter.

4.3 Issue rules
---------------

A context picked in cycle t is eligible again in cycle t + 4. L3 parks a
missing context at the end of cycle t + 3, so a pick in t + 3 could issue a
byte behind a miss. The next pick must therefore see the parked flag, which
it can first do in t + 4.

L0 issues only while the free match FIFO entries are at least the lookups
in L1 to L3 plus two. One entry is kept for the lookup being issued and one
for a miss result. A hit record and a miss record can then both be written
in one cycle.

L0 also issues nothing while ``flush_request`` is high, and nothing in the
two cycles that free an L1 slot for a fill (section 4.5).

4.4 Miss results
----------------

The lookup takes a miss result at once unless the result is accepting and
the free FIFO entries do not exceed the lookups in L1 to L3. That keeps an
accepting result from taking an entry that a lookup in flight may need.
When a result is taken, in the same cycle, the context gets the result id
and offset + 1, parked falls, active becomes the inverse of parked_end, and
an accepting result writes its record. This write is the last step of the
miss path (section 5.6).

A parked context has no lookup in flight. A result and an L3 retire thus
do not update one context in the same cycle, and the records of a context
leave in byte order.

4.5 Fill
--------

The insert unit fills the cache after each miss, whether the set was found
or allocated, because most transitions lead to a state that already exists.
Fills are serialized. ``fill_valid`` is held until ``fill_done``, and the
fill is a read-modify-write of the word of set(``fill_id``,
``fill_class``). Its cycles are listed below.

=========  ===================================================================
cycle      action
=========  ===================================================================
S          the fill is seen and L0 issues nothing, so the L1 slot of S + 1 is
           free
S + 1      the fill reads the word in that slot
S + 2      the word is compared and the way chosen, the new word is
           registered, and L0 issues nothing
S + 3      the word is written in the freed L1 slot, the way's valid flop is
           set, and ``fill_done`` pulses
=========  ===================================================================

The way is chosen in this order: the valid way that already holds the key
(way 0 if both do), else an invalid way (way 0 first), else the victim way,
after which the victim bit of the set flips. The way not chosen is written
back unchanged, or as zero when it is invalid. A fill thus cannot put one
key into both ways. A lookup of the same set that reads the word before
the write may miss, and its miss then gives the same answer.

Each fill costs two issue cycles. A miss takes at least nine cycles, so
fills take at most 2 of every 9 issue cycles while misses run back to back,
and none on a warm cache.

While the bypass bit is set (interface specification, section 6.4), the
fill runs the same cycles and pulses ``fill_done`` at S + 3, but its write
cycle neither writes the word nor sets the way's valid flop. The bit is
read at S + 3, so a CONTROL write carried out at the edge that starts S + 3
already decides that fill. The insert unit's handshake, the issue slots and
the flush's wait for a pending fill are as without bypass, and no victim
bit or valid flop is left out of step with its word.

4.6 Flush and epoch restart
---------------------------

The insert unit raises ``flush_request`` for an epoch flush (section 5.5)
and holds it until ``flush_done``. The lookup stops issue and waits until
L1 to L3 are empty and no fill is in progress. In the first cycle in which
both hold, it clears all 1,024 cache valid flops and pulses ``flush_done``
with ``held_valid`` and ``held_id``, which give the active flag and id of
each context. Issue resumes after ``flush_request`` falls.

``epoch_restart`` is a one-cycle pulse from the ring slave that comes only
while the engine is idle. It clears the cache valid flops and the active
flags of all contexts. The lookup is idle when no lookup is in L1 to L3 and
no context is parked.

4.7 Cache index and word
------------------------

The set index of a key is

    set[8:0] = id[8:0] XOR {class[2:0], class[5:0]}

Bank ``set[8]`` holds the set, at address ``set[7:0]``. Each 64-bit word
holds both ways of one set with the full 15-bit key, and the hash cannot
cause a false hit. The layout is given below.

======  =============================================
bits    field
======  =============================================
14:0    way 0 key ``{id[8:0], class[5:0]}``
23:15   way 0 next id
24      way 0 accept
39:25   way 1 key
48:40   way 1 next id
49      way 1 accept
50      victim way of the set
63:51   zero
======  =============================================

The valid bit of each way is a flop, indexed ``{set, way}``, 1,024 in all.
A flush, an epoch restart or a core reset clears them in one cycle.

5. Miss path
============

5.1 Miss queue
--------------

The subset construction queues misses in arrival order. Each entry holds
the context, the key id and the class. A context has at most one miss
outstanding, and eight entries cannot overflow. The miss engine runs one
miss at a time. The head of the queue starts while no
``flush_request`` is high, either when no miss is under way or in the cycle
in which ``insert_done`` reports the previous miss complete.

5.2 Subset walk
---------------

The current set S is read from the state store at the key id. The store
belongs to the insert unit, which drives bank ``id[8]`` at address
``id[7:0]`` and returns the read data unregistered. The reach row is read
at the class in the same cycle. S and the reach row are registered in the
follow channel.

Follow row s sits in bank s mod 4 at address s / 4. Each walk cycle takes,
in each bank, the lowest remaining active position of that bank, reads its
follow row and clears it from the remaining set. The four rows that return
are ORed straight into the accumulator. The last walk cycle also
ANDs the reach row, which gives T, and T is registered.

Let W be the largest count of active positions in any one bank. The walk
then issues reads for W cycles and takes W + 1 cycles in all. W is at least
A / 4 and at most A. An empty S still takes one cycle and gives T = 0.

5.3 Fold and bucket
-------------------

The insert unit folds T into a 32-bit hash h. T is split into eight words
w\ :sub:`k` = T[32k+31:32k], and h is the XOR over k = 0 to 7 of
w\ :sub:`k` rotated left by 3k bits. The bucket index is h[7:0] and the
signature is h[29:8] (22 bits).

The bucket table has 256 words of 128 bits, one for each bucket, with four
slots each. The layout is given below, for slot s = 0 to 3.

=================  ==============================================
bits               field
=================  ==============================================
31s+21 : 31s       signature of slot s
31s+30 : 31s+22    id of slot s
125:124            replacement pointer of the bucket
127:126            zero
=================  ==============================================

The valid bit of each slot is a flop, indexed ``{bucket, slot}``, 1,024 in
all.

5.4 Compare and insert
----------------------

The signatures of the valid slots are compared with the signature of T. At
most one slot matches, because a bucket holds no two slots with one
signature (section 6). The id of that slot is the candidate, and the store
is read at it and compared with T in full.

When the compare matches, the candidate is the result and nothing is
written. Otherwise an id is allocated and T is written to the store at it.
The slot ``{signature, id}`` is inserted into the bucket only if no valid
slot already holds the signature. It goes into a free slot if there is one,
else into the slot at the replacement pointer, which then advances. The
accept bit of the result is OR(T AND accept mask).

The result goes to the lookup, and the fill ``{key id, class}`` to
``{result id, accept}`` follows. The result and the fill may start in the
same cycle. ``insert_done`` pulses when the fill is done.

5.5 Allocator, held ids and epoch flush
---------------------------------------

The allocator counts from 1 to 511 and hands out each id at most once in
an epoch. It does not hand out id 0, which is the start state, and it skips
the held ids of the epoch, one a cycle in the background. At most eight ids
are held, and an epoch offers at least 511 - 8 = 503 ids.

When the id handed out is the last free id of the epoch, the epoch flush
starts as soon as that miss's result has been taken and its fill is done.
No miss waits inside the engine for an id. The flush runs as follows:

1. The insert unit raises ``flush_request``, and the subset construction
   starts no miss.
2. The lookup stops issue, waits for L1 to L3 to empty, clears the cache
   valid flops and returns ``flush_done`` with the held ids (section 4.6).
3. The insert unit clears the bucket valid flops, loads the held ids,
   restarts the allocator at 1 and drops ``flush_request``. The flush
   counter counts one.
4. Misses that were queued run in the new epoch.

The flush waits for the lookups in flight, because a lookup that retired
after the clear could give a context an id that is not recorded as held. It
waits for the pending fill, because a fill written after the clear could map
a key whose id is handed out again in the new epoch. Store entries are not
cleared, and a held id still names its set.

5.6 Miss-path cycle budget
--------------------------

The cycles of one uncontended miss are listed below. They are counted from
the edge at which L3 queues the miss, and cycle 0 is the cycle after it.
A miss is uncontended when the miss engine is idle with no flush under way
as it arrives, and no other miss arrives before it completes.

=====  =========================================================  ======
step   work in the cycle                                          cycles
=====  =========================================================  ======
1      request to the miss engine, queue head registered          1
2      store address at the key id, reach address at the class    1
3      current set and reach row registered in the follow         1
       channel
4      walk, with the reach AND in its last cycle                 W + 1
5      fold, bucket address from the hash, T copied to the store  1
       channel
6      signature compare on the bucket word, candidate id to the  1
       store address
7      256-bit compare of the store word with T                   1
8      hit or allocate, store and bucket writes, result           1
       registered
9      result to the context                                      1
total                                                             9 + W
=====  =========================================================  ======

The hit record of a lookup enters the match FIFO at the L3 edge. A miss
record enters it 9 + W edges later, and both then take one more edge to the
output register. The miss latency is therefore M = 9 + W, and since
W <= A,

    16 + A - M = 7 + (A - W) >= 7

An uncontended miss thus keeps at least seven cycles of slack. Up to six
registered stages may be added outside the walk loop where the floorplan
needs them, which leaves one cycle in reserve. A stage inside the walk
loop would cost one cycle for each walk step and is not allowed.

5.7 Hit throughput
------------------

A byte is 8 bits, and the pipeline issues at most one lookup each cycle, so
the hit rate is 8 bits x 850.3 MHz = 6.80 Gb/s. The period is 1.176 ns
rather than 1.1765 ns because 8 / 1.1765 ns falls just short of 6.8 Gb/s.
A context issues at most once in four cycles (section 4.3), and four busy
contexts give 4 x 1/4 = one lookup each cycle, which fills the pipeline.

With ``match_ready`` high the match FIFO drains one record each cycle and
receives at most one from hits. The reservation of section 4.3 then does
not stop issue on a warm cache. Fills take issue cycles only while misses run.

6. Consistency rules
====================

The rules below keep the cache, the buckets and the contexts consistent
with the NFA. The models of section 13.3 check them.

- An id keeps one set for a whole epoch. The allocator hands out each id
  at most once in an epoch.
- Id 0 is the start state. Its set is loaded over the ring as START_SET,
  into store bank 0 at row 0, and the allocator does not hand it out.
- Two ids may hold equal sets. This is harmless, because the next set and
  the accept bit depend only on the set.
- A bucket holds no two valid slots with one signature, and a miss makes
  at most one full compare. A new set whose signature is already in its
  bucket is allocated but not inserted. A full bucket replaces the slot at
  its replacement pointer.
- The epoch flush starts once the miss that took the last free id has
  returned its result and its fill is done, and it waits for the lookups in
  flight. It clears the cache and bucket valid flops, records the held ids
  and starts an epoch in which those ids are not allocated.
- A context at the end of its flow holds no id. Its active flag falls when
  the byte that ends the flow retires, in L3 for a hit and on the result for
  a miss.
- Setting enable from 0 to 1 is accepted only while the engine is idle.
  It clears the cache and bucket valid flops, starts an epoch with no held
  ids, restarts the allocator at 1 and closes the flows of all contexts on
  both sides of the context FIFOs.
- Tables are written only while the engine is disabled and idle, so no
  miss reads a row that is being rewritten, and no cache entry, bucket slot
  or context id from the old tables survives the next enable.
- The unpacker keeps a flow flag for each context on the write side of the
  FIFO. Bytes of a context without an open flow are discarded until the next
  word with ``payload_start``. The lookup thus sees no byte outside a
  flow. The start flag travels with byte 0 of its word and the end flag with
  the last valid byte, and each takes effect when its byte retires.
- A core reset invalidates all tables. It clears the contexts, the FIFOs,
  the cache and bucket valid flops, the class map, the accept mask, the held
  ids, the counters and the enable bit. The follow, reach and store macros,
  and so the start state in store row 0, count as lost too, because a reset
  that lands between two edges can corrupt a memory write in progress. The
  host reloads all tables before it sets enable.

The idle signal of the engine is the AND of the idle flags of the unpacker
(no byte held), the lookup, the subset construction (queue empty, no miss
under way) and the insert unit (no miss, result, fill or flush under way).

7. Memories
===========

The ten macros are the fake SRAMs of the ASAP7 kit. Each has one port,
read data one cycle after the read, and all signal pins on one vertical
edge on M4. They block M1 to M4, and M5 to M7 pass over them. Their roles
and sizes are listed below.

==================================  =====  ================  =========  ============  ======
role                                count  macro             words x    size (um)     power
                                                             bits
==================================  =====  ================  =========  ============  ======
transition cache, banks 0 and 1     2      fakeram_256x64    256 x 64   16.72 x 42.0  1.5 mW
state store, ids 0-255 and 256-511  2      fakeram7_256x256  256 x 256  33.25 x 84.0  3.0 mW
follow banks 0 to 3                 4      fakeram7_64x256   64 x 256   33.25 x 46.8  1.5 mW
reach rows                          1      fakeram7_64x256   64 x 256   33.25 x 46.8  1.5 mW
bucket table                        1      fakeram_256x128   256 x 128  16.72 x 84.0  1.5 mW
==================================  =====  ================  =========  ============  ======

The macro area is 2 x 702.2 + 2 x 2,793.0 + 5 x 1,556.1 + 1,404.5 =
16,175 um\ :sup:`2`, and the macro power is 2 x 3 + 8 x 1.5 = 18 mW. The
orientation of each macro is given with its column in section 9.3. In R0
the pins face west and in MY they face east.

The wrapper instances are listed below. Each holds its macro as
``u_macro``.

=============================  =================================
macros                         wrapper instances
=============================  =================================
transition cache               ``u_lookup.g_bank[0..1].u_bank``
state store                    ``u_insert.g_store[0..1].u_store``
follow banks                   ``u_subset.g_follow[0..3].u_follow``
reach rows                     ``u_subset.u_reach``
bucket table                   ``u_insert.u_bucket``
=============================  =================================

Each wrapper drives the macro's ``ce_in`` with ``enable AND NOT
scan_mode``. Read data is used only in the cycle after a read, because a
cycle without ``ce_in`` leaves the read data unknown. Set bits at or above
``NFA_STATES`` are written as zero.

The macros have a typical-only Liberty view. Reads take 218 ps from the
clock, counted as 240 ps with the 10% derate that sign-off applies to a
typical-only view, and inputs need 50 ps of setup. Timing, power and IR
figures that rest on these views are estimates. fakeram7_64x256 ships a
Liberty view and a LEF but an empty Verilog stub. The project simulates it
with a model of its own in ``sim/``, which holds the models of the other
three macro types as well.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The clocks are listed below for each mode. The ring clock is asynchronous
to the core clock in func.

==========  ======================  ===========  =========  =========
clock       func period             shift and    setup      hold
                                    capture      unc.       unc.
==========  ======================  ===========  =========  =========
core_clk    1.176 ns (850.3 MHz)    10 ns        35 ps      8 ps
ring_clk    10 ns                   10 ns        300 ps     300 ps
==========  ======================  ===========  =========  =========

The 300 ps of the ring clock apply to setup and to hold. The hold padding
that this needs is budgeted in section 10.3. Registers with a common load
enable are clocked through ``clock_gate``, which holds one
ICGx2_ASAP7_75t_R, and the test enable of each clock gate is ``scan_en``.

8.2 Resets
----------

Each reset port is asserted asynchronously and released through a
``reset_sync`` in its own domain. Its two flops have an asynchronous reset
and the output is ORed with ``scan_mode``. All other flops reset
synchronously from the synchronized reset, because no ASAP7 scan flop has
an asynchronous reset. Storage that a clock gate drives and that must clear
at reset has the reset ORed into its gate enable.

``payload_ready``, ``match_valid`` and ``ring_out_valid`` are each ANDed
with their domain's synchronized reset. Since that reset asserts
asynchronously, no port offers or takes a transfer from the moment its
reset is asserted.

Each domain also observes the other domain's reset, for the command
crossing only. The raw reset port passes through a ``reset_sync`` and then
a ``sync_bit`` clocked in the observing domain. The synchronizers are
listed below.

========================================  =====  ========================================
instance                                  clock  output and use
========================================  =====  ========================================
``u_core_reset_sync``                     core   resets the core domain
``u_ring_reset_sync``                     ring   resets the ring domain
``u_ring.u_node.u_core_reset_sync``       ring   with ``u_core_running_sync``, the core
                                                 reset as the ring side sees it
``u_ring.u_control.u_ring_reset_sync``    core   with ``u_ring_running_sync``, the ring
                                                 reset as the core side sees it
``u_core_port_reset_sync``                core   gates ``payload_ready`` and
                                                 ``match_valid``
``u_ring_port_reset_sync``                ring   gates ``ring_out_valid``
========================================  =====  ========================================

The ring side sees a core reset two ring edges after ``core_rst_n`` falls
and its end four edges after it rises (two in ``reset_sync`` and two in
``sync_bit``). While it sees the core in reset it refuses commands for this
node, and it answers a command that it holds with error 2, which replaces
any answer not yet sent and waits for the first empty slot. The node is
freed only once that error has left and the synchronized acknowledge has
fallen (section 8.3), so the error never leaves in the slot of a later
command. The core side, while it sees the ring in reset, drops its
acknowledge and ignores requests. Once it sees the end of the ring reset,
it arms again only after it has seen ``request`` low, so a request that the
node raised before it cleared is never executed after the reset. The node
clears its command state at the first rising ``ring_clk`` edge after
``ring_rst_n`` falls, or at the edge after it when the fall comes less than
the delay of the reset into the command state before that edge (section
10.4). A ring reset clears neither synchronizer of the ring side, so the
node sees the core state and the acknowledge as they are from the first
flit after the release. The resulting port timing is given in the interface
specification (dfa_engine interface, section 7).

8.3 Command crossing
--------------------

Commands cross from the ring domain to the core domain by a four-phase
handshake. The ring side holds the command (read flag, address, write data)
in registers and raises ``request``. ``request`` reaches the core through a
``sync_bit``. The core executes the command in one cycle, holds the answer
(valid flag, error flag, data) in one register and raises ``acknowledge``,
which returns through a ``sync_bit``. The ring side then takes the answer,
queues it if there is one, and drops ``request``. It takes an answer only
while it holds ``request``, so an acknowledge that reaches it after a ring
reset has cleared ``request`` is ignored. The core drops ``acknowledge``
when it sees ``request`` low, and the node is free when the synchronized
acknowledge has fallen and the answer has left.

The command and answer fields cross without synchronizers. They are stable
from before the level that qualifies them is raised until after it has
been seen, and the constraints bound their delay instead. Bit 0 of the
write data also reaches the counters' clock gates and next values, through
the clear term ``execute & write_snapshot &
command_data[0]``. ``execute`` is low whenever the ring side may change
the command, so the clear is qualified as the other loads are.

After a core reset the core side executes no request until the ring side's
view of the core reset, echoed back through one more ``sync_bit``, has
shown the reset and then its end, with no request pending. The ring side
drops a request that it raised before it saw the reset and answers its
command with error 2, and this rule keeps the core from executing it as
well.

8.4 Modes
---------

The modes are set by the two test inputs, as listed below.

=======  ===========  =============  ==========================================
mode     ``scan_en``  ``scan_mode``  use
=======  ===========  =============  ==========================================
func     0            0              operation, both clocks as in section 8.1
shift    1            1              scan shift on core_clk at 10 ns
capture  0            1              scan capture on core_clk at 10 ns
=======  ===========  =============  ==========================================

A ``clock_mux`` (``u_ring_clock_mux``) selected by ``scan_mode`` clocks the
ring-domain flops from ``core_clk`` in both test modes, and all chains
shift on one clock. The select is static in each mode, and the mux needs no
glitch protection. ``scan_mode`` also holds the synchronized resets
inactive, so the reset ports have no effect in test mode, and disables the
memories, whose read data are then unknown. In capture every flop loads D,
the clock gates follow their enables, and the paths between the two
domains are paths within ``core_clk``, timed for setup and hold. Shift and
capture are signed off at 100 MHz. Capture at 850 MHz is not constrained.

9. Floorplan
============

9.1 Outline
-----------

The core area is derived from the cell and macro area at 52% utilization:

    core area = (scan-inserted cell area + macro area) / 0.52

The first estimate of about 48,000 instances gives about 7,500 um\ :sup:`2`
of cells, so the core area is (7,500 + 16,175) / 0.52 = 45,530
um\ :sup:`2`. A 2:1 rectangle of that area measures 301.8 x 150.9 um, about
300 x 150 um. The outline is computed again from the synthesized,
scan-inserted netlist at RTL freeze and is fixed then.

The outline fixed at RTL freeze is derived from the frozen netlist after
the scan flop swap, taps left out, as listed below.

==================================  ===========================================
item                                value
==================================  ===========================================
cell area after the scan swap       5,724.3 um\ :sup:`2`
macro area                          16,175.5 um\ :sup:`2`
core area at 52%                    (5,724.3 + 16,175.5) / 0.52 = 42,114.9 um\ :sup:`2`
core height                         sqrt(42,114.9 / 2) = 145.1 um, 537 rows of 0.270 um = 144.990 um
core width                          2 x 144.990 = 289.980 um
utilization of the fixed core       21,899.8 / 42,044.2 = 52.1%
die margin                          4 rows (1.080 um) north and south, 2.160 um east and west
die                                 294.300 x 147.150 um, also 2:1
==================================  ===========================================

The layout settings hold the outline as 537 rows, and the floorplan check
holds the core to 289.980 x 144.990 um.

The first estimate of 48,000 instances was high. With ``NFA_STATES`` at
its largest value of 256 the synthesized netlist has 28,867 cells, and the
routed block has the instances listed below (runs 07, 10 and 17). The
logic with its repair buffers is 34,542 instances in release 1.1, about
28% below the estimate, and the outline, which was derived from the
netlist and not from the estimate, is not affected. In release 2.0 the
logic and the clock tree are counted together.

=================================  =========  =========  =========
instances, taps and fill apart     run 07     run 10     run 17
=================================  =========  =========  =========
logic, with setup and slew repair  34,497     34,542     36,754
clock tree                         908        961        (with logic)
hold padding (section 10.3)        7,505      5,002      4,544
lockup latches (section 12)        0          415        408
total without spares               42,910     40,920     41,706
spare and tie cells (section 15)   0          0          840
total                              42,910     40,920     42,546
=================================  =========  =========  =========

9.2 Regions
-----------

The west part of the block, about 210 um wide, holds the miss region, and
the east part, about 90 um wide, the hit region. The width of the miss
region is that of its five macro columns and two channels,
4 x 33.25 + 16.72 + 2 x 30 = 209.7 um, plus the macro halos.

The follow channel lies between W1 and W2. It holds the walk encoders, the
current set, the reach row register, the accumulator and T, so the 1,024
follow bits stay inside it. The store channel lies between W3 and W4. It
holds the store address and write data, the copy of T and the compare. The
free cells at the south of W2 join the follow channel, so the current set,
the reach row and T each cross one macro column (W3, 33.25 um) between the
channels. They run on M5 to M7 and are registered at both ends. Only
narrow buses make long hops (the hash, the candidate id, the result and
the table words).

The hit region holds the two cache banks with their pins toward the lookup
logic, the unpacker near the payload pins and the match FIFO near the match
pins. The ring pins cross the block near x = 200 um, and the ring slave
lies between them.

9.3 Macro columns
-----------------

The macro columns are listed below from west to east.

======  =====  ====================================  ===========  ======================
column  width  macros, south to north                orientation  pins face
======  =====  ====================================  ===========  ======================
W1      33.25  free cells, follow 1, follow 0        MY           east, follow channel
W2      33.25  free cells, follow 3, follow 2        R0           west, follow channel
W3      33.25  store 0, reach                        MY           east, store channel
W4      33.25  store 1, free cells                   R0           west, store channel
W5      16.72  bucket, free cells                    MY           east, hit region
======  =====  ====================================  ===========  ======================

W1 stands at the west edge. The follow channel (30 um) separates W1 from
W2, and the store channel (30 um) W3 from W4. W2 and W3 stand back to back,
apart only by their halos. Each column fits the 150 um height. The
tallest, W3, holds 84.0 + 46.8 = 130.8 um of macros. The follow quad sits at the north of W1 and W2, which
leaves the southwest corner open for the clock entry. Facing macros stagger
their pin fields where global routing shows M4 crowding.

9.4 Pins
--------

The pins are placed on the edges listed below.

=====  ==========================================================  =====
edge   ports                                                       pins
=====  ==========================================================  =====
east   ``payload_*`` (74 in, 1 out), ``match_*`` (33 out, 1 in)    109
north  ``ring_in_*`` (55), ``ring_clk`` and ``ring_rst_n`` beside  57
       them
south  ``ring_out_*`` (55), ``core_clk`` and ``core_rst_n``         57
       within 10 um of the southwest corner
west   ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,               18
       ``scan_out[7:0]``
=====  ==========================================================  =====

The east edge is the most crowded, with 109 pins on 150 um, a mean pitch of
1.4 um.

9.5 Clock entry and trunk
-------------------------

``core_clk`` enters at the southwest corner, which is the far corner from
the east ports where most of the logic sits. The northeast corner is
300 + 150 = 450 um away by Manhattan distance. The trunk is designed, not
left to the tree builder. It is a chain of LVT buffers on M6 and M7, routed
with a non-default rule of 0.16 um width (a width that M6 and M7 allow)
and wider spacing. It runs east from the pin along the south strip and then
north through the hit region as a fishbone, and the tree builder makes only
the leaf clusters. The stores and the bucket occupy the south of W3 to W5,
and the trunk passes over them on M6 and M7. No stretch of it without a
buffer site is longer than W4 and W5 together, about 50 um.

Cell delay alone along the trunk to the far corner is estimated at 300 to
330 ps, which leaves 20 to 50 ps of the 350 ps insertion limit. The trunk
design is therefore the first physical risk of the block. The limits hold
for all core_clk sinks, SRAM clock pins included, at SS and at FF, in
every mode.

Every SRAM input must hold 50 ps after the clock, and most are written from
registers with no logic between. Each SRAM clock pin therefore has a driver
of its own (BUFx8_ASAP7_75t_L) at the pin, fed from the nearest rib ahead of
the taps and their delay chains, and the clock tree stage delays it in steps
of BUFx2_ASAP7_75t_L to 60 ps at SS, estimated, before the latest register
tap. One cache bank, fed from the hit region's rib, is reached later than
that aim. The skew over every sink then runs from the earliest SRAM to the
latest register. In release 1.1 (run 10) it is 70.9 ps at SS (249.1 to 320.1
ps) and 59.4 ps at FF (167.1 to 226.5 ps), in release 2.0 (run 17) 78.2 ps
at SS (254.3 to 332.5 ps) and 52.8 ps at FF (174.8 to 227.6 ps), 1.8 ps
within the limit at SS, and in release 3.0 (run 25) 72.0 ps at SS (246.1 to
318.0 ps) and 55.8 ps at FF (169.3 to 225.2 ps). The skew of release 2.0
came from the tree stage's estimate, which prices the spine on the trunk's
wide rule about a fifth over its extraction, so that the taps near the pin
took delay chains against the far ribs and came last once routed, and from
delay buffers whose delay took a tap past the aim. The spare keep-outs moved
no tap by more than about 1 um. A spine driven from its middle and a balance
that takes such a buffer back recovered 4 to 6 ps on the netlists of
releases 2.0 and 2.1, but on release 3.0's netlist they gave 1.1 ps more
skew and 30 ps less setup slack, and were not kept (run 23). On release
4.0's netlist the lead of 65 ps gave 85.2 ps at SS (251.2 to 336.4 ps), over
the limit. The estimate put the taps of column 6 about 30 ps later than
their routed arrival, the taps of column 0 took three delay buffers each to
match them and came last once routed. A lead of 60 ps gives 74.3 ps at SS
(261.0 to 335.3 ps) and 55.0 ps at FF with the hold padding of release 3.0,
and a lead of 55 ps gave 67.3 ps with 230 more hold buffers, 13 under the
budget, so the lead is 60 ps from release 4.0 (run 32). Moving the SRAM
clock earlier shortens the time of every path into an SRAM and lengthens
that of every path out of it. Section 17.6 measures the estimate's error
tap by tap and plans its removal.

``ring_clk`` enters on the north edge beside the ring inputs and reaches
only the ring slave's ring side, which lies close by.

In shift the ring-domain registers take ``core_clk`` through the test
clock mux, and the insertion and skew limits hold over them too. The clock
tree stage places the mux at the centre of the ring-domain registers and
feeds it from a tap of its own on the trunk's spine, which is reached
before the register taps. A ring-domain reset synchronizer placed more
than 80 um from the mux moves beside it, because only its reset input
crosses and a far leaf would make the ring domain the latest sink in
shift. The ring side's synchronizer of the core reset is the one that
moves, since its tied input lets the placer draw it toward the
``core_rst_n`` pin (190 um at 850 MHz and 243 um at 1 GHz in run 43). The
ring domain's tree has one level of leaf buffers under its root, and the
tap is balanced in shift against the register taps. The ring registers are
then clocked at most 323.2 ps after the pin at SS, 9 ps after the latest
core register (314.2 ps), and the skew over all sinks in shift is 64.6 ps
(run 07). Fed from a register tap, as in run 06, they came at about 454
ps. In releases 1.1 and 2.0 the latest sink in shift and capture is a core
register (320.1 ps in run 10, 332.5 ps in run 17).

9.6 Power grid
--------------

The power grid uses the layers listed below. Signals route on M2 to M7.

=====  ==========  =========================================================
layer  direction   use
=====  ==========  =========================================================
M1     horizontal  rails of the standard-cell rows
M2     horizontal  followpins over the M1 rails
M5     vertical    straps over cells and macros, reaching the macros' M4
                   supply pins
M6     horizontal  straps over cells and macros
M7     vertical    coarse straps under the M9 straps only
M8     horizontal  straps
M9     vertical    straps, and the supply pins of the block
=====  ==========  =========================================================

M6 and M8 both run horizontally, so without M7 the upper grid would join
the lower one only where straps happen to cross. The coarse vertical M7
straps under the M9 straps join M6 to M8, and the rest of M7 stays free for
signals.

The static IR drop is at most 2% of the supply on each rail, 14 mV at the
typical 0.7 V. The block is one level and takes the whole 2%. The drop
is computed at the power of the workload run (section 13.2), with 3 mW
added for each 256x256 macro and 1.5 mW for each other macro, 18 mW in all.

10. Timing budget
=================

10.1 Register paths
-------------------

The budget of a path is what is left of the 1.176 ns period for logic and
wire. Sign-off derates cells and nets by 5% early and late, and macros with
a typical-only view by 10%. The scan flop (SDFH) has about 90 ps from clock
to output and 30 ps of setup at SS. On the clock branches that the launching
and capturing registers do not share, the derate is taken as 5% of about
100 ps on each side. The budgets are derived below.

=================================  ============  ===========  ===========
item (ps)                          flop to flop  SRAM to      flop to
                                                 flop         SRAM
=================================  ============  ===========  ===========
period                             1,176         1,176        1,176
setup uncertainty                  -35           -35          -35
clock to output, derated           -95           -240         -95
setup at the capture pin           -30           -30          -50
clock derate on unshared branches  -10           -10          -10
SRAM clock lead                    0             +22          -22
left, derated                      1,006         883          964
left at library delay (/ 1.05)     about 960     about 840    about 920
=================================  ============  ===========  ===========

The SRAM clocks arrive ahead of the registers (section 9.5). The row
counts that lead from the mean register arrival, 283.4 ps at SS in release
4.0 against 261.0 ps at the earliest SRAM. A path from the latest register
tap (335.3 ps) into the earliest SRAM loses 74.3 ps instead of 22 ps, and
one out of an SRAM gains as much. A flop-to-flop stage thus has about
960 ps, some 25 to 30 gate levels at SS. A path from one macro to another,
such as the bucket to the store address, has 1,176 - 35 - 240 - 50 - 10 =
841 ps derated, about 800 ps, since both ends lead alike.

In the 1 GHz grade (section 17) the same items leave the budgets below.
Every path loses the 176 ps by which the period shrinks.

=================================  ============  =========  =========  =========
item (ps)                          flop to flop  SRAM to    flop to    SRAM to
                                                 flop       SRAM       SRAM
=================================  ============  =========  =========  =========
period                             1,000         1,000      1,000      1,000
setup uncertainty                  -35           -35        -35        -35
clock to output, derated           -95           -240       -95        -240
setup at the capture pin           -30           -30        -50        -50
clock derate on unshared branches  -10           -10        -10        -10
SRAM clock lead                    0             +22        -22        0
left, derated                      830           707        788        665
left at library delay (/ 1.05)     about 790     about 675  about 750  about 635
=================================  ============  =========  =========  =========

Both budgets assume the clock tree of release 4.0 as sign-off measured it
at SS after routing (run 33): insertion delay 335.3 ps, skew 74.3 ps over
every sink, the mean register arrival 283.4 ps, the SRAM clocks 60 ps
ahead of the latest register tap (section 9.5), and about 100 ps of
unshared branch on each side of a register path. A tree with more skew
takes it from every path that its latest and earliest sinks bound. The
1 GHz grade's closure derives its budgets again from its own routed tree,
and sections 17.10 and 17.11 give them with the SRAM leads of releases
5.0 and 6.0.

10.2 Port paths
---------------

Port budgets count from the mean clock arrival at the registers, and the
port registers must be clocked close to that mean. A register sits at each
port (dfa_engine interface, section 3). An input path of the payload or
match port has 1,176 - 530 - 35 - 30 - 5 = 576 ps derated, about 550 ps,
from the pin to its register. An output path has 1,176 - 470 - 35 - 95 - 5
= 571 ps derated, also about 550 ps. The ring ports have 5 ns of the 10 ns
period, which leaves more than 4.5 ns on each side.

The port delays stay in picoseconds in the 1 GHz grade, since the paths
outside the block do not shrink with its clock. The port paths then have
the budgets below, from the mean clock arrival at the port registers.

=============================  =========================================
path                           budget at 1.000 ns, derated
=============================  =========================================
payload or match input         1,000 - 530 - 35 - 30 - 5 = 400 ps
payload or match output        1,000 - 470 - 35 - 95 - 5 = 395 ps
``match_ready`` to the read    400 ps, through the load enable of the
pointer                        match FIFO's read pointer (section 17.4)
ring ports                     as for 850 MHz
=============================  =========================================

10.3 Hold
---------

Hold is met by padding with one cell, chosen by its delay at FF per
instance and per area among the approved buffers of every threshold
flavour but SLVT. Each buffer was measured driving a copy of itself
(project script ``scripts/buffer_delay.tcl``), and the first rows are
listed below.

=======================  ================  =========  ===========
buffer                   delay at FF (ps)  area um2   ps per um2
=======================  ================  =========  ===========
BUFx4_ASAP7_75t_SRAM     19.27             0.1021     188.8
BUFx24_ASAP7_75t_SRAM    19.27             0.4374     44.1
BUFx8_ASAP7_75t_SRAM     18.14             0.1750     103.7
BUFx12_ASAP7_75t_SRAM    17.74             0.2333     76.0
BUFx5_ASAP7_75t_SRAM     16.42             0.1166     140.8
BUFx24_ASAP7_75t_R       16.39             0.4374     37.5
BUFx4_ASAP7_75t_R        16.06             0.1021     157.4
=======================  ================  =========  ===========

BUFx4_ASAP7_75t_SRAM leads on both counts and is the pad cell. It gives
18.3 ps a stage after the 5% early derate. It is slower in proportion at
SS than at FF (design review, C4), and the setup slack of the padded paths
carries that. The padding falls into the classes below.

- The ring domain needs 300 ps of hold uncertainty on its 110 ports (55
  inputs and 55 outputs). Each port misses by at most that uncertainty
  less its own path, 305 ps at the worst, so it takes at most 300 / 18.3
  = 17 buffers, and the ports at most 1,870. Its register paths run
  between opposite edges since release 3.0 (section 10.4), except six
  synchronizer hops and, since release 4.0, the three paths of the reset
  into the command state, which take at most 9 x 17 = 153 buffers.
  Release 2.1 padded 120 register endpoints with 1,472 buffers.
- Each SRAM input needs 50 ps of hold. Most are written from registers
  with no logic between, so the SRAM clock pins are clocked ahead of the
  registers (section 9.5), by as much as the 80 ps skew over every sink
  allows. The reach row's inputs still miss by up to 20 ps before repair.
- Scan paths are timed in shift and capture, where the whole block is on
  core_clk with 8 ps of uncertainty. A link into a flop clocked more than
  about 10 ps later at FF takes a lockup latch (section 12), and only the
  links that extraction finds a few ps short, and those that a latch must
  not serve, are padded.
- Core ports (payload and match) and a few core register paths take the
  rest.

In operation (func) the hold check on the scan input SI of a flop is
dropped for paths between registers, because ``scan_en`` holds every
scan flop on D (section 12). The ring's scan paths would otherwise take
the 300 ps uncertainty as well, about 1,800 buffers in run 06.

The padding of releases 1.1 (run 10), 2.0 (run 17), 3.0 (run 22, the
first layout of the ring domain on both edges) and 4.0 (run 32) is listed
below. The budget of the layout settings is run 22's total with a margin
of 250 buffers (about 9%), which covers the spread of the SRAM and port
classes between layouts of one netlist. Hold repair stops just past it,
and a stage that would pass it fails. Release 4.0 stays within it with the
reset into the command state included (13 buffers, section 10.4). From
release 5.0 each grade has its own budget by the same rule, 3,100 at
850 MHz and 3,565 at 1 GHz (section 17.10). Release 6.0 uses 3,071 and
2,514 of them (section 17.11).

=============================  ========  ==========  ======  ======  ======
class                          run 07    run 10      run 17  run 22  run 32
=============================  ========  ==========  ======  ======  ======
ring registers                 n/a       n/a         1,472   91      105
of which reset into command                                          13
state
ring ports                     3,702     3,204       1,672   1,654   1,709
SRAM inputs                    2,592     1,294       878     624     615
scan paths                     878       202         204     164     155
core ports                     264       233         263     222     215
core registers and crossings   69        69          55      98      59
total                          7,505     5,002       4,544   2,853   2,858
budget                                               5,600   3,100   3,100
=============================  ========  ==========  ======  ======  ======

Runs 07 and 10 give the ring registers and ports together, in the ports'
row. Run 17's rows are those of the later breakdown of the same database
by the report's present classes (run 21).

Runs 10, 17, 22 and 32 also hold 415, 408, 495 and 407 lockup latches,
which are not counted as padding.

10.4 Ring domain on both edges
------------------------------

Release 2.1 clocked every ring-domain register on the rising edge of
``ring_clk``, so each register path took the clock's 300 ps of hold
uncertainty and was padded to it. The padding of release 2.1 (run 21) is
listed below by the path of each endpoint's worst hold check, at the clock
tree stage with the buffers taken out and after repair.

===========================  =========  ===========  =======  =======
path                         endpoints  worst (ps)   tree     repair
===========================  =========  ===========  =======  =======
flit forwarding              6          -224.0       74       2
command capture              50         -229.6       524      13
state with feedback          3          -235.4       38       2
answer into outgoing flit    46         -235.8       652      28
others (synchronizers,       15         -269.9       137      2
gate enables, state)
register share                                       1,425    47
ring inputs                  55         -310.3       922      55
ring outputs                 55         -208.3       657      38
===========================  =========  ===========  =======  =======

The register share is 1,472 buffers (150 um2), a third of the block's
padding. The ports keep theirs, since each port covers the full
uncertainty under its 5 ns budget (section 10.2).

Every ring-domain register of release 2.1 stays on the rising edge and
keeps its function. Its next-state logic reads other ring-domain
registers only through copies taken on the falling edge, except on the
nine same-edge paths listed below. A copy taken at
the falling edge k + 1/2 holds the value of edge k, so each register
computes at edge k + 1 the same function of the values of edge k as
before, and the ring ports behave as interface sections 5 and 7 state. A
path with logic then always runs from a copy on the falling edge to a
register on the rising edge, and a copy is loaded from its register with
no logic between. The copies are listed below.

=========================================  ====  ===============================
copied registers                           bits  read by
=========================================  ====  ===============================
``in_valid``, ``in_kind``, ``in_hop``,     55    flit decision, forwarding,
``in_address``, ``in_data``                      command registers
``held``, ``request``, ``pending``         3     command state, answer slot
``command_address``, ``command_data``,     49    answer into the outgoing flit
``answer_is_error``
core running and acknowledge, outputs of   2     flit decision
their synchronizers
ring reset (``rst_n``)                     1     synchronous clears
total                                      110
=========================================  ====  ===============================

``command_read`` is read by the core side alone and is not copied.
``request`` and the command registers cross to the core side, which times
them by the crossing's maximum delay (section 8.1).

Nine same-edge paths are left. Six are hops inside synchronizers, with no
logic: the stage to output hop of the three ``reset_sync`` instances of the
ring domain (ring reset, ring port reset and the core reset as the ring side
sees it), of the two ``sync_bit`` instances, and the core reset release into
the core-running synchronizer. They keep one edge, because their edge counts
are the reset and crossing timing stated at the ports (interface section 7),
and three of them have an asynchronous clear, which no falling-edge flop of
the approved list has. The other three run from the synchronized ring reset
through the ``scan_mode`` gate of ``reset_sync`` and the clear term into the
command state (``held``, ``request`` and ``pending``), described below. At
about 17 buffers each the nine need about 150, a tenth of release 2.1's
register share.

A path from a rising to a falling edge has half the period for setup. At
SS it leaves 5,000 - 300 - 95 - 30 - 10 = 4,565 ps derated, about 4,350
ps at library delay, for the flit decision and the answer select, which
are about ten gate levels. The same half period holds in shift and
capture, where ``core_clk`` clocks the ring domain with a 10 ns period
and 8 ps of uncertainty. The budget assumes that each phase of
``ring_clk`` lasts at least the slowest half-period path plus the 300 ps
uncertainty. The interface requires each phase to last at least 4 ns,
and the functional constraints add the 1 ns that this takes from a half
period to the setup uncertainty of the half-period paths, which leaves
3,565 ps derated. Hold at FF
is checked against the opposite edge half a period earlier, which leaves
about 5,000 - 300 - 10 = 4,690 ps before the clock-to-output and the path
are counted, so no half-period path needs padding.

Every synchronous clear of the ring domain reads the reset copy, so a ring
reset asserted in the half period before edge k + 1 reaches those clears at
edge k + 2, one edge later than in release 2.1. ``ring_out_valid`` still
falls at once (section 8.2), and ``in_valid`` is clear before the first
flit after the release. The command state is the exception. ``held``,
``request`` and ``pending`` clear when either the reset copy or the
synchronized reset itself is low. The synchronized reset asserts
asynchronously, so the command state clears at the first rising edge after
``ring_rst_n`` falls, wherever the fall lands in the period, as in release
2.1. The node never takes the command of the flit taken at the last rising
edge before the fall, and a request raised earlier falls at that edge. A
fall within the setup time of an edge (tens of picoseconds) can count as a
fall just after it, so the command of the flit before it can then be
taken at that edge and cleared at the next.

The core side arms again after the reset only once it has seen ``request``
low (section 8.2). With the command state cleared at the first edge after
the fall, ``request`` is low from then until the first flit after the
release has been decided, so the core side carries out no command after it
has seen the ring reset, whatever the width of the pulse. Its acknowledge
falls while it sees the reset and is low at the node two edges later, so
the first flit after the release, taken at the third rising edge after
``ring_rst_n`` rises and decided at the fourth, finds the node free. Like
the copy, the direct term is still active at the second rising edge after
``ring_rst_n`` rises, where the synchronized reset is released and the
same-edge path keeps its old value. Both are inactive from the third edge,
which takes the first flit, so the direct term changes the ring ports in
no cycle. A ring reset clears neither ``sync_bit`` instance of the ring
side nor any copy, so the node sees the core state and the acknowledge as
they are.

In func the copy term of the command state is implied by the direct term,
because the synchronized reset rises only just after a rising edge, so a
mutant that removes the copy term is equivalent at RTL. The copy term is
kept for capture, where ``scan_mode`` holds the synchronized reset high
and the scanned copy still clears the command state, and for the release
edge.

Release 3.0 cleared the command state through the copy alone. After a
pulse that fell and rose within one low phase, the node took the command
of the flit before the fall at edge k + 1, the core side saw the reset and
its end before the request arrived, armed again and carried the command out
about 8 ns after the fall, and its lingering acknowledge made the first
flit after the release get error 1 (design review V1, run 26). The direct
term removes that case.

The direct term adds three same-edge paths from ``u_ring_reset_sync``,
padded for the 300 ps of hold uncertainty like the synchronizer hops, and
one gate in each of the three next-state functions. The estimate before
the change was about 17 buffers a path (51 buffers, 5.2 um\ :sup:`2`) and
0.3 um\ :sup:`2` of gates against the goal of 7,540 um\ :sup:`2`. The
three paths share the output of their clear gate, and the layout pads
them there with 13 buffers in all (run 32). The hold padding report counts
these paths as their own group, reset into command state. The paths carry
no timing exception. In shift and capture ``scan_mode`` holds the
synchronized reset high, so the term is constant there.

The padding lengthens the fall of the reset into the command state, so a
fall that comes less than that delay before a rising edge counts as a fall
just after it, and the node can then take the command of the flit before
the fall at that edge and clear it at the next. The core side must see
such a request before it can see the end of the reset, which is at least
two core periods (2,352 ps) after ``ring_rst_n`` rises, or it would arm and
carry the command out after it has seen the reset. At SS the fall reaches
the command state 1.02 ns after ``ring_rst_n`` falls, setup included (62
ps to the synchronizer, 107 ps through its clear and 832 ps through the
clear gate and its padding), and ``request`` reaches the core side's
synchronizer 251 ps after its edge, setup included. The sum, 1.27 ns, is
1.08 ns under the bound (run 32). In the 1 GHz grade the bound is two
periods of 1,000 ps, so release 4.0's sum would be 0.73 ns under it. The
grade pads the path on its own layout, and its closure measures the sum
again.

The copies are scan flops clocked on the falling edge (SDFL). In shift a
chain must never pass from a rising-edge flop to a falling-edge one,
because the falling-edge flop would take the bit that its neighbour took
half a period before, and the chain would shift two stages in one cycle.
Each chain therefore starts with its share of the ring-domain flops, the
copies first and then the rising-edge flops, and continues with core
flops (section 12).

The copies add 110 SDFLx1 of 0.3645 um2 (40.1 um2) and remove about 1,370
pad buffers of 0.1021 um2 (140 um2), which takes the cell area to about
7,500 um2. The ports keep their padding, at most 110 x 17 = 1,870 buffers
(1,672 in release 2.1).

10.5 Paths to watch
-------------------

The paths below are the first to check in each timing run.

===============================  =============================================
path                             why
===============================  =============================================
L0 arbiter                       the grant selects the head byte and pops the
                                 FIFO in the same cycle
class map read (L1)              256-entry read of the class map, set XOR
                                 and bank address mux into the macro setup
cache compare (L2)               two 15-bit compares after the macro output,
                                 next-id select, and the fill's way choice
walk (find first and clear)      a one-cycle loop on each bank's 64 positions
                                 that drives the follow address
four-bank OR                     four macro outputs ORed into the accumulator,
                                 with the reach AND on the last cycle
fold                             the XOR fold of T, which drives the bucket
                                 address directly
bucket to store                  macro to macro, four signature compares and
                                 the candidate select into the store address
256-bit compare                  store output against the copy of T
allocator                        counter step with the skip over held ids
stall event                      ``payload_valid`` into the gate enable of
                                 the stall counter
===============================  =============================================

11. Approved cells and threshold voltages
=========================================

Only cells of the approved list may appear in the routed database. A
project script writes restricted copies of the kit's Liberty and LEF files
into the build folder, and synthesis and layout read only those copies. It
removes the cells listed below.

==============================================  =================================
removed                                         examples
==============================================  =================================
cells of fractional drive (``xpN``, ``xNpN``)   INVxp33, NAND2x1p5, ICGx2p67DC
the 3-3-3 gates                                 AOI333, OAI333, AO333, OA333
SLVT flops, latches and clock gates             the whole SLVT sequential library
SLVT clock inverters                            CKINVDC cells of the SLVT library
==============================================  =================================

The fillers of fractional width stay. The rule removes no cell of the
kit's fourth threshold flavour (SRAM) but those of fractional drive and
the 3-3-3 gates, so its integer-drive cells are approved too. The flow
uses that flavour for hold padding alone (section 10.3) and keeps it out
of placement, timing repair and the clock tree.

The clock tree is built from LVT and RVT cells only, and no SLVT instance
drives a clock net. Flops and clock gates are RVT or LVT. SLVT is used for
logic on critical paths only. It may make up at most 25% of the
standard-cell instances other than fillers, decaps and taps, which is
stricter than a share of all instances. A project script checks both rules
on the routed database of the layout, of a functional ECO and of a
metal-only fix. It traces the clock network from ``core_clk``, ``ring_clk``
and every clock net through combinational cells and clock gates to the
flops, latches and macros, and names every SLVT instance that drives or
takes a net of it.

12. Test
========

The block has full scan in eight chains of equal length within one flop.
Each flop outside the reset synchronizers becomes its scan twin, an SDFH on
the rising edge or, for the 110 copies of the ring domain (section 10.4), an
SDFL on the falling edge. Both have only a QN output, so the chains invert.
The flops are swapped in after the floorplan and stitched by location after
a first global placement. The RTL therefore drives ``scan_out`` low and
leaves ``scan_in`` unread. The synchronized resets are held high in test
mode, so scan cannot test the inputs that they drive, the direct clear of
the node's command state among them (section 10.4).

All chains shift on ``core_clk``. In test mode the ring-domain flops take
``core_clk`` through the clock mux, which the clock tree balances against
the core registers (section 9.5). Each chain starts with its share of the
ring-domain flops as one segment, the falling-edge copies first and then
the rising-edge flops, and continues with core flops, so it passes
between the two trees once. A chain never passes from a rising-edge flop
to a falling-edge one, which would shift two stages in one cycle, and the
floorplan check misses any such link. The copies take ``scan_in`` at the
falling edge, so the tester changes ``scan_in`` and ``scan_en`` only while
``core_clk`` is low, and the constraints time ``scan_in`` from the falling
edge. Once the tree is built, each chain is
reordered within a reach of eight flops so that a scan path runs into a
flop clocked no later than its neighbour where it can. The boundary
between the copies and the rising-edge flops stays, like the ends of the
ring segment. A scan path into a
flop clocked more than about 10 ps later at FF misses hold. Every link
between two core flops whose hold slack at FF in shift or capture is still
under 10 ps then takes a lockup latch (DLLx1_ASAP7_75t_R), which is open
while its clock is low and is clocked from the launching flop's own clock
net. The latch passes the new bit on at the falling edge, half a period
after the launch, and adds no shift cycle. Links into or out of the ring
domain and out of a synchronizer's first stage keep hold padding instead,
because a latch on ``ring_clk`` would take its 300 ps hold uncertainty in
func and a first stage must feed its second stage alone. The latches are
named ``scan_lockup_*``. No chain ends on the first stage of a
synchronizer.

Every scan flop of the chains takes SE from ``scan_en`` through buffers
and pairs of inverters alone, which the floorplan check proves on the layout. In func
``scan_en`` is 0, so each flop stores D and a change on SI cannot reach its
state. The functional constraints therefore drop the hold check on SI for
paths between registers, which the kit's Liberty does not make depend on
SE. Shift and capture time those paths, and the scan input ports keep
their check.

The twelve flops of the six ``reset_sync`` instances are excluded from the
chains, because they need an asynchronous reset, which no ASAP7 scan flop
has. In test mode ``scan_mode`` holds their outputs inactive. The flops of
the ``sync_bit`` instances are scanned. The spare flops (section 15) hold
every input on a tie cell, in every mode, and are on no chain.

The test enable of each clock gate is ``scan_en``, which lets all gated
registers shift. ``scan_en`` reaches all clock gates and scan flops and
gets a buffer tree of its own. ``scan_mode`` selects ``core_clk`` for the
ring domain, holds both synchronized resets inactive and turns off the
``ce_in`` of all memories. The memories are not scanned.

13. Verification
================

13.1 Reference model
--------------------

The reference model (``tb/dfa_reference.sv``) is written in SystemVerilog
from the interface specification. It steps the NFA of the loaded tables
directly, with sets of 256 bits, and predicts each match record. The
scoreboard of the testbench compares the records at the match port with
it. The ids, the cache contents and the hashes of the engine do not enter
the comparison.

13.2 Testbench runs
-------------------

The self-checking testbench is written from the interface specification
and this one, by an engineer other than the RTL's author. It has at most
twelve runs, which together take less than 40 seconds. Each run asserts the
miss bound on each uncontended miss. The runs, named by their plusargs, and
what each covers are listed below.

=================================  ==============================================
run                                covers
=================================  ==============================================
``workload``                       four or more busy contexts on a warm cache,
                                   with patterns that loop on existing states,
                                   prints ``FIGURE hit_gbps`` and gives the
                                   activity for power
``miss``                           uncontended misses over a range of A, prints
                                   ``FIGURE miss_slack_cycles``, then a table
                                   image whose keys test the cache way and
                                   victim rules, the bucket slots and the ids of
                                   a new epoch (sections 4.5, 4.7, 5.3 and 5.5)
``flush``                          epoch flushes with contexts in mid-flow,
                                   contexts 0 to 3 paused in two rounds and 4 to
                                   7 in a third, misses queued, and a flush
                                   placed between two bytes of one end word of a
                                   context in a flow (the flush window)
``backpressure``                   ``match_ready`` in the patterns 0, 1, 1, 0 and
                                   random, held low while misses complete into
                                   accepting states, full context buffers and
                                   the input buffer
``reload``                         a table reload followed by traffic that only
                                   the new tables decide, start positions in
                                   every start word, register reads between
                                   staged rows, a START_SET row, passing flits in
                                   test mode checked at each ``core_clk`` edge, a
                                   shift in test mode followed by both resets and
                                   a full reload, and a class map written in full
``core_reset``                     a core reset alone in mid-traffic, a ring read
                                   caught in the crossing, a read caught with
                                   every slot full and a CONTROL write at the
                                   fourth edge after release, an access in the
                                   first cycle after release, and the core reset
                                   sweep
``ring_reset``                     the ring reset sweep, then a write caught in
                                   its crossing
``errors``                         errors 1 to 5, flow start and end, words
                                   outside a flow, counts of 0 and above 8
``random`` with seeds 1, 2 and 3   random traffic with two contexts that start
                                   equal flows in the same cycle, clearing
                                   snapshots and each reset; seed 2 runs
                                   ``ring_clk`` with a 4 ns high phase and seed 3
                                   with a 4 ns low phase, and both end with a
                                   compact form of both sweeps
``snapshot_bypass``                the clearing snapshot sequences (the copying
                                   cycle with two matches, a series against
                                   free-running totals, both kinds interleaved,
                                   the first command after each reset, a ring
                                   reset at eight offsets, a core reset), then
                                   the bypass sequences of interface section 6.4
=================================  ==============================================

The ring reset sweep drops ``ring_rst_n`` at offsets next to each edge of
``ring_clk`` and between, for 0.4 to 45 ns, in mid-traffic, with a CONTROL
write, a read or a clearing snapshot for this node one to three flits before
the fall, and with a command in the first flit after the fall while the node
is free. Each trial checks that ``ring_out_valid`` falls at once and stays
low until the first flit after the release leaves, that the abandoned
command gets no answer and is carried out in full or not at all as interface
section 8.1 allows, that the command in the flit taken at the last rising
edge before the fall is never carried out, in either phase, that payload and
match traffic go on, and that the first flit after the release gets the
answer that interface section 5.3 gives (error 3 for its read of SNAPSHOT),
never error 1, and the next one is served (interface section 7.3). The core
reset sweep drops ``core_rst_n`` at offsets across the ``ring_clk`` period
for 0.4 to 45 ns, with a command for this node one to five flits before the
fall, and checks error 2 or the normal answer, exactly one answer for a
read, CONTROL and COUNTERS at 0 after the reset, the first command not
refused with error 2 at the fourth rising edge after release (error 1 only
while a caught command's error 2 still waits, and then a read sent again is
served), forwarding throughout and ``payload_ready`` low at once. Runs 26
and 27 give the sizes and the outcomes seen. In every run a flit in the own
slot of a command that the node takes fails the bench, because a host reads
it as that command's refusal.

The bypass sweep of ``snapshot_bypass`` judges each fill by whether a
later lookup of its key hits, so each trial takes the next two classes
whose keys the reference model has not seen filled in the epoch. Words
left queued by the refused enable writes run on the sweep's table image,
and a random byte among them can fill a key before its trial.

Every run takes the core period from ``+period_ns``, which the sign-off
command appends from the design file (1.176 ns, or 1.000 ns in the 1 GHz
grade), and the ring period from ``+ring_period_ns`` (10 ns by default).
The first ring edge rises at 3.37 ns. At 1.176 ns and 10 ns the ring
edges step 8 ps across the core period and meet it at one phase every 147
ring periods. The 1 GHz grade gives each run a ring period of its own from
10.004 to 10.092 ns, a whole number of 4 ps, so that the ring drifts against
the 1 ns core clock at a different rate in each run and no ring edge meets a
core edge. Every time that depends on a period takes the one that runs, and
every search for a clock phase that a fixed phase could starve fails by
name after a stated bound (run 35).

The workload run is the one named ``test=workload``. The two figures are
defined as follows.

- ``hit_gbps`` is bytes x 8 / (window in ns) over a steady window of
  whole ring periods in the workload run, with the ring period that runs.
  Its limit is 6.8, and 7.99 in the 1 GHz grade, where one byte per cycle
  reads 7.999 to 8.001 as the window's phase moves.
- ``miss_slack_cycles`` is the least value of 16 + A - M over the
  uncontended misses of the miss run. Its limit is 0, and section 5.6 gives
  at least 7 less any stages added.

Sign-off reads them as ``bench_hit_gbps`` and ``bench_miss_slack_cycles``.

13.3 Protocol models
--------------------

The cache protocol is model-checked in Murphi. The check covers the
contexts, the cache, the buckets, the store, the allocator, the flush and
the lookups in flight. There are two models, both at two contexts, one
cache set of two ways and four ids, which is the smallest size at which
requests collide. Their NFA is abstract, with two positions and two
classes.

- The message model exchanges the requests and answers of section 3.4. A
  message that a state does not expect is an error.
- The pipeline model steps the lookup and the miss engine cycle by cycle,
  with all their tables and only the stalls and bypasses that this
  specification states.

Both check ownership (an id names one set in an epoch and is not allocated
while held), data (each next id names the set that the NFA step gives),
order (records of a context in byte order) and deadlock (each parked
context resumes and each flush completes). ``make model`` compiles them
with rumur (C compiled with -O2 -mcx16, idle fields undefined) and runs
them outside CI. Each must finish within five minutes. Each counterexample
becomes a testbench run.

13.4 Sign-off
-------------

The block is signed off by the project's sign-off command with the limits of
section 2, in all three modes at SS and FF. It covers the testbench on the RTL
and the netlists, coverage and mutants, equivalence, clock-domain crossings,
timing with extracted parasitics and 5% OCV, port budgets, electrical rules,
placement, routing, the power grid, IR drop, DRC and LVS. The block is flat,
so no timing across a hierarchy is needed.

Scripts of the project cover the rest:

- a scan shift simulation through all eight chains
- a short four-state simulation in which no control output is unknown after
  reset
- the approved list and the SLVT share on the routed database
- the clock insertion delay and skew in all three modes at SS and FF
- the utilization, keep-outs, pin sides, macro orientations, chains and
  routing layers of the placed design, in CI
- the spare cells by kind and cluster, their ties, keep-outs and distance
  rule (section 15.7), on the placed design in CI and on the routed one

14. Status
==========

RTL freeze is declared on the RTL of commit a82d63d, and the outline is
fixed as section 9.1 gives it. From then on an RTL change needs a reason
from a report, a review or a failing test. Release 2.0 is a new base
stepping. It takes the clearing snapshot of release 1.2 into the RTL
(``ring_control.sv``, section 8.3), since the new stepping takes every layer
again and the change was released as an ECO, and it adds the spare cells of
section 15. The outline, the pins, the macro places, the power grid and the
clocking of release 1.1 stay. Release 2.0 (commit 6bf0f3b) was rebuilt from
a clean checkout and gave SIGNOFF PASS in func, shift and capture at SS and
FF, with every own check passing, the spare check among them (run 17).
Release 2.1 (commit 0a64f34) adds the cache bypass bit as a metal-only fix
on that database (section 16.3). Its clean checkout rebuilt release 2.0's
database and gave SIGNOFF PASS on both databases, the fix's frozen layout
and goals included, with every own check passing on each (run 20). Release
3.0 (commit de8880f) is a new base stepping on the same outline, pins, macro
places, power grid and clocking. It takes the bypass into the RTL, runs the
ring domain's register paths between opposite edges (section 10.4), takes
the event counters' late inputs out of their carry chains and re-derives the
spare plan (section 15.3). Its clean checkout gave SIGNOFF PASS in func,
shift and capture at SS and FF, the cell area goal included, with every own
check passing (run 25). Release 3.1 (commit 1bd13bd) keeps that database and
adds the testbench of section 16.5. Its clean checkout rebuilt the same
routed DEF and GDS and gave SIGNOFF PASS with the new testbench, with every
own check passing (run 28). Release 4.0 (commit 76223b8) is a new base
stepping on the same outline, pins, macro places, power grid, chains, clock
plan and spare plan. It clears the ring node's command state directly from
the synchronized ring reset (section 10.4), drops two RTL branches that no
input reaches, and leads the SRAM clocks by 60 ps where release 3.0 led by
65 (section 9.5). Its clean checkout gave SIGNOFF PASS in func, shift and
capture at SS and FF, the cell area goal included, with every own check
passing (run 33). Release 4.1 (commit 1259958) keeps release 4.0's RTL and
database. It makes the testbench run at either core period, adds the
configuration of the 1 GHz grade and plans the grade (section 17). Its
clean checkout rebuilt release 4.0's routed DEF and GDS byte for byte and
gave SIGNOFF PASS with every own check passing, and the grade's lock,
design and bench checks passed on the same commit (run 36). Section 16
gives the earlier releases.

15. Spare cells
===============

15.1 Purpose
------------

The layout holds spare cells, so that a later fix of a few gates and up to
two registers can be made in metal alone. A fix wires spares of one cluster
into the logic it changes. Every base-layer shape and every other cell stay
as they are. A fix can be made in any of the five units and at the east
ports. Registers of the ring domain are outside that scope, because a new
ring register needs up to 300 ps of hold padding for the ring clock's
uncertainty, and a cluster's cells give about 35 to 60 ps (design review,
S5). Logic of the ring domain and registers of the ring's core side are
within it.

15.2 Cluster
------------

The spares stand in identical clusters of the cells listed below, all RVT
and on the approved list. The kinds are those that the synthesized netlist
of release 2.0 uses most among the simple gates (4,682 inverters, 419
XOR2x2, 413 OAI22x1, 269 NOR2x1, 243 NAND2x1), with the three-input NAND and
NOR and the AOI gates that a fix needs to rebuild the netlist's AO and OA
gates, and the design's own flop.

===================  =====  ======  ==========  ==========================
master               count  inputs  width (um)  use in a fix
===================  =====  ======  ==========  ==========================
INVx1_ASAP7_75t_R    3      1       0.162       inversion, polarity
BUFx2_ASAP7_75t_R    2      1       0.270       a stronger or later edge
NAND2x1_ASAP7_75t_R  2      2       0.324       gating, AND with INV
NOR2x1_ASAP7_75t_R   2      2       0.324       gating, OR with INV
NAND3x1_ASAP7_75t_R  1      3       0.594       three-term decode
NOR3x1_ASAP7_75t_R   1      3       0.594       three-term decode
AOI21x1_ASAP7_75t_R  1      3       0.432       AO21 with INV
OAI21x1_ASAP7_75t_R  1      3       0.432       OA21 with INV
AOI22x1_ASAP7_75t_R  1      4       0.540       two-input mux, hold loop
OAI22x1_ASAP7_75t_R  1      4       0.540       two-input mux, hold loop
XOR2x2_ASAP7_75t_R   1      2       0.594       compare, count, parity
XNOR2x2_ASAP7_75t_R  1      2       0.594       compare, count, parity
SDFHx1_ASAP7_75t_R   2      4       1.350       the fix's registers
TIELOx1_ASAP7_75t_R  1      0       0.162       tie of the cluster's inputs
===================  =====  ======  ==========  ==========================

A cluster thus holds 19 spares and one tie cell, 45 tied inputs and 9.5 um
of row, which stand in four rows in a box of 2.65 x 1.08 um. A register of
a fix that needs an enable holds its value through an AOI22 or OAI22 of
the cluster, so the cluster has no clock gate. A spare clock gate would
add a branch to the balanced tree whose insertion delay metal alone cannot
adjust. The spare flop is the scan flop of the chains, so a fix can also
link its registers into a chain in metal. The netlist's OA332 and OA331
gates take three three-input NORs each, so a fix that rebuilds one uses
two clusters (design review, S8).

15.3 Distance
-------------

A fix reaches its cluster over two wire legs, from the existing driver to
a spare input and from the spare output to the existing load. A fix on a
path with less setup slack than its detour also needs logic or placement
changes, which metal alone cannot give. Release 2.0 set the budget at an
eighth of the period (147 ps) from a placed estimate of one spare between
two 28 um legs (118 ps). The cache bypass fix of release 2.1 (run 18)
measured the detours below at SS on the routed database.

============================================  ===========  ======  ===========
fix input                                     legs (um)    stages  detour (ps)
============================================  ===========  ======  ===========
scan input of a valid flop                    53.4         0       68.5
answer word bit 1                             52.9, 13.6   2       73.9
bank write enable and valid decoder gates     53.4, 11.1   2       80.4 to
(five loads behind one INVx1)                                      184.9
============================================  ===========  ======  ===========

The estimate fell short for two reasons. A leg runs from the cluster to
the farthest pin of the net that it joins, so it is the cluster distance
plus the span of that net: with every logic cell within 35 um of a
cluster, the legs measured 51 to 53 um. And a gating fix takes two spare
stages, a gate and an inverter for the polarity. The three slowest
detours took the write enable after the three inverters of its buffer
branch, where the decoder gates had taken it after one, and their INVx1
drove five loads. A fix therefore takes a signal at the shallowest point
of its buffer tree that carries it, and a spare stage that drives more
than two loads is a BUFx2 of the cluster.

The budget follows from the slowest measured fix with the 5% derate,
184.9 x 1.05 = 194 ps. It is a measured delay, not a share of the period,
so it holds for both grades. Releases 3.0 and 4.0 rounded it to a sixth
of the 850 MHz period (196 ps), and a sixth of 1,000 ps (167 ps) would
pass endpoints that a fix then misses (design review, G4).

==============================================  ============================
item                                            value
==============================================  ============================
detour budget                                   194 ps at SS, both grades
reach of a leg                                  55 um (cluster distance
                                                plus the net's span)
stages of a fix                                 a gate and an inverter, or
                                                a gate and a BUFx2
distance rule                                   every logic cell has a
                                                cluster centre within 35 um
                                                (Manhattan)
==============================================  ============================

The grid of section 15.4 and the mix of section 15.2 meet the rule, as
run 18 measured, and stay. The repair stage lists the endpoints with less
setup slack than the budget on each routed database
(``reports/6_spare_budget.rpt``), and section 15.9 gives them for the
released layout by unit.

A fix register takes its clock from a leaf net of its own clock, either
ungated or gated by the enable of the registers it joins, and never from
a trunk net. A 35 um stub delays a BUFx4 leaf by about 8.5 ps at SS and
the fix flop by about 4.6 ps more, which can exceed the skew margin of the
latest leaves. The fix therefore takes a leaf whose arrival leaves that
margin, and the clock check of the fixed database decides (design review,
S4). The spare flops are not clocked in the base layers, so that the tree
is balanced and signed off without them and they add no clock load or
power.

15.4 Pitch and count
--------------------

The cluster centres stand on a square grid of 30 um pitch, whose first
point is half a pitch from the core's southwest corner. In the open, a
point is then at most 30 um from a centre by Manhattan distance, which
leaves 5 um of the rule for the shifts below. A grid point whose cluster
box would fall in a keep-out moves to the nearest free place within its
own pitch square, and a square without a free place has no cluster. The
figures are listed below (run 15).

=======================================  =====================================
item                                     value
=======================================  =====================================
grid points on the core                  10 x 5 = 50
clusters                                 42
spares (19 a cluster)                    798
tie cells                                42
share of the instances                   about 1.9% of about 41,700, within
                                         1 to 3%
cell area                                about 105 um\ :sup:`2`, 1.4% of the
                                         standard cells
worst distance of a logic cell           33.4 um on the routed design
=======================================  =====================================

The count follows from the distance rule and not from a share. A fix of a
few gates uses one cluster, and neighbouring clusters leave room for a
second fix nearby.

15.5 Keep-outs
--------------

No cluster cell lies in the places listed below.

======================  ======================================================
keep-out                extent
======================  ======================================================
macro                   the macro, its 2 um halo and 3 um more
narrow channel          a gap under 8 um between the halos of two macros, in
                        x or in y (the W2 to W3 gap and the stack gaps)
clock spine             the south 4 um of the core, where the trunk's spine
                        runs
core edge               3 um from the core's other edges, beside the pins
======================  ======================================================

The follow and store channels (26 um between halos) and the ring slave's
gap between W4 and W5 (10 um between halos, with no macro pin facing it)
are logic regions and hold clusters, because the distance rule fails
without them (design review, S1). The strips north of the reach macro and
east of the cache banks hold clusters for the same reason, the latter
serving the east ports. The clock tree stage keeps the trunk's root, rib
and tap buffers and the SRAM clock drivers 3 um clear of every cluster, as
it does for the macros, so no trunk cell stands beside or among the
spares. The trunk's M6 and M7 wires may pass over a cluster. A fix
connects its spares with wires of M2 to M5 and vias V1 to V4, so it
changes eight masks. Each V1 via lands on a cell pin with a pad of M1
that lies within the pin, so the M1 mask stays as it is, although the
database counts the pads as new M1 shapes. M1, M6 to M9 with the trunk
and the grid, the vias V0 and V5 to V8, and every base layer are held.
The router takes up a changed net whole, so a fix touches no net that has
wires above M5.

15.6 Connection and names
-------------------------

Each cluster's spares are placed after the chains are stitched and before
detailed placement, fixed and dont_touch (the flops from the end of the
clock tree stage, since the tree builder stops on a dont_touch flop), and
the other cells are legalized around them. Every spare input, the flops'
D, SI, SE and CLK included, is on the cluster's tie net, which is
dont_touch too. The outputs are unconnected. A spare is free while every
input is on its tie net. Only free spare flops stay off the chains, and
the chain tracer, the floorplan check and the chain reorder leave them out
by that connection and not by their names, so a spare that a fix wires in
meets every scan rule. Fix flops linked into the chains go on two
different chains, to keep the chains within one flop of each other.

Cells are named ``spare_<cluster>_<kind>_<n>``, the tie cell
``spare_<cluster>_tie`` and its net ``spare_<cluster>_tie_net``, where
``<cluster>`` is ``x<column>y<row>`` of the grid point (from 0 at the
southwest) and ``<kind>`` the function name in lower case (for example
``spare_x04y02_nand2_1``). A script finds every spare by the ``spare_``
prefix.

15.7 Check
----------

A project script checks the placed and the routed database. It counts the
spares by kind and cluster against section 15.2, and checks that every
free spare input is on its own cluster's tie net and every output open,
that no free spare is on a chain or a clock net, that each spare is fixed
and dont_touch, that no cluster cell is in a keep-out or beside a trunk
cell, and the distance rule over every logic cell. The base layout's
settings list no used spare. A fix lists the spares that it wires in with
its own settings (``eco/bypass_fix.tcl`` in release 2.1), which the check
of the fixed database reads. A used spare
must not be free and meets the scan and clock rules as any cell does. The
instance counts in the documents give the spares apart, so that they are
never read as the block's size. The approved-list check counts them as it
counts every cell.

15.8 Metal-only fix
-------------------

A metal-only fix is a layout stage of its own (``flow/spare_fix.tcl``).
It takes the routed database of this release, rewires the spares that the
fix uses, routes the changed nets alone with every other net held, and
writes the fixed database through the end sequence of the repair stage.
It adds and removes no cell, moves none, keeps every filler and changes
only the wires and vias of section 15.5. The fix is signed off with its placement, pins, outline
and clock tree held against this release (design review, S6).

15.9 Endpoints under the detour budget
--------------------------------------

The routed database of releases 4.0 and 4.1 (runs 32 and 36) has 44
core-domain endpoints and one port with less setup slack at SS than the
194 ps budget, by the repair stage's timer
(``reports/6_spare_budget.rpt``). Against the 196 ps of releases 3.0 and
4.0 it had 46 in all, and release 3.0 had 40 (runs 22 and 25). They are
grouped below by unit and path, with the reason each stays.

==============  =====  ==================================  =============================
unit            count  endpoints (slack, ps)               reason
==============  =====  ==================================  =============================
``u_lookup``    17     cache bank address and enable       L1 class map read, set XOR
                       pins (118.6 to 180.6)               and bank select into the
                                                           macro setup, inside the
                                                           four-cycle hit recurrence
``u_lookup``    2      ``l1_byte`` (190.1 and 190.5)       L0 arbiter, whose grant
                                                           selects the head byte
``u_insert``    18     state store address and enable      bucket to store, macro to
                       pins (149.4 to 181.7)               macro
``u_insert``    1      ``store_bank_q`` (177.1)            bucket to store, the
                                                           candidate's bank
``u_insert``    1      ``equal_q`` (142.6)                 256-bit compare of the store
                                                           output
``u_subset``    2      follow memory address pins (184.1   walk, whose find-first drives
                       and 191.5)                          the follow address
``u_match``     2      ``read_pointer`` (163.7 and         ``match_ready`` through its
                       169.9)                              530 ps input budget
``u_unpacker``  1      ``payload_ready_reg`` (183.5)       L0 pop in the grant's cycle
                                                           and the payload handshake
port            1      ``scan_out[7]`` (191.6)             the chain's last flop into
                                                           the port's output budget
==============  =====  ==================================  =============================

Each stays because it lies on a path of section 10.5 whose stage count the
hit recurrence, the miss bound or a port budget fixes, so neither a stage
nor a move of registers lifts it without changing the latency. A fix on
one of them needs logic changes as well as metal. The event counters of
``ring_control``, which led release 2.1's worst setup paths at +110.5 ps,
were lifted in the RTL: each counter's sums come from the count alone,
and the late event bits only select one. No counter endpoint is under the
budget in release 3.0 or 4.0. The ring domain is outside the scope of a
metal fix (section 15.1).

16. Releases
============

16.1 Releases 1.0 and 1.1
-------------------------

The routed block gave SIGNOFF PASS in func and shift in runs 06 to 08, and
release 1.0 (commit b1ccf40, run 08) was rebuilt from a clean checkout.
Release 1.1 adds the capture mode to the sign-off and takes the hold
padding down at its causes (run 09): the SRAM clock pins are clocked ahead
of the registers, scan links between leaf clusters take lockup latches,
and hold is padded with the SRAM threshold flavour. It changes
constraints, the layout scripts and the own checks, and the RTL and the
testbench are unchanged. Release 1.1 was rebuilt from a clean checkout and
gave SIGNOFF PASS in func, shift and capture with every own check passing
(run 10).

16.2 Release 1.2, the snapshot clear ECO
----------------------------------------

Release 1.2 (commit 5c5c807) added the clearing snapshot (interface
specification, sections 6.1 and 8.1) as a functional ECO on the routed
database of release 1.1. At that commit the RTL and bench changes are
patches, which its ``make`` applies to a copy of the frozen sources.

Change
~~~~~~

A SNAPSHOT write with data bit 0 set copies the six counters and, at the
same edge, loads each counter with its events of that cycle. The RTL patch
(``eco/snapshot_clear_rtl.patch``) changes ``ring_control.sv`` as listed
below.

========================  ==============================================
register                  change
========================  ==============================================
counters (6 x 32 bits)    next value ``count_step`` when the clear is set
counter clock gates (6)   enable also set by the clear
snapshot copies (6 x 32)  cleared by the core reset (review finding E2)
========================  ==============================================

No flop is added or removed, so the scan chains, their order and the
clock tree stay as they are.

Method
~~~~~~

The patched RTL is synthesized by the frozen design's script, libraries
and constraints. ``flow/eco_cones.py`` compares the two synthesized
netlists register by register. Each register input other than a clock is
a function of register outputs, input ports and memory outputs, which have
the same names in both netlists. Random words separate most changed
inputs, and the SMT solver z3 decides every input that they leave equal.
The changed inputs' fan-in cones in the new netlist, down to those
leaves, form the patch.

``flow/functional_eco.tcl`` then works on the routed database of release
1.1, in the steps below.

1. The fillers are taken out, the cone cells are created (named
   ``eco_cell_N``) and joined to the existing register outputs, ports and
   memory pins, and every changed register input, each clock gate copy of
   the clock tree included, moves to its new cone.
2. Gates left without a load are removed, and in turn the gates that fed
   only them.
3. The new cells start at the mean of their pins and are legalized with
   every signed-off cell locked.
4. Design, hold and setup repair (with ``-remap`` for the new cones) run
   with every signed-off cell and every net that reaches no new cell set
   dont_touch, with the hold pad cell of the base flow and twice its
   repair margins (10 ps for setup and hold). Repair shifts neighbours to make
   room, so signed-off cells are put back before each legalization, and
   the stage stops if one has moved.
5. The changed nets are routed incrementally. The clock nets are held as
   special nets while the router runs, so that their wires are not taken
   up around the new cells. A clock net is released only where the router
   reports a new pin that its wire hems in.
6. Extraction, and further rounds of steps 4 and 5 while setup or hold
   misses, then fillers and supplies.

The timing repair of the base flow (``flow/repair.tcl``) is a different
stage, which repairs the routed database of the frozen design.

Sign-off
~~~~~~~~

The ECO has its own configuration, ``signoff/dfa_engine_eco.toml``, with
the same locked limits, the patched RTL and bench, the ECO's synthesized
netlist and a ``[frozen]`` table whose start is release 1.1's routed DEF.
It keeps ports, pins, pin order, outline, clock tree and placement, and
lists the swept cells as exceptions in
``signoff/dfa_engine_eco_removed.toml``, which ``make eco_removed`` writes
from the stage's report. The targets, derived in run 11 from the
synthesized patch before the ECO stage was fixed, are listed below.

================  =========  ==============================================
figure            limit      derivation
================  =========  ==============================================
cells_added       1,400      833 cone cells + 20% for repair + 390 hold
cells_removed     900        742 dead cells of the old cones + 20%
cells_resized     0          signed-off cells keep their sizes
cells_moved       0          signed-off cells keep their places
nets_rerouted     3,500      (836 + 227 + 390) nets x 1.2, doubled for
                             neighbours that the router takes up
================  =========  ==============================================

The frozen bench still passes on the patched RTL, since it writes SNAPSHOT
with data 0, and runs as an extra bench of the ECO configuration.

16.3 Release 2.1, the cache bypass fix
--------------------------------------

The fix's configuration (``signoff/dfa_engine_fix.toml``), patches and
spare mapping stand at the commit of release 2.1 (0a64f34) and left main
with release 3.0, which carries the change in its RTL. The fix stage and
its scripts stay for a later fix.

Release 2.1 adds the cache bypass bit (interface specification, section
6.4) as a metal-only fix on the routed database of release 2.0, through
its spare cells. At its commit the RTL and bench changes are patches in
``eco/``, which ``make`` applies to a copy of the sources, so that the
database of release 2.0 is rebuilt unchanged.

Change
~~~~~~

The RTL patch adds one register and gates the fill's write, as listed
below.

===========================  ================================================
item                         change
===========================  ================================================
``u_ring.u_control.bypass``  new register, loaded from command data bit 1
                             by every CONTROL write that is carried out,
                             cleared by the core reset
answer word bit 1            CONTROL reads return ``bypass`` in bit 1
``u_lookup`` fill write      the cache banks' write enable and the set of
                             the way's valid flop take the fill's write
                             cycle only while ``bypass`` is 0
===========================  ================================================

``fill_done`` still pulses in the fill's write cycle, and the fill's
read, modify and write cycles and its issue slots are unchanged, so the
insert unit's handshake and the flush's wait for a pending fill stay as
they are. The bypass register is written by the same select as the
enable bit and loads the qualified command data, so the command crossing
keeps its structure.

Mapping
~~~~~~~

The patched RTL is synthesized by the script of release 2.0, and
``flow/eco_cones.py`` lists the register inputs that differ from release
2.0's netlist: the D inputs of the 1,024 cache valid flops, the write
enables of the two cache banks, answer word bit 1 and the added bypass
register (1,028 pins, run 18). The fix is drawn by hand onto the routed
netlist of release 2.0, in ``eco/bypass_fix.tcl``, since synthesis
restructures the decoders and only a few nets carry the change. In that
netlist the fill's write register reaches the bank write enables through
three inverters and a buffer, and reaches the valid flops through five
decoder gates, each of which feeds valid flops alone. Every other load of
that register (the fill's busy term, the insert unit's handshake and the
scan link) keeps it. The spares and their functions are listed below.

===================  ======================================================
spares               function
===================  ======================================================
SDFHx1               the bypass register
NAND2, OAI21, NOR2   its next state: the answer word's next bit under the
                     CONTROL write select, else its own value, ANDed with
                     the reset term
NAND2, NOR3, INV,    a term that ORs ``bypass`` into the answer word's bit
NOR2                 1 on a CONTROL read
NAND2, INV           the gated write in both polarities, for the bank
                     enables' buffer and the five decoder gates
===================  ======================================================

Under the CONTROL write select the answer word's next bit equals command
data bit 1, so the register loads that bit without a new branch on the
command data net, whose M6 wire the fix must not change (design review,
R1). The reset term is taken from the inverted copy in the same buffer
tree for the same reason. The register and the first seven gates come
from cluster x06y02, and the gated write from cluster x07y03. The legs
are longer than the 37 um of section 15.3: 51 um from the answer word's
next bit, 53 um from the register to x07y03 and 33 um on each scan link
(design review, R3). Equivalence of the fixed netlist with the
resynthesized RTL proves the mapping.

Clock and scan
~~~~~~~~~~~~~~

The bypass register takes its clock from the ungated leaf of the ring
control's handshake registers (five sinks at 231.7 ps at SS, about 3 um
from the cluster). The clock check measures the core clock's sinks from
254.3 ps (an SRAM clock pin) to 332.5 ps in func at SS, and this leaf
holds neither extreme, so the added load, about 1 ps on the leaf, leaves
the skew as it was (design review, R4). The register is linked in metal
into chain 6 between ``u_lookup.cache_valid[976]`` and
``u_lookup.cache_valid[832]``, which then holds 1,285 flops like six
others, and its scan enable comes from the net of the neighbouring
handshake registers. The chain's inversion count changes by one, and the
chain tracer and the scan shift simulation follow it.

Routing and layers
~~~~~~~~~~~~~~~~~~

The stage ``flow/spare_fix.tcl`` reads the routed database of release 2.0,
moves the pins of the mapping, destroys the wires of every net whose pins
changed, and routes those nets alone between M2 and M5 while every other
net is held as a special net, so that its wires are obstacles and are not
taken up. It then writes the fixed database through the end sequence of
the repair stage. Cells, fillers and places are not touched. The fix
changes the masks named in section 15.5.

Sign-off
~~~~~~~~

The fix has its own configuration, ``signoff/dfa_engine_fix.toml``, with
the locked limits, the patched RTL and bench, and the resynthesized
netlist as ``files.synth``. Its ``[frozen]`` table starts from release
2.0's routed DEF and keeps base layers, ports, pins, pin order, outline,
placement and clock tree, with the bypass register's clock pin as the one
exception, and holds the layers M6 to M9 and V5 to V8. The goals, derived
from the mapping before the final run, are listed below.

================  =====  ==================================================
figure            limit  derivation
================  =====  ==================================================
cells_added       0      metal alone
cells_removed     0      metal alone
cells_resized     0      metal alone
cells_moved       0      metal alone
nets_rerouted     26     10 new nets, 14 existing nets whose pins move and
                         the two clusters' tie nets; every other net is
                         held
================  =====  ==================================================

16.4 Release 3.0, the ring domain on both edges
-----------------------------------------------

Release 3.0 is a new base stepping. Its changes and their reasons are
listed below.

==================================  ==========================================
change                              reason
==================================  ==========================================
bypass in ``ring_control``,         the released fix of release 2.1, its
``ring_slave``, ``lookup`` and      patch applied unchanged
``dfa_engine``
falling-edge copies in              1,472 pad buffers of the ring registers
``ring_node`` (section 10.4)        (run 21), 91 after (run 22)
counter sums from the count alone   the counters led release 2.1's worst setup
                                    paths at +110.5 ps
spare detour budget 196 ps          the fix of release 2.1 measured detours
(section 15.3)                      to 185 ps (run 24)
scan order, constraints and shift   the copies on the falling edge (design
simulation for flops of both edges  review B1 to B7)
==================================  ==========================================

The plan of section 10.4 was reviewed before the RTL changed (design
review B1 to B7). The tree stage changes tried for the clock skew were
not kept (run 23), and the skew of 72.0 ps at SS comes from the new
netlist with the tree stage of release 2.1.

16.5 Release 3.1, the testbench after the ring change
-----------------------------------------------------

Release 3.1 keeps the RTL, the constraints, the layout scripts and the
settings of release 3.0, so its routed database is that of release 3.0
(run 28). It adds the reset sweeps of section 13.2, which test the ring
domain on both edges from the ports at both least phases of ``ring_clk``,
tighter checks for three mutants that survived the earlier testbench, and
a shift in test mode (run 27). The interface specification changed as
listed below.

=======  =============================================  ======================
section  change                                         reason
=======  =============================================  ======================
7.3      after a ``ring_rst_n`` pulse that falls and    design review V1,
         rises within one low phase, the first flit     run 26
         after the release can get error 1, and the
         next one is served
8.1      which flits a ring reset leaves to be          design review V1,
         carried out, and the command that the core     run 26
         side can take after it has seen the reset end
6.2      the first row of each table after power-up     design review V2,
         or test mode holds all eight words             run 27
4.3      the issue reservation of section 4.3, which    design review V3,
         stops lookups one or two entries early         run 27
=======  =============================================  ======================

Release 3.1 left the ring reset case of design review V1 and the two
branches of V4, which no port reaches, to the next stepping, release 4.0.

16.6 Release 4.0, the direct reset clear
----------------------------------------

Release 4.0 is a new base stepping. Its changes and their reasons are
listed below.

========================================  ==========================================
change                                    reason
========================================  ==========================================
``held``, ``request`` and ``pending``     a short ring reset let the node take the
clear with the synchronized ring reset    command of the flit before the fall
as well as its copy (section 10.4)        (design review V1, run 26), reviewed as
                                          N1 to N17 (run 29)
zero field of a fill into way 1 while     no input reaches them (design review V4,
way 0 is invalid, and the counter step    run 27)
of 3, dropped
one walk of the ring domain for the       three loops of their own beside the
chain stitch, the lockup insertion and    chain tracer's walk (run 31)
the padding report
SRAM clock lead 60 ps (section 9.5)       85.2 ps of skew at SS with 65 ps on the
                                          new netlist (run 32)
========================================  ==========================================

The interface changed as listed below.

=======  =============================================  ======================
section  change                                         reason
=======  =============================================  ======================
7.3      the first flit after a release is checked as   design review V1, N4,
         section 5.3 states, with no exception, and     N8, N10
         the statements need a running ``core_clk``
8.1      the command of the flit taken at the last      design review V1, N2
         rising edge before a fall is never carried
         out, and a fall less than 1.1 ns before an
         edge can count as after it
3, 5.2,  the ring clock period, sampling at rising      design review N7, N8,
5.3,     edges, the abandoned read, the rise in the     N11, N13, N15, N16,
7.1, 8,  recovery window, the least pulse width, the    N17
9        power-up reset, both resets on one command,
         leaving test mode
=======  =============================================  ======================

16.7 Release 4.1, the testbench at either period
------------------------------------------------

Release 4.1 keeps release 4.0's RTL and routed database. Its changes and
their reasons are listed below.

========================================  ==========================================
change                                    reason
========================================  ==========================================
testbench at any core period from 1.000   the bench hung at 1.000 ns with its ring
to 1.176 ns, with a ring period of its    edges at a fixed phase (design review G6,
own in each run and bounded phase         run 35)
searches
the 1 GHz grade's configuration, built    a second speed grade on the same RTL,
by ``make GRADE=1ghz`` with the shared    outline and pins (section 17)
scripts and constraints
spare detour budget 194 ps                the measured fix, not a share of the
                                          period (design review G4)
the tree stage keeps its database before  the failing endpoints by class before
timing repair                             repair (run 34)
========================================  ==========================================

The interface changed in section 3 (both grades' clocks and rates, and a
ring period of at least 10 ns), 4.4, 6.4, 8.1 and 9 (the 1 GHz grade's
figures), for design review H6 and run 35.

16.8 Release 5.0, both grades
-----------------------------

Release 5.0 (commit fa081a3) keeps the RTL and testbench of release 4.1
and signs off both grades, each laid out again as a new base stepping.
Its changes and their reasons are listed below.

========================================  ==========================================
change                                    reason
========================================  ==========================================
the tree stage estimates wires from the   the platform's RC put the trunk ribs up to
extraction rules, the routing stage too,  150 ps late at global route (section 17.6,
and repairs setup at global route         run 37)
``scan_in`` in func from the rising edge  the falling-edge reference left no time
at 40% of the period                      for the wire to the chain heads (section
                                          17.3)
SRAM clock lead from one rule             no trials of lead values (section 17.9)
pins placed from release 4.0's list       one pin order and place for both grades
                                          (run 40)
lockup latch by the launching flop on a   a latch at the end of a long leaf wire
link over 30 um, and the ring domain's    and the ring domain in shift set the
arrival in shift in the tree's aim        1 GHz skew over its limit (run 41)
hold padding budget by grade              the 1 GHz SRAM inputs pad about 950
                                          buffers (section 17.10)
========================================  ==========================================

The interface is unchanged.

16.9 Release 6.0, the ring node busy after a core reset
-------------------------------------------------------

Release 6.0 (commit 887f624) mends the ring node and lays out both grades
again as new base steppings. Its changes and their reasons are listed
below.

========================================  ==========================================
change                                    reason
========================================  ==========================================
``held`` stays set while a caught         the error could leave in the own slot of
command's error 2 waits (section 8.2)     the next command, which was carried out
                                          (run 43)
a flit in the own slot of a command       the testbench let a late answer fill that
taken fails every bench run               slot (section 13.2)
the cell check traces the clock network   an SLVT buffer on a clock net passed it
and fails on any SLVT instance in it      (section 11)
the repair stage holds the clock cells    its repair could size a tree cell after
before its first repair                   the tree stage's swap to LVT
a far ring-domain reset synchronizer      its leaf made the ring domain the last
moves beside the test clock mux           sink in shift (section 9.5, run 43)
========================================  ==========================================

The interface changes in one case: a command at the fourth ring edge
after a core reset's release gets error 1 while the error 2 of a command
that the reset caught still waits (interface specification, section 7.2).

16.10 Release 6.1, the bypass sweep's keys
------------------------------------------

Release 6.1 (commit 2d1b04a) keeps release 6.0's RTL and both grades'
routed databases, byte for byte. Its changes and their reasons are listed
below.

========================================  ==========================================
change                                    reason
========================================  ==========================================
each trial of the bypass sweep takes two  left-over traffic could fill a key first,
classes whose keys are not filled in the  and the sweep then failed with no fault in
epoch (section 13.2)                      the design, in the four-state simulator
                                          and at some ring periods
========================================  ==========================================

The interface changes in its words only: ``core_clk`` must run through a
core reset until the first command after the release that the node does
not refuse with error 1, 2 or 3 is done, because a refused command is
answered by the ring side alone (interface specification, section 7.2).
A trial floorplan with the reach macro in W2 was laid out and not taken
(runs/45).

17. The 1 GHz grade
===================

17.1 Grade
----------

The 1 GHz grade, ``dfa_engine_1ghz``, is built from the RTL and testbench
of the 850 MHz grade on the outline, pin sides, pin order and pin places of
release 4.0, so that either grade takes the same place in the inspection
array. Only the core clock in func changes, to 1.000 ns with the same
uncertainties (section 2). The port budgets stay in picoseconds, the
memories' power is scaled with the clock, and shift and capture run at
100 MHz in both grades. The hit rate is one byte per cycle, 8.0 Gb/s at
1 GHz, and the miss bound stays in cycles.

Each grade is synthesized and laid out at its own period, so their
netlists differ. The make setting ``GRADE=1ghz`` builds the grade in
``build/1ghz`` with its own sign-off configuration
(``signoff/dfa_engine_1ghz.toml``), design file (``design_1ghz.json``,
whose core clock of 1.000 ns the sign-off command gives every bench run as
``+period_ns=1.0``, each run with a ring period of its own near 10 ns, see
section 13.2) and functional constraints
(``constraints/func_1ghz.sdc``, which sets the period and reads the
850 MHz file). Every other script, setting and constraint is shared. The
grade is laid out and signed off (sections 17.10 and 17.11). Sections 10.1 and 10.2
give its budget.

17.2 Trial layout
-----------------

Release 4.0's RTL was laid out at 1.000 ns with release 4.0's scripts, the
clock the only change (run 34): synthesis, floorplan, placement, and the
clock tree stage with its timing repair. A global route of the tree
stage's database was timed as well. The routing stage stopped after its
global route, since the setup slack there (-148.0 ps by its own timing,
-147.6 ps by the class table's global route of the same database) lay
beyond the 50 ps from which it starts detailed routing. The table below compares the trial
with release 4.0 at the same stages.

==========================================  ==============  ==============
figure                                      release 4.0     trial
                                            (1.176 ns)      (1.000 ns)
==========================================  ==============  ==============
synthesized cells                           29,354          29,502
synthesized area, macros included (um2)     20,883.5        20,920.8
instances after the tree stage              40,161          41,569
SLVT share after the tree stage             2.1%            4.2%
hold buffers after the tree stage           2,590           2,669
design area after the tree stage (um2)      23,740          23,870
insertion delay and skew at SS, the tree    435.7, 97.8 ps  440.4, 106.1 ps
stage's estimate
==========================================  ==============  ==============

The clock check at the tree stage estimates wires with the platform's
resistance and capacitance and reads about 100 ps more insertion delay
and 23 ps more skew than release 4.0's routed tree (335.3 and 74.3 ps).
Taken from the extraction rules (section 17.6), the estimate of release
4.0's tree stage gives 341.5 ps and 75.3 ps at the sinks, within 6.2 ps and
0.3 ps of its routed figures, and that of the trial gives 336.5 ps and
67.0 ps. Scaled by the first estimate's offsets instead, the trial's tree
would come to 340.0 ps and 82.6 ps, over the limit (design review, H1). The
trial's clock is not routed, so its skew stays the grade's first physical
risk.

The failing setup endpoints at SS in func are listed below by class, as
worst slack in ps and count, by the layout's timer. The global route is
the one that the routing stage makes. A dash is a class with no failing
endpoint.

===============================  ============  ============  ===========  ============
class                            placed,       tree, before  tree, after  global route
                                 ideal clocks  repair        repair
===============================  ============  ============  ===========  ============
``scan_in`` into the ring        \-            -150.3 (8)    -31.4 (8)    -147.6 (8)
domain's chain heads
other ring-domain paths          \-            -14.5 (2)     \-           \-
``match_ready`` to the read      \-            -13.3 (2)     \-           \-
pointer
payload and match ports          \-            \-            \-           \-
L0 pick into ``l1_byte``         \-            -10.5 (3)     \-           \-
L1 of the hit loop               \-            \-            \-           \-
cache compare (L2)               \-            \-            \-           \-
bucket to store address          -182.2 (19)   -252.1 (19)   \-           -6.8 (3)
other bucket paths               -86.9 (99)    -119.1 (111)  \-           \-
256-bit compare                  \-            \-            \-           \-
walk                             \-            -83.2 (108)   \-           -27.4 (1)
allocator into the valid gates   \-            -230.1 (78)   \-           \-
other SRAM inputs                \-            \-            \-           -53.0 (6)
other SRAM outputs               \-            \-            \-           \-
other core register paths        \-            -16.2 (50)    \-           \-
all                              118           381           8            18
===============================  ============  ============  ===========  ============

Synthesis at 1.000 ns and the tree stage's repair close most of what the
shorter period takes. At the global route, L1 of the hit loop has 58.6 ps
of slack, the L0 pick 20.7 ps, and the cache compare, the 256-bit compare
and ``match_ready`` more than 60 ps. Release 4.0's own netlist, timed at
its global route with the 176 ps taken away, gives the figures of the
design review (G1 to G3): L1 -56.7 ps, ``match_ready`` -17.3 ps, bucket to
store -100.3 ps and the walk -73.5 ps. The trial paid for the difference
with 130 um\ :sup:`2` more design area, twice the SLVT share and 79 more
hold buffers at the tree stage.

17.3 Failing classes and planned fixes
--------------------------------------

The classes that fail at the trial's global route are listed below with
their cause and the planned fix. The fixes are made in the grade's closure,
and those in shared constraints or scripts move the 850 MHz grade too, which
is then laid out and signed off again.

================================  ===========  ===================================  ===================================
class                             global       cause                                planned fix
                                  route
================================  ===========  ===================================  ===================================
``scan_in`` into the ring         -147.6 ps,   In func, ``scan_in`` is timed from   Time ``scan_in`` in func from the
domain's chain heads              8            the falling edge of ``core_clk``     rising edge with 40% of the
                                               with 471 ps of input delay, and the  period (400 ps at 1 GHz, 471 ps at
                                               ring crossing's bound of one core    850 MHz). The falling-edge
                                               period then leaves nothing for the   reference stays in shift and
                                               200 um from the west edge to the     capture, where the chain heads
                                               chain heads. Func never reads SI.    take ``core_clk``. About 570 ps
                                                                                    return at 1 GHz.
table words into the store        -53.0 ps,    A BUFx2 drives 32.5 fF across the    Timing repair from the global
write data                        6            die to the far store (268 ps of      route's parasitics in the routing
                                               slew). The tree stage repaired it    stage, ahead of its setup reach
                                               on placement wires, which the        check, with SLVT open to logic as
                                               global route lengthened.             in the tree stage.
walk into the follow address      -27.4 ps,    An AND5x1 in L drives 12.8 fF at     The same repair. The walk is a
                                  1            the end of the one-cycle walk loop.  one-cycle loop, so no stage.
bucket to store address           -6.8 ps,     The bucket valid read (256 entries)  The same repair. A stage is held
                                  3            and four signature compares before   in reserve (section 17.5).
                                               the candidate select.
================================  ===========  ===================================  ===================================

The tree stage's repair closed every class before global routing except
``scan_in``, so its placement estimate of long wires is the common cause
of the three core classes. The repair at global route is the lever that
the flow lacks, and sizing and SLVT in logic cells (4.2% used of 25%) are
what it spends.

17.4 Hit loop and ports
-----------------------

No RTL change is planned for the hit loop. At the trial's global route L1
has 58.6 ps of slack and the cache compare more than 60 ps, and the layout's
timer read 20 ps below sign-off on L1 in release 4.0 (design review, G1).
The class stays the first to check after routing, and section 17.5 gives
the change held in reserve for it.

``match_ready`` loads the match FIFO's read pointer directly (dfa_engine
interface, section 3), so its path has the 400 ps of section 10.2 from the
pin. It failed by 13.3 ps before the tree stage's repair and has more than
60 ps after it. The payload and match output registers meet their 395 ps at
every stage of the trial. The limit stays, and sign-off's ``ports`` and
``slack`` checks of the grade decide.

17.5 Changes held in reserve
----------------------------

Two RTL changes are specified for the case in which the grade's routed
sign-off still misses L1 of the hit loop or the bucket to store address
after the fixes of section 17.3. Neither is in the RTL. Both keep one byte
per cycle on hits and the issue rule of section 4.3, and the RTL, and so
the change, is shared by both grades. The first keeps the ports cycle for
cycle and the second does not.

The first takes the class map read off the hit loop. Each context FIFO
keeps the class of its head byte in a 6-bit register, ``head_class``,
loaded by one of two reads of the class map.

- The write read maps byte 0 of the word that the skid buffer writes into
  a FIFO that held no byte at the start of the cycle (its registered level
  is 0), and loads that FIFO's ``head_class`` at the write edge. Byte 0 is
  then the head. The condition takes no term from the L0 grant.
- The pop read maps the head byte of the context that L0 popped in the
  cycle before, as the FIFO stands after the edge that ended that cycle,
  a word written at that edge included, where the FIFO holds a byte. It
  loads that ``head_class`` at the end of L1. A context whose last byte
  was popped while a word was written into its FIFO thus gets the class of
  byte 0 of that word from the pop read.
- The two never load one register in the same cycle. The pop read needs a
  byte in the FIFO at the start of its cycle, the write read a FIFO with
  none, and a context popped in cycle t is not popped again before t + 4.
- L0 pops ``head_class`` with the start and end flags into the L1 register,
  and L1 forms the set from the key id and that class. L1 reads no map.
- A context picked in cycle t is eligible again at t + 4, and its
  ``head_class`` is loaded at the end of t + 1. A word written into an
  empty FIFO at edge e makes the context eligible from e, and its
  ``head_class`` is loaded at e. No pick meets a class that is not its
  head byte's.
- A class map write is taken only while the engine is disabled and idle
  (section 6), when the skid buffer and every FIFO are empty, and
  ``payload_ready`` stays low while the engine is disabled. The first word
  after the engine is enabled again is mapped by the write read with the
  loaded map. No queued byte can hold a class of the old map.
- Bytes reach L1 in the cycles in which they do now, so picks, pops,
  ``payload_ready``, records and the miss path, which takes the class from
  L3, keep their cycles.

It costs one more 256-entry read of 6 bits and 48 flops, estimated at 100
to 150 um\ :sup:`2` from the cells of the present read. Release 4.0 leaves
105.7 um\ :sup:`2` under the 850 MHz grade's cell-area goal (7,434.3 of
7,540), and the shared fixes of sections 17.3 and 17.6 move that margin
first. The change is therefore taken only if the 850 MHz grade, laid out
with those fixes, leaves at least the change's synthesized cost under its
goal. The bench cannot set a parameter, so a per-grade switch in the RTL
is not an option. The pop read's path (read pointer, the L1 context's head
byte, the map, ``head_class``) and the write read's (skid buffer byte 0,
the map, ``head_class``) join the paths of section 10.5 if it is taken.

The second registers the candidate id between the signature compare and
the store address, which adds one cycle to step 6 of section 5.6. An
uncontended miss then takes M = 10 + W cycles and keeps 6 + (A - W) >= 6
cycles of slack in both grades, and one of the six stages that section 5.6
allows outside the walk loop is spent. Every miss result and miss record
then comes one cycle later, within the interface's bound, so the context
resumes a cycle later and ``payload_ready`` and the stall count move under
misses. Sections 4.5, 5.6 and 13.2 and the pipeline model of section 13.3
change with it, and the bench's directed cases that aim at a miss's cycle
(the two-record copying cycle of the clearing snapshot, the flush between
two bytes of one word) are aimed again, with coverage points that show
they still reach their cycle. If the first change is taken, the pipeline
model takes ``head_class`` as well.

17.6 Clock tree spine estimate
------------------------------

Since release 3.0 the SRAM clock lead has been chosen per netlist, because
the tree stage's estimate puts the far taps late (section 9.5). The trunk
buffers' arrivals on release 4.0's database (run 33's clean-checkout build
of runs 32 and 33, measured in run 34 with ``scripts/tap_arrivals.tcl``)
locate the error. The tree stage's database was timed as the stage
balances, and again with the estimate taken from the extraction rules,
and the routed database with sign-off's SS parasitics. The table below
gives how much later than that extraction each estimate puts each group.

=============================  ====================  ====================
buffers                        as balanced (ps)      from the extraction
                                                     rules (ps)
=============================  ====================  ====================
root                           0.5                   0.1
ribs 0 to 7                    8.6 to 20.0           1.6 to 5.6
taps of column 0               13.1 to 14.0          3.9 to 4.6
taps of columns 1 and 2        18.2 to 21.2          3.6 to 5.0
taps of columns 3 to 7         22.3 to 26.3          3.3 to 7.6
ring tap                       18.5                  4.8
SRAM drivers                   13.0 to 26.0          3.7 to 7.5
spread over the register taps  13.2                  4.3
=============================  ====================  ====================

The error grows along the spine, which the estimate prices about a fifth
above extraction, so the near column is balanced against far columns that
are in fact earlier. Its taps took delay buffers and came last once routed.
The cause is the estimate, not the trunk. Section 9.5's 30 ps for column 6
was measured at its registers against the layout's own extraction in run
32, and the table gives the taps' inputs against sign-off's.

At the sinks the same three timings give the figures below, over the
10,128 sinks of ``core_clk`` at SS.

=============================  ==============  ==========  ==========
timing                         insertion (ps)  earliest    skew (ps)
                                               SRAM (ps)
=============================  ==============  ==========  ==========
as balanced                    349.5           284.5       65.0
from the extraction rules      341.5           266.3       75.3
sign-off's extraction          335.3           260.3       75.0
=============================  ==============  ==========  ==========

As balanced, the estimate puts the SRAM clocks 24 ps late and reads the
skew 10 ps low, so the lead that the balance aims at is not the lead that
routing gives. From the extraction rules it comes within 6.2 ps of the
insertion delay and 0.3 ps of the skew. The planned fix makes the tree
stage estimate from the extraction rules before it balances. Where
OpenROAD's ``set_layer_rc`` with values taken from the rules gives the
same arrivals, the setting goes into the tree stage's script, and otherwise
the layout hook ``tools/estimate_rules.tcl`` (the router's own command) is
sourced there. The lead is then checked on each grade's netlist against
its SRAM hold padding and its setup into the SRAMs, and the lead trials
of runs 23 and 32 give way to a check of one layout. The fix changes the
850 MHz tree too.

17.7 Spare cells and cell area
------------------------------

The detour budget of a spare fix stays 194 ps at SS in both grades
(section 15.3), the measured slowest fix with its derate. At 1 GHz the hit
loop, the L0 pick, the cache compare and ``match_ready`` all have less
slack than that in the trial, so a metal fix of the grade reaches fewer
endpoints than section 15.1 gives for 850 MHz. The grade's closure lists
its endpoints under the budget by unit, as section 15.9 does. The grade keeps
no cell-area goal. Its sizing for the shorter period is its cost, and its
cell area is reported against the 850 MHz grade, which keeps its goal of
7,540 um\ :sup:`2` on the same RTL. The trial's tree stage had 130 um\
:sup:`2` more design area than release 4.0's.

The grid is shared. Release 4.0's static drop is 0.82% on VDD and 0.55% on
VSS at 850 MHz (run 33). With every power scaled by 1,000 / 850.3 = 1.176,
the grade's would be about 0.96% and 0.65%, under the 2% limit, and its
own sign-off measures it with the activity of its workload run.

17.8 Closure
------------

The grade's closure makes the fixes of sections 17.3 and 17.6 in both
grades, routes the grade's clock and checks its skew first, lays out both,
and signs both off with every own check. It reports the classes of
section 17.2 again after routing, derives the grade's budgets from its own
tree, measures the reset fall window of section 10.4 on its layout, takes a
reserve change of section 17.5 only where sign-off still misses its class,
and shows the miss slack of both grades if the second is taken.

17.9 Closure so far
-------------------

The shared fixes of sections 17.3 and 17.6 are in the flow (run 37). The
tree stage balances its taps and SRAM clocks on wires estimated from the
extraction rules, and the routing stage estimates its global route from
the same rules, repairs setup there with SLVT open to logic cells, and
routes the changed nets again before its guard. Priced by the platform's
wire RC, the global route had put the trunk ribs up to 150 ps late, which
is what failed the table words, the walk and the bucket to store address
at the trial's global route. From the rules the trunk came within 3 ps of
the routed database, and those classes passed there with no repair.
``scan_in`` in func is timed from the rising edge with 40% of the period.

The SRAM clock lead now follows from one rule instead of trials. The SRAM
clocks aim at the latest register's arrival less the skew aim of 75 ps,
less the estimate's error of 7 ps (section 17.6), less half the measured
delay of an SRAM delay buffer, since the balance stops within half a
buffer of its aim. The earliest SRAM then stands at most 68 ps before the
latest register as estimated. The table below gives what the rule gave
on each grade's layout.

=======================================  =============  =============
figure                                   850 MHz        1 GHz
=======================================  =============  =============
lead aimed at, last round (ps)           65.3           64.9
skew at SS by the clock check (ps)       73.8           74.3
insertion at SS by the clock check (ps)  325.8          330.8
hold buffers after the repair stage      2,570          2,766
hold at FF by sign-off (ps)              +7.5           +8.5
=======================================  =============  =============

The 1 GHz grade's first layout gave ``SIGNOFF PASS`` in func, shift and
capture at SS and FF, with +58.9 ps of setup, +8.5 ps of hold, a cell area
of 7,438.8 um\ :sup:`2`, 60.9 mW and 0.96% of static drop, both estimates
that rest on the memories' typical views. No reserve change of section
17.5 is needed. Its global route still has 1,055 congested edges over
store 0, because placement puts about 700 miss-path registers on the far
side of that macro in the 1 GHz netlist (run 38). Section 17.10 gives what
release 5.0 changed and what stays open.

17.10 Release 5.0
-----------------

Release 5.0 signs off both grades from one RTL on one outline. Its
layouts differ from those of section 17.9 in four ways, each shared by
both grades (runs 40 and 41).

- Both grades place their signal pins from one list, written from
  release 4.0's routed DEF, so their pins match release 4.0's in order,
  layer and place. The floorplan stage holds each pin to its side.
- A lockup latch on a scan link longer than 30 um sits by its launching
  flop, whose clock net it joins, so that no latch hangs at the end of a
  long leaf wire.
- When the ring domain, reached through the test clock mux in shift, is
  later than the latest register tap, it sets the aim of every tap and
  SRAM clock.
- Each grade has its own hold padding budget, a reference layout's
  padding and 250 buffers (section 10.3): 3,100 at 850 MHz and 3,565 at
  1 GHz.

Placement regions for the miss-path registers west of store 0 were tried
and dropped (run 40). A region keeps all other cells out of its box, and
none moved the walk and compare logic that reads both stores. The 1 GHz
global route keeps 954 congested edges, most over store 0 and the reach
row, and is routed from there with no violation.

The routed trees give the figures below at SS with sign-off's
extraction (run 41).

======================================  ===========  ===========
figure (ps)                             850 MHz      1 GHz
======================================  ===========  ===========
insertion delay, every mode             325.1        344.3
skew, every mode                        74.0         68.4
mean register arrival                   306.4        325.5
SRAM clocks                             251.1-274.0  275.9-290.6
mean register arrival less the          55.3         49.6
earliest SRAM clock
======================================  ===========  ===========

The budgets of section 10.1 then change in their SRAM clock lead. The
1 GHz grade's budgets from its own tree are below, with the other items
of section 10.1 unchanged.

=================================  ============  =========  =========  =========
item (ps)                          flop to flop  SRAM to    flop to    SRAM to
                                                 flop       SRAM       SRAM
=================================  ============  =========  =========  =========
period                             1,000         1,000      1,000      1,000
setup uncertainty                  -35           -35        -35        -35
clock to output, derated           -95           -240       -95        -240
setup at the capture pin           -30           -30        -50        -50
clock derate on unshared branches  -10           -10        -10        -10
SRAM clock lead                    0             +50        -50        0
left, derated                      830           735        760        665
=================================  ============  =========  =========  =========

A path from the latest register (344.3 ps) into the earliest SRAM loses
68.4 ps instead of 50 ps, and one out of that SRAM gains as much. At
850 MHz the same lead is 55 ps, so a flop-to-SRAM path has 931 ps derated
and an SRAM-to-flop path 916 ps. The port budgets of section 10.2 count
from the mean register arrival and keep their figures. The lead rule of
section 17.9 was checked once on each layout against the SRAM inputs'
padding and the setup into the SRAMs.

=============================================  ===========  ===========
figure                                         850 MHz      1 GHz
=============================================  ===========  ===========
SRAM inputs padded at the tree stage           342          926
their hold buffers                             198          951
worst setup into an SRAM input, sign-off's     +232.0       +80.7
extraction (ps)
=============================================  ===========  ===========

At 1 GHz the writers of the reach row and the bucket sit on early leaves,
and the SRAM clocks aim 65 ps ahead of the latest register. With the
SRAMs' 50 ps hold time a writer clocked before its SRAM is padded, which
is what the grade's larger budget covers. Aiming each SRAM clock at its
own writers would remove most of that padding, and is not made.

The classes of section 17.2, tabled again on the 1 GHz routed database by
the layout's timer with sign-off's parasitics, all pass. L1 of the hit
loop has +66.3 ps (+69.2 ps with the router's extraction), the bucket to
store address +86.2 ps, the walk +99.7 ps, and ``scan_in`` into the ring
domain's chain heads +30.0 ps. Sign-off's worst setup is +40.4 ps on
``scan_in[1]``, and its five worst ``core_clk`` paths, down to +57.9 ps,
hold no path of L1. No change of section 17.5 is taken.

The ring reset fall window of section 10.4, measured at 1 GHz with
sign-off's parasitics, runs from 1,180.5 ps before a rising edge of
``ring_clk`` (``request``, at SS) to 278.8 ps before it (FF). The repair
stage placed two more buffers on the reset into ``request`` than at
850 MHz, whose window runs from 895.2 to 277.4 ps. With 179.3 ps from
``request`` to the core side's synchronizer, the sum of design review N2
is about 1.39 ns, 0.61 ns inside two core periods of 2,000 ps.

SLVT is 1.8% of the 1 GHz instances and 1.6% of the 850 MHz ones, at most
2.9% in a unit (``u_lookup`` at 1 GHz). The endpoints under the 194 ps
detour budget at SS are 1,767 at 1 GHz (923 in ``u_insert``, 548 in
``u_unpacker``, 117 in ``u_subset``, 93 in ``u_lookup``, 49 in
``u_ring``, 33 in ``u_match`` and 4 ports) and 250 at 850 MHz (187 in
``u_insert``, 56 in ``u_lookup``, 4 in ``u_subset``, 3 in
``u_unpacker``), by ``make unit_share`` with sign-off's parasitics.

17.11 Release 6.0
-----------------

Release 6.0 lays out both grades again on the mended ring node, with the
flow of release 5.0 and two changes: the repair stage holds the clock
cells from its first repair, and the tree stage moves a ring-domain reset
synchronizer farther than 80 um from the test clock mux beside it
(section 9.5). The first layout of the new netlist, without the move,
reached the ring domain in shift at 354.4 ps by the tree stage's
estimate, set the aim of every tap from it and overran the 850 MHz hold
budget (3,105 buffers). The routed trees then give the figures below at
SS with sign-off's extraction (run 43).

======================================  ===========  ===========
figure (ps)                             850 MHz      1 GHz
======================================  ===========  ===========
insertion delay, every mode             330.3        326.4
skew, every mode                        65.0         77.0
mean register arrival                   314.8        300.9
SRAM clocks                             265.3-282.8  249.4-260.4
mean register arrival less the          49.5         51.5
earliest SRAM clock
======================================  ===========  ===========

With these leads in the rows of section 10.1, a flop-to-SRAM path has
936 ps derated at 850 MHz and 758 ps at 1 GHz, and an SRAM-to-flop path
911 and 737 ps. The port budgets of section 10.2 count from the mean
register arrival and keep their figures. The 1 GHz skew is 2 ps past the
75 ps aim and inside the 80 ps limit.

The hold padding of the SRAM inputs follows the places of their writers.
At the tree stage the 850 MHz grade pads 1,143 SRAM inputs with 820
buffers and the 1 GHz grade 296 with 237 (``make hold_padding``), and the
repair stages end at 3,071 and 2,514 buffers, against budgets of 3,100
and 3,565 (section 10.3). Aiming each SRAM clock at its own writers would
remove most of that padding, and is not made.

The global route of the routing stage ends with 39 congested edges at
850 MHz and 43 at 1 GHz, at the pin fields of the follow memories in
column W2 and where the reach row meets store 0, and is routed from there
with no violation. The classes of section 17.2 on the 1 GHz routed
database, by the layout's timer with sign-off's parasitics, all pass: L1
of the hit loop +86.0 ps, the bucket to store address +142.2 ps, the walk
+45.8 ps and ``scan_in`` into the ring domain's chain heads +106.7 ps.
Sign-off's worst setup is +47.1 ps, on the walk into follow 2. No change
of section 17.5 is taken. At 850 MHz the worst setup is +46.0 ps, on the
bucket to store 1 address.

The ring reset fall window of section 10.4 runs from 863.8 to 268.0 ps
before a rising edge of ``ring_clk`` at 850 MHz and from 983.8 to
284.8 ps at 1 GHz (``make reset_window``, ``held`` at SS and ``pending``
at FF). ``request`` changes 194.3 ps (850 MHz) and 206.4 ps (1 GHz) after
its clock pin and reaches the core side's synchronizer, by the layout's
timer with sign-off's SS parasitics. With the mean ring-domain clock
arrival (154.3 and 146.6 ps), the sum of design review N2 is about
1.21 ns and 1.34 ns, 1.14 ns inside two core periods of 2,352 ps and
0.66 ns inside 2,000 ps.

SLVT is 1.3% of the 850 MHz instances and 2.4% of the 1 GHz ones, at most
3.6% in a unit (``u_ring`` at 850 MHz). The endpoints under the 194 ps
detour budget at SS, by ``make unit_share`` with sign-off's parasitics,
are 469 at 850 MHz (253 in ``u_subset``, 94 in ``u_insert``, 80 in
``u_lookup``, 41 in ``u_unpacker`` and 1 in ``u_ring``) and 1,057 at
1 GHz (491 in ``u_unpacker``, 221 in ``u_subset``, 190 in ``u_insert``,
96 in ``u_lookup``, 33 in ``u_ring``, 21 in ``u_match`` and 5 ports).
