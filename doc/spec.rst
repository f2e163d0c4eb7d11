============================
Micro-op cache specification
============================

The ``uop_cache`` block is the micro-op cache of one core's front end. The die
has sixteen cores, and each core has one cache. A cache holds 512 lines of
decoded ops in 64 sets of 8 ways. A line holds up to eight ops as compact 64-bit
slots and keeps their immediates and displacements apart in a small pool of
32-bit fields, where equal values share a field. The fetch unit sends one lookup
per cycle and the decoders fill lines with up to four ops per cycle, both from
the west. A hit leaves the east edge as eight full 152-bit ops in one cycle,
which is 8.53 G ops/s at 1.0667 GHz.

The block is built flat in ASAP7 at 1.0667 GHz, the speed grade of release 2.0
(section Speed grade 2.0). Releases up to 1.3 ran at 0.96 GHz. It contains 24 SRAM macros, the
analog team's thermal and droop sensor as a black box, and about 47,600 standard
cells. The top module is ``uop_cache``. Ports, transfers, the ring frame and the
register map are specified in the Micro-op cache interface, and the views,
supplies and boundary budgets in the Micro-op cache integration notes.

Line organization
=================

A lookup address is the byte address of the first instruction of a fetch block.
Six bits select the set and the other 42 bits form the tag, so a hit is exact
and no two blocks share a line.

.. list-table:: Address and index fields
   :header-rows: 1
   :widths: 20 30 50

   * - Field
     - Bits
     - Use
   * - set
     - ``addr[10:5]``
     - tag bank row, valid bits and PLRU tree
   * - tag
     - ``{addr[47:11], addr[4:0]}``
     - compared in T1 and stored in the tag entry
   * - line index
     - ``{way[2:0], set[5:0]}``
     - one of the 512 lines
   * - bank row
     - ``{way[1:0], set}``
     - row of the op-slot and pool macros
   * - depth half ``h``
     - ``way[2]``
     - selects ``u_slot_bank[s][h]`` and ``u_pool_bank[w][h]``

For example, the blocks at 0x1000 and 0x1020 have the same tag (0x40) and fall
into sets 0 and 1. If 0x1020 sits in way 5, its line index is 0x141 and its
slots are in row 0x41 of the ``h = 1`` slot macros.

.. list-table:: Stored and transferred formats
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Layout
   * - decoded op, 152 bits (fill bus and output)
     - ``[151:96]`` op (56), ``[95:32]`` immediate (64), ``[31:0]``
       displacement (32)
   * - op slot, 64 bits
     - ``[63:8]`` op, ``[7:5]`` immediate field index (7 for none), ``[4]``
       wide, ``[3:1]`` displacement field index (7 for none), ``[0]`` zero
   * - pool field
     - 32 bits, fields 0 to ``POOL_FIELDS - 1``
   * - pool word ``w``, 64 bits
     - ``{field[2w+1], field[2w]}``, stored in pool column ``w``
   * - tag entry, 64 bits
     - ``[63:22]`` tag, ``[21:18]`` op count (1 to 8), ``[17:0]`` zero
   * - tag row, 256 bits
     - tag bank ``b``, row = set, way ``4b+k`` at ``[64k +: 64]``

The 512 valid bits and the 64 PLRU trees of 7 bits are flip-flops. Reset and
flush therefore empty the cache in one cycle, and no result depends on SRAM
contents after power-up.

Packing and deduplication
=========================

The fill packer builds one line at a time. Each op takes the next slot, and then
its immediate and its displacement are placed in the pool, in that order. The
value classes are:

.. list-table:: Value classes
   :header-rows: 1
   :widths: 38 30 32

   * - Value
     - Fields used
     - Slot encoding
   * - immediate of zero
     - none
     - index 7, wide 0
   * - immediate whose bits [63:31] are all equal, and not zero (narrow)
     - one, holding ``imm[31:0]``
     - index k, wide 0
   * - any other immediate (wide)
     - two, ``imm[31:0]`` in field k and ``imm[63:32]`` in field k+1
     - index k, wide 1
   * - displacement of zero
     - none
     - index 7
   * - any other displacement
     - one
     - index k

A 32-bit value reuses the lowest-numbered allocated field that holds the same 32
bits, which may be either half of a wide pair. A wide value reuses the lowest k
for which fields k and k+1 are both allocated and hold its low and high halves.
A value that finds no match takes the next free field, or the next two for a
wide value. A line with n fields therefore uses fields 0 to n-1. Fields taken by
earlier ops of the same group count as allocated for the later ones.

A line that needs more than 8 slots or more than ``POOL_FIELDS`` fields
overflows. It is not installed, and lookups of its block keep missing. Slots at
or above the line's op count and fields that were not allocated are written as
zero.

The ops below form one group of a line, with ``POOL_FIELDS`` at 6.

.. list-table:: Packing example
   :header-rows: 1
   :widths: 6 26 14 28 26

   * - Op
     - Immediate
     - Displacement
     - New fields
     - Slot [7:1] (imm, wide, disp)
   * - 0
     - 0
     - 0x10
     - f0 = 0x10
     - 7, 0, 0
   * - 1
     - 0xFFFF_FFFF_FFFF_FFF0 (narrow)
     - 0x10
     - f1 = 0xFFFF_FFF0
     - 1, 0, 0
   * - 2
     - 0x0000_0001_0000_0010 (wide)
     - 0x1
     - f2 = 0x10, f3 = 0x1
     - 2, 1, 3
   * - 3
     - 0x0000_0000_8000_0000 (wide)
     - 0
     - f4 = 0x8000_0000, f5 = 0
     - 4, 1, 7

Op 1 shares field 0 with op 0 inside the group. Op 2 needs a pair, and fields 0
and 1 do not hold (0x10, 0x1), so it takes two new fields even though field 0
already holds its low half. Its displacement then reuses the upper half of that
pair. Op 3 shows the sign boundary. Its bit 31 is set and bits [63:32] are
clear, so bits [63:31] differ and the value is wide. By contrast
0x0000_0000_7FFF_FFFF and 0xFFFF_FFFF_8000_0000 are both narrow. The line now
holds six fields. A later group with any value that matches no field, such as an
immediate of 0x7FFF_FFFF, overflows the pool and the line is dropped. A block of
nine ops overflows the slots in the same way.

On a hit the ops are rebuilt as below and come back bit for bit as they were
filled. Lanes at or above the op count are zero.

.. list-table:: Reassembly
   :header-rows: 1
   :widths: 25 75

   * - Output field
     - Value
   * - op
     - slot ``[63:8]``
   * - immediate
     - 0 for index 7, ``{field[k+1], field[k]}`` when wide, otherwise
       ``field[k]`` sign-extended to 64 bits
   * - displacement
     - 0 for index 7, otherwise ``field[k]``

Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 26 22 8 44

   * - Group
     - Macro
     - Count
     - Organization
   * - op-slot banks ``u_slot_bank[s][h]``
     - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 16
     - column s holds slot s of all lines, two deep
   * - pool banks ``u_pool_bank[w][h]``
     - ``fakeram_256x64``
     - 6
     - column w holds pool word w, two deep
   * - tag banks ``u_tag_bank[b]``
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 2
     - row = set, bank b holds ways 4b to 4b+3

The macros have one read-write port and no write mask, and their read data
(``rd_out``) is unknown after a clock edge without ``ce_in``. Each macro sits
behind a wrapper with its own clock gate, which opens only in a cycle that
starts an access and drives ``ce_in`` with the same enable. A stalled stage
gives its macros no edge, so ``rd_out`` keeps the pending read. A lookup reads
one macro of each column and both tag banks. An install writes the same columns
with whole words. Each macro is used by one pipeline stage only, and its single
port is not contended.

The kit has no simulation model of ``fakeram7_64x256``, and its model of
``fakeram_256x64`` ORs the write data into the row. We wrote models of both. An
edge with ``ce_in`` writes the row when ``we_in`` is high and puts the old
contents on ``rd_out``, and an edge without ``ce_in`` makes ``rd_out`` unknown.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - fill packer
     - ``fill_packer``
     - takes a group per cycle, allocates slots and fields, closes lines,
       keeps the line queue, miss records and status counters, and runs the
       install controller
   * - tag lookup
     - ``tag_lookup``
     - pipeline head and arbitration, tag banks, compare, valid bits, PLRU,
       victim choice
   * - bank read
     - ``bank_array``
     - op-slot and pool banks, depth select, write data
   * - field crossbar
     - ``field_crossbar``
     - rebuilds eight 152-bit ops with sign extension and the count mask
   * - output skid buffer
     - ``output_skid``
     - output register and one skid entry, registered stall
   * - ring and sensor
     - ``ring_node``, ``sensor_if``
     - ring node, crossing to the core clock, registers, sensor control and
       reading

Pipeline
========

Lookups, install probes and install writes share one in-order pipeline of slots.
Stage Tk is the cycle in which a slot is held in pipeline register Sk (S0 to
S6), and T7 is the output register. Without stalls a slot spends one cycle in
each stage. Each action below takes effect at the clock edge that ends its
stage.

.. list-table:: Pipeline by stage
   :header-rows: 1
   :widths: 6 40 24 30

   * - Stage
     - Lookup
     - Install probe
     - Install write
   * - T0
     - Address in S0. Both tag banks are read at row ``set``.
     - As a lookup, with the line's address.
     - Tag bank ``v[2]`` is written with the held row, in which way v's entry
       is replaced by the new entry.
   * - T1
     - Both rows are compared (below). Hit, way and count go to S2, and the
       hit goes as 0 while DISABLE is 1. A compare that finds no valid way
       writes a miss record.
     - Same compare, which DISABLE does not mask. A hit drops the line,
       otherwise the packer holds the rows.
     - No action.
   * - T2
     - A hit touches the PLRU. Line index, hit and count go to S3.
     - No action.
     - Unless cancelled, sets ``valid[v][set]``, touches the PLRU, counts
       ``installed`` and patches or deletes miss records. Line data go to S3
       and the queue entry is freed.
   * - T3
     - Line index beside the banks. A hit reads half ``way[2]`` of each
       column.
     -
     - Slots and pool words are written into half ``v[2]``, row
       ``{v[1:0], set}``.
   * - T4
     - Read data are depth-selected into S5.
     -
     -
   * - T5
     - The crossbar rebuilds eight ops into S6.
     -
     -
   * - T6
     - The result moves to the output register.
     -
     -
   * - T7
     - ``op_valid`` with the result.
     -
     -

In T1 way v matches when it is valid and its stored tag equals the slot's tag.
Valid means ``valid[v][set]``, or an uncancelled install write of way v of the
same set that is in T2 in the same cycle. No way is valid if a flush takes
effect at the end of the cycle. The hit way is the lowest matching way. By
construction at most one way can match, and the priority encoder keeps a fault
from merging two ways' data.

Tags and banks are written in pipeline order, so no data bypass is needed. A
lookup behind an install write reads the new row in its T0, gets the valid bit
by forwarding in its T1 and reads the banks after the write has written them. A
lookup ahead of the write sees the old contents of the victim way throughout.
Every lookup gives one response, hit or miss, and responses leave in lookup
order.

The hit latency is seven cycles. A lookup accepted at edge e is in S0 after e,
and its result is in the output register after edge e+7 when nothing stalls.

Installing lines
================

Line closing
------------

A group accepted at the end of cycle a is held in the fill input register (F1)
in cycle a+1. There its values are classified and compared with each other, with
the fields that the open line holds and with the values of the group ahead of
it, which is then in F2. In cycle a+2 (F2) the group updates the open line.
Because the next group of the line can follow one cycle later, the F2 update of
slot and field occupancy is a one-cycle loop. It takes the comparisons ready
from F1 and holds only the allocation of new fields, the fields that the group
ahead has just placed, and the fit check. A group with ``fill_end`` closes the
line in F2, and at the edge ending that cycle the line is pushed into the line
queue or dropped. The first rule in the table that applies decides.

.. list-table:: Close decision
   :header-rows: 1
   :widths: 8 62 30

   * - Rule
     - Condition in the close cycle
     - Outcome
   * - 1
     - a flush in that cycle, or the block was discarded by a flush
     - dropped, not counted
   * - 2
     - the line overflows
     - dropped, ``drop_overflow``
   * - 3
     - its 48-bit address equals that of an occupied queue entry
     - dropped, ``drop_duplicate``
   * - 4
     - both queue entries are occupied
     - dropped, ``drop_full``
   * - 5
     - DISABLE is 1
     - dropped, not counted
   * - 6
     - none of the above
     - pushed, occupied from the next cycle

The line that is dropped is the one that closes, not a queued line. The decoders
are not held off, because installing is an optimization and a dropped block only
misses again.

Line queue and head
-------------------

The line queue has two entries (``LINE_QUEUE_DEPTH``). Each entry holds a whole
line, about 760 bits with its address and count, and the queue is kept short for
area. An entry stays occupied until the end of its install write's T2, or until
the end of its probe's T1 when the probe hits, or until a flush. The head is the
oldest occupied entry that has not issued its install write. There is one head
at a time.

.. list-table:: Head states
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - NEW
     - Waits while an install write of the same set is in T0, T1 or T2. Then, if
       a valid miss record holds the line's address, copies its rows and goes
       to HAVE_ROWS, otherwise goes to WANT_PROBE.
   * - WANT_PROBE
     - Requests a slot. When granted, a probe enters S0 and the head goes to
       PROBING.
   * - PROBING
     - At the end of the probe's T1 a hit drops the line (``drop_duplicate``)
       and frees its entry. Otherwise the rows on ``rd_out`` are held and the
       head goes to HAVE_ROWS.
   * - HAVE_ROWS
     - Requests a slot. When granted in cycle g, the install write enters S0
       and the next occupied entry becomes head in NEW from cycle g+1.

Probes do not touch the PLRU or write miss records, and they give no response.

Miss records
------------

There are two miss records (``MISS_RECORDS``), each holding a valid bit, a
48-bit address and both tag rows as read. Two records cover the block being
filled and the next miss that the fetch unit sends while that block is decoded.
A lookup whose compare finds no valid way writes a record at the end of its T1
unless a flush takes effect at that edge. A lookup that misses only because
DISABLE is 1 writes none. The new record replaces the one that holds the same
address, or else the lowest invalid record, or else the older record, by the
order of allocation. A rewrite for the same address keeps the record's age.
This write takes precedence over a patch or deletion of the same record at the
same edge. Flush and core reset invalidate both records.

At the end of each uncancelled install write's T2, each valid record of the same
set gets way v's entry replaced by the new entry, and a record with the same
address is deleted. The patch is made in T2 and not at the tag write in T0. A
lookup one slot ahead of the write records rows that it read before the write,
and it writes them at the same edge as the write's tag write. By T2 that record
exists and receives the patch. The deletion keeps a leftover record from letting
a second line of the same block skip its probe and land in another way.

Lines of one set
----------------

A head waits in NEW while a write of its set is in T0 to T2. Its rows then come
either from a record that the earlier write has patched or from a probe that
reads after that write, and its victim is chosen after the earlier install has
updated the valid bits and the PLRU. Two lines therefore cannot share a victim,
and held rows are always current. A second line of a block that is still queued
is dropped when it closes, and one that closes later finds no record and is
dropped by its probe. A block cannot land in two ways.

Victim and PLRU
---------------

The victim of a write granted in cycle g is the lowest invalid way of the set in
cycle g, or the PLRU victim if all eight ways are valid. Bank ``v[2]`` is then
written.

Each set has a tree of seven bits. Node i (1 to 7, heap order) is stored in bit
i-1. Node 1 covers ways 0 to 7, nodes 2 and 3 cover ways 0 to 3 and 4 to 7, and
nodes 4 to 7 cover the way pairs (0,1), (2,3), (4,5) and (6,7). A node at 0
points to its lower half. A touch of way w sets each node on w's path to point
away from w. The lookup hit and the uncancelled install write both touch in T2.
Reset clears the trees and flush keeps them.

For example, eight lines installed into an empty set with no hits in between
take ways 0 to 7 in order as the lowest invalid ways. Those touches leave all
seven nodes at 0, so the ninth line evicts way 0.

Arbitration
-----------

Install slots take priority over lookups, because a fill follows a miss and the
front end then runs from the decoders. The grant is a register. Its value for
cycle n is computed in cycle n-1 and is high when the head will be in WANT_PROBE
or HAVE_ROWS and DISABLE will be 0 in cycle n, the pipeline is not stalled in
cycle n and the core is not in reset. A granted slot enters S0 at the end of its
cycle whatever ``fetch_valid`` is, and ``fetch_ready`` is low in that cycle. A
head spends at least one cycle in NEW or PROBING between grants, so grants never
fall in two consecutive cycles and lookups get at least every other slot.

Install rate
------------

With a record a line needs one slot, and without one it needs two (probe and
write). The best rates, with no stalls and lines arriving faster than they can
be installed, are:

.. list-table:: Install rate
   :header-rows: 1
   :widths: 40 20 40

   * - Lines
     - Rate
     - Limited by
   * - each with a record, sets differ
     - 1 per 3 cycles
     - queue occupancy
   * - each needing a probe, sets differ
     - 1 per 5 cycles
     - head
   * - consecutive lines of one set, with records
     - 1 per 5 cycles
     - wait for T2
   * - consecutive lines of one set, with probes
     - 1 per 8 cycles
     - wait for T2 and probe

With records the head takes two cycles per line (NEW, then the grant), but an
entry stays occupied for five cycles (NEW, grant, and the write's T0 to T2). A
closing line sees the queue in its close cycle and occupies the entry from the
next. An entry therefore carries one line per six cycles, and the two entries
carry two. Without records the head needs five cycles (NEW, probe grant, probe
T0 and T1, write grant), which is then the limit. A line of the same set as the
write ahead of it waits three more cycles in NEW.

Single-group blocks close one line per cycle. In a sustained run of them about
two of three lines are dropped with records and four of five without, all as
``drop_full``. Lines that close at most once every three cycles with records, or
once every five cycles without, are all installed.

Status counters
---------------

Four 8-bit counters count installs and drops: ``installed`` (an uncancelled
install write in T2), ``drop_full``, ``drop_overflow`` and ``drop_duplicate``
(at close or by a probe hit). A closing line and a probed line can both be
dropped as duplicates in one cycle, so ``drop_duplicate`` may count two at
once, and the others count at most one per cycle. Lines dropped by a flush or
by DISABLE (rule 5) are not counted. Core reset clears the counters, and flush
leaves them. They are read over the ring as STATUS.

The counters saturate. After each core cycle a counter holds its previous
value plus that cycle's events, but never more than 255, and it stays at 255
until a core reset, so a driver that polls STATUS can tell a large count from
one that wrapped. How a STATUS read or a reset meets a counter at 255 is given
in the Micro-op cache interface, section Requests that meet. Releases up to
2.1 wrap, and release 2.2 made the change in metal (see the release notes).

.. list-table:: Saturation
   :header-rows: 1
   :widths: 20 30 20 30

   * - Value before
     - Events in the cycle
     - Value after
     - Counters
   * - 253
     - 2
     - 255
     - ``drop_duplicate``
   * - 254
     - 1 or 2
     - 255
     - all, 2 only for ``drop_duplicate``
   * - 255
     - any
     - 255
     - all
   * - any
     - any, in a cycle of core reset
     - 0
     - all

Stall and skid buffer
=====================

The output skid buffer has two entries. E0 drives the ``op_*`` outputs and E1
catches a result that leaves S6 while E0 is not taken. A result is delivered at
an edge where ``op_valid`` and ``op_ready`` are both high. A result leaving S6
goes to E0 if E0 is empty or delivered in that cycle, and otherwise to E1. E1
moves to E0 when E0 is delivered.

The stall is a register that is high while E1 is occupied. ``op_ready``
therefore drives only the skid buffer's registers and does not reach the
pipeline enables in the same cycle. In a stalled cycle S0 to S6 keep their
contents, no slot enters S0, ``fetch_ready`` and the grant are low, and no SRAM
gets a clock edge. The frozen macros keep their read data, and no write is
repeated. The fill packer, the line queue and the head go on in a stalled
cycle, so a head can leave NEW while the grant waits. With ``op_ready`` held
high one result leaves per cycle.

For example, if ``op_ready`` is low in cycle n while E0 holds a result, the
result leaving S6 at the end of n goes into E1 and the pipeline is stalled from
n+1. When ``op_ready`` is high in cycle m, E0 is delivered, E1 moves up and the
pipeline moves again at the end of m+1.

Flush
=====

A ring write of 1 to bit 0 of CACHE_CTRL produces a one-cycle flush pulse from a
register in ``sensor_if``. The region clock gates are open in that cycle. At the
edge ending the flush cycle f:

* All 512 valid bits and both miss records are cleared. The PLRU trees are
  kept.
* All queue entries are freed, and a line closing in f is dropped without being
  counted.
* Every install write in T0 to T2 during f is cancelled, and so is a write
  granted in f, which enters S0 at that same edge.
* A probe in T0 or T1 during f, or granted in f, is cancelled, and its result
  is ignored.
* The open block is discarded, also one whose ``fill_start`` group is in F2
  during f, and groups are ignored until the next ``fill_start``.

A cancelled write still writes its tag row and banks, which is harmless because
its valid bit stays clear. A lookup whose T1 is in f or later misses unless a
later install sets its way valid again. A lookup already past T1 keeps its hit
and its data.

Cache disable
=============

Bit 1 of CACHE_CTRL, DISABLE, takes the cache out of the front end's path, so
that the front end runs from the decoders alone and a cache fault can be told
from a decoder fault during bring-up. While DISABLE is 1, every lookup that is
taken gives a miss result and every line that closes is dropped. Fills are
taken as usual, lookups are still taken one per cycle and the latency stays
seven cycles.

DISABLE is a register in ``sensor_if`` on the ungated core clock, reset to 0 by
a core reset. A ring reset leaves it alone. Every ring write to CACHE_CTRL
loads bit 1 of its word into DISABLE. A write performed in core cycle w
(section Ring crossing) takes effect at the edge ending w, so the new value
holds from cycle w+1. Bit 0 of the same word produces the flush pulse, also in
cycle w+1. A word of 0x3 therefore flushes and disables in the same cycle, and
a word of 0x1 flushes and enables. A read of CACHE_CTRL returns DISABLE in bit
1 and 0 elsewhere.

Each unit looks at DISABLE in one cycle of its own:

.. list-table:: Effects of DISABLE
   :header-rows: 1
   :widths: 16 26 58

   * - Unit
     - Cycle that decides
     - While DISABLE is 1
   * - lookup
     - the last cycle of its T1
     - The hit goes to S2 as 0. Later stages pass the count and the ops only
       for a hit, so the result is a miss with ``op_count`` 0 and ``op_data``
       zero, no bank is read and no PLRU tree is touched. The compare itself
       is not masked, so a miss record is written only when no valid way
       matches, and probes see the true result.
   * - slot grant
     - cycle n, for the grant in cycle n (the grant register takes the value
       that DISABLE will have)
     - No probe or install write is granted, and ``fetch_ready`` is low only
       in stalls and reset.
   * - closing line
     - the close cycle
     - A line that rules 1 to 4 of the close decision keep is dropped
       without being counted (rule 5).

DISABLE has no other effect. It writes no valid bit, tag, bank, miss record or
PLRU tree, and probes, flushes, fills and the queue work as usual. For a write
that sets DISABLE in cycle w, this gives the following.

* A lookup whose T1 ends in cycle w+1 or later misses. A lookup whose T1 ends
  in w or earlier keeps its hit and its data. Without stalls the first lookup
  to miss is the one taken at the edge ending w-1.
* The last slot that can be granted is the one in cycle w. A probe or install
  write granted in w or earlier is in the pipeline when the bit is set and
  completes as usual. Such a write sets its valid bit, counts ``installed``
  and patches the miss records in its T2, by cycle w+3 without stalls, and
  its victim is evicted as for any install.
* A line whose close cycle is w+1 or later is dropped. Rules 1 to 4 still come
  first (below).
* Lines queued and not yet granted at w stay queued. The head leaves NEW as
  usual and then waits in WANT_PROBE or HAVE_ROWS. Because no write is granted
  while it waits, the rows that it holds stay current. Lines in the cache are
  therefore changed only by the writes that were granted in w or earlier.

A write that clears DISABLE in cycle c reverses this. A lookup whose T1 ends in
cycle c+1 or later hits again when its block is valid. The first grant can
fall in cycle c+1, and the queued lines are then installed in order, except
that a probe which finds its block already valid drops the line as
``drop_duplicate``. A line whose close cycle is c+1 or later is pushed by the
usual rules. A flush while DISABLE stays 1 (a word of 0x3) empties the cache
and the queue as usual. Lines installed before the set hit again after the
clear unless a flush came between.

Lines dropped by rule 5 are not counted. Rules 2 to 4 come first and count as
usual. While lines queued before the set wait, a closing line of the same block
therefore counts as ``drop_duplicate``, and with two lines waiting every
closing line counts as ``drop_full``. With the queue empty, no drop counter
moves while DISABLE is 1. ``installed`` also counts the writes granted in w or
earlier, whose T2 can fall after the set.

While DISABLE is 1 and a line waits in the queue, the packer's region clock
runs in every cycle, because its enable holds while any queue entry is
occupied (section Clock gating). The idle power is measured with DISABLE at 0,
so ``make check-idle-disabled``, which is part of ``make checks``, prices the
same idle window with the packer gate's tree toggling in every cycle. This
estimate gave 7.3% of full load at TT and 9.3% at SS on the layout of run 021,
within the limit of 15%. A write of 0x3 empties the queue as it disables the
cache and avoids this state.

For example, a write of 0x3 to CACHE_CTRL performed in cycle w flushes the cache
in cycle w+1 and disables it from w+1 on. The write granted in w, if any, is
cancelled by the flush. The lines that the decoders then fill are dropped as
they close, so the cache stays empty until a write of 0 clears DISABLE.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each passes a
two-flop synchronizer on its domain's clock and becomes a synchronous reset. A
domain is in reset from the second rising edge of its clock that samples the pin
low until the second rising edge that samples it high. All other flip-flops have
a synchronous reset or none, because ASAP7 scan flops have no asynchronous
reset.

A core reset clears the valid bits, the PLRU trees, the miss records, the line
queue, the open line, the pipeline's valid bits, the skid buffer, the status
counters, SENSOR_CTRL, DISABLE and the core side of the crossing (acknowledge and
hold-off counter). The region clock gates are open during reset, and all of this
happens at the first clock edge in reset. A ring reset clears ``ring_out`` to
zero, the frame state, the ring-side request and the read-data valid flag. The
synchronizer flops have no reset and follow their input two edges later.
One domain can be reset alone while the other runs.

While the core is in reset, ``fetch_ready`` and ``fill_ready`` are low.
``op_valid`` is the output register's valid bit masked by the synchronized
reset, so it is low in every cycle of a core reset, the first one included. The
lane registers behind ``op_data`` have no reset, so ``op_data`` is defined only
while ``op_valid`` is high.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 20 60

   * - Pin
     - Minimum low
     - What it covers
   * - ``core_rst_n``
     - 8 core_clk cycles
     - the synchronizer and the clearing edge, and an acknowledge held low
       long enough for the ring side to sample it
   * - ``ring_rst_n``
     - 4 ring_clk cycles
     - the synchronizer and the clearing edge, and a request held low long
       enough for the core side to see it and drop its acknowledge, and for
       the ring side to see that, before the ring side leaves reset

Both lengths are counted in cycles of the pin's own clock, so the synchronizer
and the clearing edge are covered at any period. The handshake arguments are
in nanoseconds and are worked out below for both core periods. A pin edge that
falls on a clock edge can lose one cycle of the pulse in the synchronizer, so a
core reset of 8 cycles holds the core domain in reset for at least 7.

After a core reset the acknowledge stays low through the reset and the 15-cycle
hold-off (section Ring crossing), since only a performed access raises it. That
is at least 23 core cycles, from the first edge in reset to the edge that ends
the first cycle that may perform an access. The ring side is sure to sample it low if the low
time, less one core period by which the crossing bound lets its two edges move
apart, is longer than one ring period. The reset alone, 7 cycles less that core
period, is already longer than one ring period at both core periods.

A ring reset clears the request at its first edge in reset and holds it low for
4 ring cycles. The fall reaches the core side within one core period, passes
its synchronizer in two core edges, and the acknowledge falls at the next one.
The ring side's synchronizer shows that fall within one more core period and two
ring cycles.

.. list-table:: Reset lengths at both core periods
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Cycles
     - 1.041667 ns
     - 0.9375 ns
   * - ``core_rst_n`` minimum
     - 8 core
     - 8.33 ns
     - 7.50 ns
   * - acknowledge low after a core reset, at least
     - 23 core
     - 23.96 ns
     - 21.56 ns
   * - core reset alone, less one core period of skew
     - 6 core
     - 6.25 ns
     - 5.63 ns
   * - needed: longer than one ring period
     - 1 ring
     - 5.00 ns
     - 5.00 ns
   * - ``ring_rst_n`` minimum, request held low
     - 4 ring
     - 20.00 ns
     - 20.00 ns
   * - core side drops its acknowledge, after the ring's first reset edge
     - 4 core
     - 4.17 ns
     - 3.75 ns
   * - ring side sees the acknowledge low, after the same edge
     - 5 core, 2 ring
     - 15.21 ns
     - 14.69 ns

All these hold at 0.9375 ns. The tightest is the core reset alone, with 0.63 ns
over one ring period, and the hold-off adds at least 15 core cycles to it. A
faster core clock only shortens the core side's part of a ring reset.

Ring crossing
-------------

Register accesses cross between the clocks by a four-phase request and
acknowledge, each through a two-flop synchronizer. The ring side holds a 41-bit
word (``{is_write, addr[7:0], wdata[31:0]}``) and the core side a 32-bit read
word. Neither word has a reset. The ring side loads its word from the frame only
while its request and the synchronized acknowledge are both low, and raises the
request one ring cycle after the frame's last byte. The core side performs the
access when it sees the request with its acknowledge low, loads the read word in
that cycle for a read, and raises the acknowledge. The ring side then drops the
request, and for a read it takes the read word and sets its valid flag. A write
leaves the flag as it was. The core side drops the acknowledge when it sees
the request low. Each word is therefore stable whenever the other side may read
it.

The request rises at a ring edge t_R, one ring cycle after the edge that takes
the frame's last byte and six ring cycles after the edge that takes its header.
The core side's first synchronizer stage takes the request at the first core
edge after t_R, and the second stage one core edge later. The access is
performed in the core cycle w that starts at that second edge, and a write of
CACHE_CTRL loads DISABLE and the flush pulse at the edge that ends w (section
Cache disable). Outside the hold-off after a core reset, w is therefore the
cycle that starts at the second core edge after t_R.

.. list-table:: Cycle w after the ring edge that raises the request
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Start of w
     - 1.041667 ns
     - 0.9375 ns
   * - without delays, as simulated
     - 2nd core edge after t_R
     - 1.04 to 2.08 ns
     - 0.94 to 1.88 ns
   * - in the chip
     - 2nd to 4th core edge after t_R
     - 1.04 to 4.17 ns
     - 0.94 to 3.75 ns

In the chip the request's path may take up to one core period (section Clocks
and modes), and the first stage may resolve either way when the request arrives
near a core edge, so each can move w one cycle later. The ports do not show w,
and the interface document leaves the cycle of a DISABLE change free within the
transfer. For example, at 0.9375 ns with t_R at 100.00 ns and core edges at
100.30, 101.24 and 102.18 ns, the first stage takes the request at 100.30 ns, w
starts at 101.24 ns, and DISABLE has its new value from 102.18 ns on.

Reset clears only the requests, acknowledges and state, not the words. A request
caught by a ring reset is therefore performed once or not at all, with the word
as issued.

A core reset clears the acknowledge while the ring side may still be acting on
it. A request that the core side had not yet performed is still high after the
reset and is performed once the hold-off below has passed. A request that it had
performed ends in one of two ways. If the ring side had already seen the
acknowledge, the request is finished and is not repeated. A read has then
returned the value from before the reset, and a write of SENSOR_CTRL or of
DISABLE ends at the reset value 0, because the reset cleared the register after
the write. If the ring side had not seen the acknowledge, the request is still
high after the reset and is performed again, and a write then ends with the
word written.

An acknowledge cut short by a core reset can still pass the ring side's
synchronizer. The last ring edge that samples it high comes at most one core
period after the first edge of the core reset, and the ring side takes the read
word and drops its request two ring cycles after that. The core side therefore
ignores requests for 15 core cycles after a core reset ends, and w falls no
earlier than the 16th cycle after the last cycle in reset. A repeated read then
cannot load the read word while the ring side may still be taking it, and a
request that the ring side has finished has fallen before the core side looks
at it again. The outcomes at the ports are listed in the interface document.

.. list-table:: Hold-off after a core reset
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, from the first edge of the core reset
     - Cycles
     - 1.041667 ns
     - 0.9375 ns
   * - ring side takes a cut-short acknowledge, at the latest
     - 1 core, 2 ring
     - 11.04 ns
     - 10.94 ns
   * - finished request seen low at the core side, at the latest
     - 4 core, 2 ring
     - 14.17 ns
     - 13.75 ns
   * - hold-off alone
     - 15 core
     - 15.63 ns
     - 14.06 ns
   * - first cycle that may perform a request, at the earliest
     - 22 core
     - 22.92 ns
     - 20.63 ns

The hold-off alone is 3.1 ring cycles at 1.041667 ns and 2.8 at 0.9375 ns, and
with the reset in front of it the first access comes 8.8 ns (at 1.041667 ns) and
6.9 ns (at 0.9375 ns) after the latest point that it must wait for.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - func
     - shift
   * - core
     - ``core_clk``
     - 937.5 ps (1.0667 GHz)
     - 10 ns
   * - ring
     - ``ring_clk``
     - 5 ns (200 MHz)
     - 10 ns

The core clock is 4/3 of the 800 MHz LPDDR5 clock, so the die's clocks stay
ratio-locked. The ring clock is asynchronous to it. The modes are functional
(``func``) and scan shift (``shift``), with ``scan_en`` at 0 and 1. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Setup and hold are
signed off in both modes at SS (0.63 V, 100 C) and at FF, with 5% early and late
derates on cells and nets and 10% on the SRAMs, whose views are typical only.
Paths between the two clocks and from the reset pins are bounded by a maximum
delay of one core period (937.5 ps) without clock latency and have no hold
check. The bound keeps a held word settled before the second synchronizer stage
on either side can pass its handshake on. The clocks are not declared as
exclusive groups.

Clock gating
============

All gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en``.

* Three region gates near the root feed the packer, the lookup with the banks,
  and the crossbar with the output. Each enable is computed from registers in
  the same cycle (the valid bits of the stages behind the gate, busy bits, the
  synchronized core reset, the flush pulse and a pending ring access). The edge
  that ends the cycle then reaches all registers that must change. Reset,
  flush and ring requests therefore take effect in idle.
* The port input registers (the S0 payload and the F1 group) hang off the
  ungated trunk behind their own gates, enabled by the transfer of the same
  cycle (a lookup taken or a grant for S0) or by the offer of a group
  (``fill_valid`` for F1). The F1 registers may therefore load a group that
  a core reset refuses, and only ``f1_valid``, which takes the transfer,
  decides whether F2 takes it. The valid flops are on the ungated trunk. The
  first transfer after idle or reset therefore finds its register clocked.
* Each wide register bank has a gate enabled by its load condition.
* Each SRAM has a gate inside its wrapper.

The ungated branch of ``core_clk`` feeds the sensor and ``sensor_if`` with the
sensor's CTRL and READING registers, the core side of the ring crossing, the
activity logic that computes the region enables, and the port input gates. Idle
means no lookups or fills while the ring runs. In idle only the trunk to the
gates and the ungated branch toggle on the core clock. Standard-cell idle power
is estimated at about 3% of full load at the typical corner and about 12% with
slow-corner leakage (estimates), against the limit of 15%. Full load is the
sustained hit workload.

A region clock gives an edge at the end of each cycle in which its enable is
high, and none otherwise. A ring access is pending while the core side's
synchronized request or its acknowledge is high.

.. list-table:: Region clocks
   :header-rows: 1
   :widths: 18 26 56

   * - Region
     - Modules
     - Enable
   * - packer
     - ``fill_packer``
     - core reset, flush pulse, ring access pending, F1 or F2 valid, a
       queue entry occupied, or a probe or install write in flight
   * - lookup and banks
     - ``tag_lookup``, ``bank_array``
     - core reset, flush pulse, ring access pending, a slot in S0 to S2, a
       lookup in S3 to S5, or an install write in S3
   * - crossbar and output
     - ``field_crossbar``, ``output_skid``
     - core reset, a lookup in S3 to S6, an install write in S3, a result
       in E0, or the stall

In idle with no register access to this node, no region clock runs, except the
packer's while DISABLE is 1 and a line waits in the queue (section Cache
disable). During each access the packer and lookup clocks run for the cycles in
which it is pending. Among register accesses only the flush changes registers
behind these gates, and the flush pulse has its own term, so the ring term
changes nothing at the ports and costs only power.

Clock tree
----------

The tree is built from the gating structure. Each leaf gate stands at the
centroid of its sinks, so an SRAM's gate sits beside the macro's clock pin.
The three region gates stand side by side at the centroid of all clock sinks,
at the end of a trunk that every region shares, so that a path between regions
is credited for the trunk in reconvergence pessimism. The tree uses LVT
buffers. Two groups of sinks are built early on purpose, by giving their clock
pins a latency that the tree builder turns into skew:

* the 24 macro clock pins, 70 ps ahead of the registers at SS (about 40 ps at
  FF), which gives the macro inputs their 50 ps of hold and the macro reads the
  same time;
* the 661 registers behind the F1 gates, which capture the fill bus, asked
  90 ps ahead at SS. As built they arrive at 350.7 ps at SS and 202.0 ps at
  FF (nominal means), 85.4 ps and 47.7 ps before the nominal mean of the
  ``core_clk`` registers, 436.1 ps and 249.7 ps (``make clock-report``, run
  021), so that the fill bus meets hold against its ``-min 0`` budget without
  delay cells.

The gates of the F1 registers and of the output lanes are copied before the
tree is built, so that each copy drives at most 48 registers from their
centroid (section Speed grade 2.0). The F1 gate has 14 copies and each lane's
output and skid gates 4 each, 155 gates in all.

Hold is repaired once, on the extracted routes, to a margin of 9 ps, and ends
that meet the margin get no further padding. Before the repair the
constraints are read again, so that the port budgets count from the reference
register and mean arrival that the extracted routes give, as in sign-off. Up
to release 1.1 a first repair on the global routes placed most of the delay
cells. There the clock tree read up to 30 ps later at FF than once extracted,
and the fill bus got about 70 ps of delay cells a bit where 25 ps served. The
margin comes from comparing the flow's hold at FF with sign-off's on the same
layout (``make hold-compare``). On the folded RTL's first layout, with release
1.2's margin of 12 ps, sign-off read at most 4.1 ps worse, at the F1 to F2
copies, and within 3.2 ps at 99% of the ends under 30 ps (run 015), and the
margin keeps twice that. On release 1.3's layout the comparison gave 4.2 ps
and 2.8 ps (run 016), and on release 2.0's 4.4 ps and 2.4 ps (run 021), so
the margin stays. Release 2.1 measured 5.2 ps, and release 2.3 8.3 ps at
the F1 to F2 copies (run 031), which the margin no longer covers twice
(section Tree and hold from release 2.3). Release 1.2 had measured 7.9 ps on its own layout and used
12 ps.

Hold at FF
~~~~~~~~~~

A hold check at FF compares the data's early arrival with the capturing
clock's late arrival plus 8 ps of uncertainty and the flop's hold time (about
7 ps, 50 ps at a macro input). Both clock paths carry the 5% derate, early on
the launch and late on the capture, on the part that they do not share. A
register to register copy brings about 41 ps of clock-to-output and some wire.
An input brings only the port buffer and its wire, about 16 ps, and its clock
path shares nothing with the capture's, since the budget counts from the
reference register's arrival. The table gives each class of hold cell, the
arithmetic at FF that sets it, and what the tree does about it. Arrivals are
at FF, from the read-back of the hand-off views, and the slacks are
sign-off's (run 016, release 1.3). Release 2.0's figures are given where they
differ (run 021).

.. list-table:: Hold requirement by class at FF
   :header-rows: 1
   :widths: 16 50 34

   * - Class
     - Requirement
     - In the tree
   * - Input ports
     - The reference register arrives early at 0.95 x 236 = 224 ps and a port
       register on the mean late at 1.05 x 236 = 248 ps. With 8 ps of
       uncertainty and 7 ps of hold time the register needs the data 39 ps
       after the reference edge, and the port brings 16 ps. Every bit of the
       fill bus was 23 ps short before the repair margin, which took 2,152
       cells on ``fill_ops`` in release 1.1.
     - The F1 registers arrive about 48 ps ahead of the mean, and the fill
       bus meets hold by 10.8 ps or more without a cell (run 021). The 67
       cells left are on ``fetch_addr`` into S0, whose registers are not
       moved, because S0 drives the tag macros' address pins, and on
       ``scan_in`` and ``fill_valid``.
   * - Between branches
     - Two branches part at the trunk, at a region gate or below one. Each
       side's unshared path U costs 0.05 U, so 0.1 U in all, besides the skew
       between the branch means. For U = 140 ps that is 14 ps, and with 8 ps
       of uncertainty and 7 ps of hold time a copy with 41 ps of
       clock-to-output is short only where the capture branch is more than
       12 ps later than the launch, less the margin.
     - F1 launches 52 ps ahead of F2 at FF, on purpose, so the copies from
       F1 to F2 carry the offset against the 41 ps of clock-to-output that a
       port lacks (744 of the 797 sinks between branches in run 016). The other pairs cross from a region
       to another (tag records to the line queue's held rows, the held rows
       to S0, the queue entries to the bank write registers), and the region
       gates, which stay, set where their paths part.
   * - Macro inputs
     - The macro needs 50 ps of hold. With its clock 40 ps early and 41 ps of
       clock-to-output the input is met by about 25 ps.
     - The macro clock offset stays at 70 ps at SS.
   * - Scan inputs
     - A chain hop is a copy without logic between neighbouring registers,
       which may belong to different branches, as above.
     - Chains are stitched by location, so most hops stay within a branch.
       The F1 registers form one run on chain 0 and leave it once.
   * - Output ports
     - The output budget's ``-min 0`` counts from the reference register's
       late arrival, and the launching register's early arrival plus its
       clock-to-output comes after it.
     - None are needed.

The insertion delay sets the derate that a port pays in full and that a pair of
branches pays on its unshared part. Building the F1 and macro offsets as skew
delays some of the other branches. In run 016 the branch means lie between 325
ps (F1) and 439 ps at SS, with 727 clock buffers (1,118 in release 1.1). In
run 021 the F1 mean is 350.7 ps and the tree has 848 clock buffers, 121 more
for the trees behind the 61 gate copies. On
run 015's placement a larger F1 offset did not bring the F1 registers earlier. The tree builder
built the rest of the tree later instead, up to 493 ps at SS for an offset of
120 ps, and the cells between branches rose with it.
Delay cells give the most delay for their area in the larger sizes (at FF,
15 ps for HB1xp67 at 0.058 um2, 41 ps for HB4xp67 at 0.102 um2), and the
repair mixes them by the delay that each end lacks.

Setup pays for the early F1 registers at the fill ports. The tree builder also
moves a gate up the trunk by the tree behind it, so the F1 gate's enable, which
``fill_valid`` computes, was the block's worst setup path at SS, with 50.8 ps
in sign-off at 1,041.7 ps (run 016, 94.2 ps in release 1.1). At 937.5 ps the
F1 gate is split into 14 copies and keeps 37.4 ps (run 021, section Speed
grade 2.0), still the worst path. On run 015's layout the hold
repair had put a delay cell of 39 ps on the part of ``fill_valid`` that the
gate shares with the F1 valid register, which left 17.7 ps. The data bits keep
more. A fill input had 541.7 ps inside the block at 1,041.7 ps and has
437.5 ps at 937.5 ps, and the worst bit kept 241.3 ps (``fill_addr[20]``, run
016) after its port buffer, wire, setup time and the F1 registers' offset.
From F1, the group compare gains the same time. The F1 registers lie up to
about 90 ps from the mean at SS (run 021), beyond the 46.9 ps that sign-off
holds port registers to at this period, and are listed as offset registers
in the sign-off configuration with this reason.

Tree and hold from release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 changed only the placement, with the spare clusters, the line
queue region and wider port strips, and its tree grew from 848 to 1,197
buffers, 25 ps later at SS on the mean of the sinks, with 1,459 hold cells
against 1,102. We traced it on the routed layouts of runs 021 and 025 with
``make clock-report``, which lists each leaf of the tree, and by building the
tree again on copies of both placements.

* The leaves shrank. The tree builder aims at 37.5 ps of clock slew at the
  registers where the rows have room, and eases the aim where they are
  crowded. In release 2.0 the line queue's control registers stood in pair
  A's bank channel, with the rows there 65% full, and the builder eased its
  aim for the whole tree. 155 of its 607 leaves drove above 37.5 ps, up to
  47 ps, with a median of 20 sinks a leaf. Release 2.1 moved those registers
  into the region beside a cluster, and every leaf met the aim, with a
  median of 14 sinks and 778 leaves. Moving the same 37 registers back into
  the channel on release 2.1's placement gave 1,075 buffers, and moving them
  out on release 2.0's gave the aim back. Row use around the leaves is
  otherwise within two points between the releases.
* The insertion follows the F1 branch. The F1 registers are asked 90 ps
  ahead, and the builder makes that lead by delaying the rest of the tree,
  so the mean of the sinks lies 86 to 89 ps after the F1 branch's mean in
  every layout we built (437.3 ps after 350.7 ps in run 021, 462.3 ps after
  373.9 ps in run 025). Building the lead costs buffers as well: on one
  placement of release 2.3 the same tree without the F1 request had 781
  buffers, and 1,060 with it.
* The hold cells follow a few picoseconds of skew. Of the 358 more cells,
  280 sit between the tag records' rows and the line queue's held rows,
  whose capture branch went from 10 to 13 levels and came 5.4 ps after the
  launch branch at FF, where it was 1.0 ps ahead. The fill bus took 121
  cells because the F1 copies came later against the reference register.
  The F1 to F2 copies and the fill bus pull against each other, since the
  F1 lead that the ports need is the skew that the copies must cover. The
  builder places an asked latency to within 11 to 18 ps (its own report),
  while the count of either class moves by hundreds of cells over 5 ps.

From release 2.3 the tree's own settings carry the leaves that release 2.0
had by chance. The leaves drive at most 32 sinks at up to 45 ps of slew at
the registers, release 2.0's largest leaf and the largest slew at a register
that the tree builder reported for it. The levels above the leaves use no
buffer under x8, because a BUFx4 on the way from the root to the west edge
took 61 ps in one stage, and every picosecond of the F1 branch is paid again
by the whole tree. The leaves keep the sizes from x4, which the tree builder
picks by load. A first release run with x8 and larger throughout met the
insertion but took 0.65 mW more at TT in the standard cells and raised the
idle ratio from 5.5 to 6.1% (run 030). The F1 and macro offsets, the hold margin and the
uncertainty stay. The spares stay at 580 in 29 clusters, and the late control
groups take the first of them (section Spare cells).

Release 2.3 is judged against release 2.0 (run 021) with the spares in
place. The clock buffers should come to at most 848, the mean insertion of
the ``core_clk`` sinks at SS to at most 437.3 ps, the hold cells to at most
1,102 with at most 121 on the fill bus, and the hold margin to at least twice
the largest difference between the flow's hold and sign-off's that ``make
hold-compare`` measures on the same layout, with the worst hold at FF at 0
or above. Setup must be met in every mode and corner, and the block's power
at TT and its idle ratio must not rise above release 2.2's.

Run 031 has 848 clock buffers, a mean insertion of 414.0 ps, no delay cell on
the fill bus, 32.3 ps of setup at SS on the F1 enable and 69.48 mW at TT. The
hold cells come to 1,339. About 600 of them carry the F1 lead on the F1 to F2
copies, as in release 2.0, and the rest follow a few ps of skew between large
gated branches. Sign-off reads those copies up to 8.3 ps worse than the flow,
more than half the 9 ps margin, because the two timers read one long wire of
the F2 branch's upper level 4.6 ps apart, and the worst hold at FF is
+3.1 ps. The idle power stays at release 2.2's 1.194 mW at TT, and the ratio
rises to 5.7% because the workload takes 0.63 mW less. The trials that led
here are in run 030's record.

Scan
====

Every flip-flop is a scan flop, in 16 chains from ``scan_in[i]`` to
``scan_out[i]`` with ``scan_en`` as the shift enable. Chain 15 holds the ring
domain alone and chains 0 to 14 hold the core domain. No chain mixes clocks, and
no chain ends on the first stage of a synchronizer. The clock gates pass the
clock while ``scan_en`` is high.

Synthesis uses plain flops, and the layout flow swaps each for its scan twin
after the floorplan. After a first global placement it sorts the core flops by
x and cuts them into 15 vertical strips of equal count, one a chain. Each chain
runs down the west half of its strip and up the east half, so that it starts
and ends near the scan pins on the north edge. Where a chain would end on a
synchronizer's first stage, that flop trades places with the one before it.
Until stitching the RTL ties ``scan_out`` low.

.. list-table:: Scan chains (first layout)
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Flops
   * - 0 to 13
     - ``core_clk``
     - 815 each
   * - 14
     - ``core_clk``
     - 811
   * - 15
     - ``ring_clk``
     - 93

The 12,314 flops of the first synthesis give 12,221 core flops, and 15 chains
of 815 hold them with chain 14 four short. A shift therefore takes 815 cycles.

Sensor
======

The sensor ``thermal_droop_sensor`` (instance ``u_sensor``) has pins ``CLK``,
``CTRL[8:0]``, ``READING[12:0]``, ``VDD_SENSOR`` and ``VSS``. It watches the
op-slot banks, which are the hottest array. Its clock is the ungated branch of
``core_clk``. ``CTRL`` is driven by the SENSOR_CTRL register and ``READING`` is
captured every core cycle by a 13-bit register. Both registers sit beside the
sensor on the same ungated branch, and the hold check at ``CTRL`` sees no skew
from clock gates.

The project writes the sensor's views from the analog team's figures.

.. list-table:: Sensor view
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - outline
     - 12 um wide, 16 um tall, 192 um2
   * - signal pins
     - on M6 or M7, with obstructions on M1 to M5 over the whole outline
   * - supply pins
     - ``VDD_SENSOR`` and ``VSS`` as vertical stripes on M7
   * - ``CTRL`` to rising ``CLK``
     - setup 150 ps, hold 30 ps
   * - ``READING`` after rising ``CLK``
     - valid at 250 ps, earliest change at 0 ps, at every corner

Only the valid time is given for ``READING``, so the output may change right at
the clock edge. Every corner's view gives the 250 ps arc, which setup takes, and
the constraints derate the arc's early delay to 0, so that hold at the capture
register is checked against a change at the edge. The simulation model answers
each rising ``CLK`` with ``READING = {CTRL, 4'b1010}``.

Floorplan
=========

The figures in this section are those of the first layout. They are set by the
layout flow's settings, and the flow derives or checks them as it builds the
floorplan.

Outline
-------

The outline follows from the area of the first synthesis at 53% utilization.
The standard cells take 7,324 um2 and the macros 18,754 um2 (22 x 702.24 um2,
2 x 1,556.1 um2 and 192 um2 of sensor), 26,078 um2 in all. At 53% the core
needs 49,203 um2, which at 1.6:1, taller than wide, is 175.36 x 280.58 um.
Rounded up to whole sites (0.054 um) and rows (0.27 um), the core is 175.39 x
280.80 um. The core margin is 0.54 um (two rows), so the die is 176.47 x 281.88
um. The margin stays under 1 um because the bands below need nearly the whole
width. Until RTL freeze the flow recomputes the outline from each synthesis, and
at freeze the core size is written into the layout settings.

Bands
-----

Data flow west to east through four bands.

.. list-table:: Bands, west to east
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Width
     - Contents
   * - west
     - 38 um
     - fetch and fill input registers beside their pins, the fill packer, and
       the two tag banks stacked at mid-height with their pins facing east
   * - lookup
     - 12 um
     - tag compare, valid and PLRU flops, pipeline control
   * - bank field
     - 91.88 um
     - two pairs of macro stacks (A west, B east), each pair with a 12 um
       channel between the pin edges, and 1 um between the pairs
   * - east
     - 33.51 um
     - crossbar, T6 registers, output register and skid entry, lane i beside
       its pins

The bank field is four macro widths (66.88 um), two channels and the gap. The
east band gets the rest of the core width, and the floorplan stage stops if that
is less than 18 um, which the crossbar needs.

Macro stacks
------------

A stack has six positions at a pitch of 42.48 um (254.88 um), counted from 0 at
the bottom, so stacked macros stand 0.48 um apart. The lowest SRAM pins lie 48
nm above the macro's bottom edge, and abutted stacks left router violations at
those pins next to the macro below. The stacks are centred in the core height on
the row grid, with their base 13.54 um above the die's bottom edge.

The two depth halves of one column face each other across the channel, ``h = 0``
in the west stack and ``h = 1`` in the east stack, and the depth select and T5
registers sit between them in the channel. The macro pins are on the left edge
on M4. Macros are never rotated, because those pins want horizontal access. The
west stack of a pair is mirrored about the vertical axis and the east stack is
unmirrored, so both face the channel. The tag banks stand at the core's west
edge, one above the other at mid-height and 0.48 um apart, mirrored the same way
to face east.

.. list-table:: Stack positions
   :header-rows: 1
   :widths: 16 42 42

   * - Position
     - Pair A
     - Pair B
   * - 5
     - slot 3
     - slot 7
   * - 4
     - slot 2
     - slot 6
   * - 3
     - pool word 1
     - sensor, centred on channel B
   * - 2
     - slot 1
     - slot 5
   * - 1
     - slot 0
     - slot 4
   * - 0
     - pool word 0
     - pool word 2

The slot macros are at positions 1, 2, 4 and 5 in both pairs. Their centroid is
therefore at the centre of position 3, 148.44 um above the stacks' base (three
pitches and half a macro height), and midway between the two channels. A pair is
45.44 um wide (two macros and the channel), so the channel centres are 46.44 um
apart with the 1 um gap. The sensor is centred on channel B at the height of the
centroid, and its distance to the centroid is half that spacing, 23.22 um. The
limit is 30 um, measured between the sensor's centre and the mean of the 16 slot
macros' centres, and the macro stage prints the distance it finds.

Keep-outs and routing
---------------------

The sensor has a 4 um halo that holds no cells, with routing obstructions on M1
to M5 over it. The cell rows are cut back at the halo, and so is one row above
and below it, so that no rail ends right at the blockage. Sensor and halo take
20 x 24 um of the free position 3 of pair B, and wires along channel B pass it
on M6 and M7 or beside it. The macros keep a 2 um halo to the cell rows, and tap
cells stand every 25 um.

Signals route on M2 to M7 and the clock tree on M4 to M7. M1 holds the cell
pins and rails, and M8 and M9 carry power only. The macros block M1 to M4, and
M5 and M7 run vertically, so buses cross a stack eastward on M6 alone. The east
stack of pair B carries the most. Pair A's 384 bits of read data (four slots and
two pool words) and pair B's own 320 bits cross it, about 730 wires with
control. Its 254.88 um at the 64 nm M6 pitch give about 3,980 tracks before the
power straps.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Count
   * - west
     - ``fetch_*``, ``fill_*``
     - 713
   * - east
     - ``op_*``
     - 1,223
   * - south
     - ``ring_*``
     - 18
   * - north
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35

East pins are ordered by lane so that each lane's output register sits at its
pins. Lane 0 is at the bottom of the east edge and lane 7 at the top. Each
lane's 152 bits lie together in bit order, with bit 0 lowest, in one eighth of
the edge (35.2 um) less 1 um at each end. A lane thus gets one pin per 0.22 um,
about every fourth or fifth M4 track. ``op_valid``, ``op_hit``, ``op_count`` and
``op_ready`` are also on the east edge, at no fixed place. On the west edge the
fetch pins are within 30 um of mid-height, beside the tag banks, and the fill
pins take the rest of the edge.

Pins on the west and east edges are on M4, and those on the north and south
edges on M5. They stand at least two tracks apart and 2 um clear of the corners.
The pin order is delivered as a hand-off view.

Power grid
==========

The grid has rails along the cell rows, straps on M5 to M7 and a mesh on M8 and
M9. Above the rails each layer carries one ``VDD`` and one ``VSS`` stripe every
10.8 um.

.. list-table:: Power grid (first layout)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - every row
     - rails along the cell rows
   * - M5
     - 0.12 um
     - 10.8 um
     - vertical straps, joined to the SRAMs' supply pins on M4
   * - M6
     - 0.288 um
     - 10.8 um
     - horizontal straps
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical straps
   * - M8
     - 1.6 um
     - 10.8 um
     - horizontal mesh, joined to the sensor's ``VSS`` pins on M7
   * - M9
     - 1.6 um
     - 10.8 um
     - vertical mesh, fed by the bumps

The M5 straps start 2.5 um into the core, which keeps each at least 0.5 um from
the edges of the macro stacks.

The logic bumps form a checkerboard of ``VDD`` and ``VSS`` at a 25 um pitch,
starting with a ``VDD`` bump 12.5 um from the die's lower left corner. The bumps
of each rail are thus 50 um apart along rows and columns. The pads are 16 um
wide, and each feeds every M9 strap of its rail under it at three points 6 um
apart. The ``VDD`` bump that would fall within 16 um of the sensor is left out,
and the sensor's own bump takes its place. The first layout has 38 ``VDD``
bumps, 38 ``VSS`` bumps and one ``VDD_SENSOR`` bump. The power-grid stage
writes the feed points out for the drop analysis.

The sensor's quiet supply ``VDD_SENSOR`` is a separate net at core voltage, with
``VSS`` shared. The M8 and M9 meshes are offset so that the sensor's centre
falls between a ``VDD`` and a ``VSS`` strap on each layer, which leaves room for
a ``VDD_SENSOR`` strap. An M9 strap of 1.6 x 16 um lies under the sensor's bump
and carries the block's ``VDD_SENSOR`` pin. An M8 strap of the same width runs
across the sensor and connects by vias to the sensor's M7 supply pins, apart
from the logic grid. LVS must show ``VDD_SENSOR`` as a separate net.

The static drop limit is 2% on each of ``VDD``, ``VSS`` and ``VDD_SENSOR``. The
analysis takes 2 mW for each SRAM at full load, 0.5 mW for the sensor, and the
standard cells at the activity of the hit workload. The kit's SRAM views also
carry a placeholder clock energy (1.345 pJ per edge, 2.7 mW for a macro clocked
every cycle), which would be counted on top of the 2 mW. Sign-off therefore
reads a copy of each SRAM view made at build time without its power groups.


Short outline
=============

``uop_cache_short`` lays the block out a second time for a shorter slot. It is
module ``uop_cache`` from the same RTL and netlist, with the base's bench,
modes, clocks, constraints, port budgets, pin order, sides and layers, macros,
spare plan and limits. Only the outline and what follows from it change. The
layout scripts build both levels: ``make LEVEL=uop_cache_short`` builds the
derivative under ``build/uop_cache_short/``, and ``flow/uop_cache_short.tcl``
sets what differs on top of the base's settings. The base must not move, so a
script change that serves the derivative must leave the base's DEF as it was.

Outline of the derivative
-------------------------

The die is 1.25:1, taller than wide, and no larger than the base's 176.472 x
281.880 um (49,743.9 um2). At that area 1.25:1 is 199.49 x 249.36 um, and
rounding each side up to the grid would give 49,755 um2, so the sides are
rounded down instead. The core is 3,675 sites by 918 rows (198.45 x 247.86 um),
and with the base's 0.54 um margin the die is 199.53 x 248.94 um, 49,671.0 um2
at 1.2476:1. The floorplan stage reads the base's area from the base's settings
and stops on a die larger than that or a ratio more than 0.5% from 1.25.

.. list-table:: Bands of the derivative, west to east
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Width
     - Contents
   * - west
     - 38 um
     - as in the base, with the tag banks at mid-height
   * - lookup
     - 12 um
     - as in the base
   * - bank field
     - 111.0 um
     - pairs A and B of five positions (91.88 um), a 2.4 um gap, and an east
       stack of four pool macros (16.72 um)
   * - east
     - 37.45 um
     - crossbar, T6 and output registers, and the east stack's read data

The base's six positions (254.88 um) do not fit a core 247.86 um tall. Pair A
holds, from position 0 at the bottom, slots 0 and 1, pool word 0, slots 2 and
3. Pair B holds slots 4 and 5, an empty position 2, and slots 6 and 7. The
slot banks stand at positions 0, 1, 3 and 4 of both pairs, so their centroid is
at the middle of position 2 between the channels, (96.48, 124.34) um, and the
sensor is centred on channel B at position 2, (119.70, 124.35) um, 23.22 um from
it. The east stack holds both depth halves of pool words 1 and 2, from the
bottom pool 1 half 0, pool 1 half 1, pool 2 half 0 and pool 2 half 1 (169.92
um), centred in the core height. All four are mirrored, so their pins face the
east band, where their read data meet the crossbar without crossing the field.
Their address and write data, about 2 x 72 bits, cross the field instead. The
M5 to M9 straps, the bumps and the ``VDD_SENSOR`` strap and bump follow the
macros by query. The sensor's bump displaces one ``VDD`` and one ``VSS`` bump,
which leaves 39 of each.

Read buses from both pairs cross pair B and the east stack eastward on M6. The
tracks over a stack follow its height, so five positions (212.4 um) give 3,311
M6 tracks against the base's 3,975. At global route on the first trial layout
(run 033, ``make band-report``), 798 nets crossed pair B's west stack on M6
(24.1% of its tracks, 23.8% in the base) and 691 the east stack (26.1%). The
busiest column is pair A's west stack at 33.6% (26.8% in the base).

The west band keeps its width but loses 33 um of height, and the packer with
both of the base's binding paths lives there. Beside the tag banks, outside
their halos, it has 5,837 um2 (7,089 um2 in the base). The first trial placed
2,492 um2 of cells there, 42.7% (38.4% in the base), and at SS every class kept
its slack: the packer loop 69.5 ps (67.9 ps in the base's release run 031), F2
to the line queue 62.7 ps (56.2 ps) and T7 157.0 ps (123.1 ps).

Pins of the derivative
----------------------

The derivative's pin file, ``flow/uop_cache_short.pins``, is written by
``flow/derive_pins.tcl`` from the base's file and the derivative's floorplan, and
CI checks that it is what the generator writes. Pins keep the base's order,
edge and layer. Along each edge, pins one pitch apart on the same bus move as a
group, and each group's centre is scaled with the edge's length, so op lane i
stays in the i-th eighth of the east edge and the fill and fetch buses keep
their shares of the west edge. The east edge holds 1,223 pins on 248.94 um.

Spare cells of the derivative
-----------------------------

Pair A's channel runs unbroken over five positions, and pair B's runs from the
south edge up to the sensor. On the first trial 145 of the 154 ring and sensor
registers and the line queue's control registers lay in pair B's channel, 28.1
and 10.5 um from the nearest place that a cluster may take, and in later trials
the lookup control and the packer's close registers went into pair A's channel
in the same way. In the derivative every late group therefore keeps all its
registers in a region of its own, placed at the free point nearest their
centroid where it overlaps no keep-out and no other region, with its late
cluster inside.

.. list-table:: Regions of the late groups
   :header-rows: 1
   :widths: 30 18 52

   * - Group
     - Region
     - Place
   * - line queue
     - 6 x 24 um
     - west of the sensor in pair B's empty position
   * - packer close
     - 6 x 12 um
     - the west band, beside pair A
   * - lookup control
     - 8 x 24 um
     - the lookup band, beside the tag banks
   * - ring and sensor
     - 10 x 24 um
     - east of the sensor in pair B's empty position

With the lookup control in its band, the lookup group's farthest register lay
30.5 um from a spare, so the control groups take 16 of the 29 clusters instead
of 15. The place stage stops where a late cluster ends more than 10 um from its
group's middle register.

Clock tree of the derivative
----------------------------

With the base's tree settings, the tree builder met its 45 ps aim in this
outline with small leaves on two of five trial placements (a median of 13 sinks
on the first trial, against 20 in the base), and built 1,089 and 1,102 buffers
there at the tree stage. Which placements gave small leaves followed no setting
that we could find. A 50 um limit on a leaf's span alone gave 866 to 1,208
buffers at the tree stage over the five placements, a 50 ps aim alone 784 to 920
on three, and both together 781 to 1,055 on four. On the release placement both
together gave the fewest buffers and the least insertion after routing (795
buffers and 432.7 ps of mean insertion at SS, against 941 and 444.2 ps for the
aim alone and 816 and 437.2 ps for the base's settings), so the derivative's
leaves aim at 50 ps and may span 50 um. The F1 registers then come 95 ps early
instead of 90, which took the release placement's hold cells from 1,485 to
1,378. The 50 ps aim slows the register clock edges by up to 5 ps, which the
flow and sign-off time.

Speed grade 2.0
===============

Release 2.0 runs ``core_clk`` at 937.5 ps (1.0667 GHz), 4/3 of the 800 MHz
LPDDR5 clock, so that the die's clocks stay ratio-locked. It is a drop-in for
release 1.3. The function, register map, ports, pins, pin order, abstract,
outline, macro and sensor places, ring clock, scan clock, corners,
uncertainty, derates and the absolute port delays are unchanged. A hit still
takes seven cycles, and a line a cycle is now 8.53 G ops/s. Part of the grade
may run at the 0.96 GHz grade's 1,041.7 ps, so the testbench passes at both
periods, and the reset and crossing figures are given at both.

Time per path class
-------------------

The table gives the time that each class of path has at 937.5 ps, at SS with
the derates applied, and its worst slack in three layouts. Register to
register paths have the period less 30 ps of setup uncertainty, 907.5 ps,
less the capturing register's setup time and the skew between the two
clocks. A port path has the period less its delay outside and the
uncertainty, counted from the mean clock arrival at the registers, less the
setup time at its first register or clock gate enable and the time by which
that register or gate is clocked ahead of the mean. The crossings and the
reset pins are bounded by one core period without clock latency. The
sensor's ``CTRL`` pins need 150 ps of setup, and its ``READING`` is valid 250
ps after its clock.

Release 1.3 is run 016 at 1,041.7 ps. The projection subtracts the 104.2 ps
that the shorter period takes from every ``core_clk`` class, and not from
the ring's own paths. Run 018 is release 1.3's RTL and flow laid out again
with the new period in the constraints, so that synthesis and repair worked
to it. The last column is the release layout (run 021). Slacks are sign-off's
(``make path-report``), and the packer classes of run 016 come from the same
report run on that run's build.

.. list-table:: Path classes at 937.5 ps, SS setup (slacks in ps)
   :header-rows: 1
   :widths: 32 16 13 13 13 13

   * - Class
     - Time at 937.5 ps
     - 1.3, run 016
     - Projected
     - Run 018
     - 2.0, run 021
   * - T0 S0 to S1, tag banks
     - 907.5 less setup
     - 200.8
     - 96.6
     - 143.9
     - 154.6
   * - T1 S1, tag read to S2
     - 907.5 less setup
     - 179.3
     - 75.1
     - 179.7
     - 129.7
   * - T2 S2 to S3
     - 907.5 less setup
     - 333.0
     - 228.8
     - 193.1
     - 244.6
   * - T3 S3 to S4, data banks
     - 907.5 less setup
     - 322.4
     - 218.2
     - 260.1
     - 240.5
   * - T4 S4, bank read to S5
     - 907.5 less setup
     - 224.0
     - 119.8
     - 167.7
     - 165.5
   * - T5 S5 to S6 (crossbar)
     - 907.5 less setup
     - 204.6
     - 100.4
     - 142.5
     - 130.9
   * - T6 S6 to output register
     - 907.5 less setup
     - 556.8
     - 452.6
     - 482.1
     - 449.5
   * - SRAM read to S5
     - 907.5 less setup
     - 541.6
     - 437.4
     - 424.8
     - 381.5
   * - T7 output register to op_data
     - 387.5
     - 217.9
     - 113.7
     - 152.5
     - 147.6
   * - fetch inputs
     - 487.5
     - 200.9
     - 96.7
     - 148.6
     - 88.7
   * - fill inputs
     - 437.5
     - 50.8
     - -53.4
     - -23.1
     - 37.4
   * - op_ready input
     - 387.5
     - 117.4
     - 13.2
     - 52.1
     - 43.3
   * - ring_in inputs
     - 2,970
     - 2325.8
     - -
     - 2243.2
     - 2333.5
   * - F1 to F2, group compare
     - 907.5 less setup
     - 177.4
     - 73.2
     - 157.4
     - 128.1
   * - F2 packer loop
     - 907.5 less setup
     - 78.9
     - -25.3
     - 78.8
     - 56.2
   * - F2 to line queue
     - 907.5 less setup
     - 69.2
     - -35.0
     - 75.6
     - 50.0
   * - line queue
     - 907.5 less setup
     - 94.8
     - -9.4
     - 104.9
     - 89.9
   * - PLRU update
     - 907.5 less setup
     - 228.6
     - 124.4
     - 182.6
     - 175.6
   * - clock gate enables
     - 387.5 to 907.5
     - 50.8
     - -53.4
     - -23.1
     - 37.7
   * - crossing core_clk to ring_clk
     - 937.5 bound
     - 946.6
     - 842.4
     - 784.2
     - 754.1
   * - crossing ring_clk to core_clk
     - 937.5 bound
     - 470.6
     - 366.4
     - 453.4
     - 456.3
   * - reset pins
     - 937.5 bound
     - 850.2
     - 746.0
     - 764.0
     - 724.6
   * - sensor CTRL inputs
     - 757.5
     - 652.9
     - 548.7
     - 584.7
     - 486.3
   * - sensor READING outputs
     - 657.5
     - 594.5
     - 490.3
     - 519.0
     - 462.6
   * - DISABLE register out
     - 907.5 less setup
     - 628.8
     - 524.6
     - 432.0
     - 531.3
   * - DISABLE register in
     - 907.5 less setup
     - 512.5
     - 408.3
     - 380.9
     - 403.2

The projection fails four classes: the F1 gate's enable (-53.4 ps), the
packer loop (-25.3 ps), the copy from F2 into the line queue (-35.0 ps) and
the line queue's own paths (-9.4 ps). ``op_ready`` to the output gates would
keep 13.2 ps. In run 018 synthesis and repair at the new period sized the
packer cones up, and the loop itself is unchanged (22 levels from the F2
registers to ``line_slots`` and the queue entries). The release layout keeps
56.2 ps on the loop and 50.0 ps into the queue. The one class that failed in
run 018 is the F1 gate's enable, which the next section explains.

The table assumes the clock arrivals of the built tree. At SS the register
mean is about 430 ps, the macro clock pins are built 70 ps ahead of the
registers, and the F1 registers are asked 90 ps ahead and come about 83 ps
ahead (section Clock tree). The SRAM
views give 218 ps from clock to read data for both macro types, 240 ps with
the 10% derate. An ICG's enable needs 63 to 81 ps of setup at SS, against
about 25 ps at a flop's D pin.

Port register gates
-------------------

A clock gate's enable is checked at the gate's own clock pin. The tree
builder puts that pin ahead of the gate's registers by the gate's delay and
the whole tree behind it, so an enable that comes from a port loses that
time. Behind one gate the 661 F1 registers along the west edge took a root
buffer and two levels of leaf buffers. In run 018 the F1 gate's clock pin
stood at 151.7 ps, 300 ps ahead of the reference register (451.9 ps), and
``fill_valid`` had 437.5 ps less those 300 ps and the enable's 68 ps of setup
for its 92 ps of port buffer, AND gate and buffers. It missed by 23.1 ps.

We made two changes, both at the gate.

* At the clock tree stage the F1 gate is copied until each copy drives at
  most 48 registers, found by halving the registers along the longer side of
  their box, and each copy stands at the centroid of its registers. The F1
  gate becomes 14 copies of 47 or 48 registers, and each copy's clock pin
  moves about 110 ps later. The enable then reaches 14 gates along 212 um of
  the edge, which costs about 35 ps more buffering, and the tree as a whole
  came out about 20 ps later, which moves the reference by as much. The net
  gain was 30 ps (+7.4 ps on a trial layout).
* The F1 gate opens on ``fill_valid`` alone instead of ``fill_valid`` and
  ``fill_ready``. ``fill_ready`` is the synchronized core reset, and
  ``f1_valid`` still takes the transfer, so a group that the F1 registers
  load in reset never reaches F2. This removes the AND gate from the enable.

Together they give the F1 enable 37.4 ps in the release layout. The output
lane gates (``u_output_gate`` and ``u_skid_gate`` of each lane) are split in
the same way, into 4 copies of 38. On ``op_ready`` the later gate clock (about
40 ps) is given back in the enable's fan-out to 64 gates, and the path keeps
43.3 ps against 52.1 ps unsplit. The layout with both splits had the best F1
enable and the fewest hold cells of the trials (``runs/018-grade-2.0-trials.rst``),
so both stay. The copies share the original's clock, enable and test enable
nets, and sign-off's equivalence check proves them as enables.

We kept the gating rather than move the ports' enables into the data path.
Clocking the F1 registers in every cycle with a hold multiplexer would put
661 multiplexers on ``fill_valid`` and clock those registers and their tree
in idle, by our estimate about 0.9 mW at TT, which would about double the idle
ratio. Giving up the early F1 clock would cost a delay cell on most of the
661 fill bus bits. No exception, budget or uncertainty is changed.

The split moves the F1 arrivals apart by up to about 12 ps at FF, and the
fill bus meets hold only by the F1 registers' lead over the reference. In the
release layout it needs no delay cell and its worst hold is 10.8 ps in
sign-off, 1.8 ps over the flow's repair margin. In three trial layouts some
copies came later and the fill bus took 98 to 295 delay cells, and a larger
F1 offset moved those cells to the copies from F1 to F2 instead.

Resets and ring crossing at 937.5 ps
------------------------------------

The minimum reset lengths are counted in cycles of each pin's own clock and
do not change. Section Resets gives their nanosecond figures and the
handshake arguments at both core periods, and all hold at 0.9375 ns. The
tightest is a core reset alone, 5.63 ns against one ring period of 5 ns. The
crossing bound is one core period, now 937.5 ps, and those arguments use it.
The 15-cycle hold-off after a core reset is 14.06 ns, 2.8 ring cycles, and
with the reset ahead of it the first access still comes 6.9 ns after the
latest point that it must wait for (section Ring crossing). A ring access is
performed in the cycle w that starts at the 2nd core edge after the ring
edge that raises the request without delays, and at the 2nd to 4th in the
chip, 0.94 to 3.75 ns after it.

Power at 937.5 ps
-----------------

Switching power rises with the clock by 1.11 and leakage does not, so the
ratio of idle to full load would fall slightly at TT, and more at SS where
leakage is a larger share, if the idle clock tree stayed as it was. The 14
F1 gate copies stand on the ungated trunk, and the trunk that reaches them
toggles in idle. The ring's own logic runs on its own clock and does not
scale. The idle ratio came to 5.5% at TT and 7.5% at SS, against 4.6% and 6.6%
in release 1.3, and idle clock buffer power doubled to 0.45 mW at TT (run
021, ``make idle-detail``).

The static drop analysis charges each SRAM 2.23 mW (2 mW at 0.96 GHz scaled
by frequency and rounded up) and the sensor 0.5 mW. The static drop came to 1.17% on ``VDD``, 1.34% on ``VSS`` and 0.10% on
``VDD_SENSOR`` (run 021), against 1.32%, 1.11% and 0.10% in release 1.3.

Spare cells
===========

Release 2.1 is release 2.0 with spare cells, so that a later functional fix
can be made in the metal and via layers alone, with every base layer of the
production layout kept. A spare is an ordinary library cell that is placed,
powered and tied off but drives nothing. A metal-only ECO disconnects a
spare's inputs from their tie net, connects them and its output to existing
nets, and reroutes only the nets that changed. The spares change no
function, and they are not counted in the block's size figure, so cell
counts are given with and without them.

Mix
---

Every cluster holds the same 20 cells. They are RVT cells of low drive, so
that they leak little and can be driven from any net. The flip-flop is the
scan flop that the design uses, so that a new register can join a chain in
the same ECO.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 14 26 10 10 40

   * - Kind
     - Cell
     - Count
     - Inputs
     - Typical use
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 1
     - an inverted term, ``Q`` from a flop's ``QN``, or a constant 1 from
       the tie net
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 1
     - a long wire, or a few ps of hold
   * - ``nand2``, ``nand3``
     - ``NAND2x1``, ``NAND3x1``
     - 2, 2
     - 2, 3
     - added AND terms, a state decode
   * - ``nor2``, ``nor3``
     - ``NOR2x1``, ``NOR3x1``
     - 2, 2
     - 2, 3
     - added OR terms, all-ones detection from ``QN`` outputs
   * - ``ao21``, ``ao22``
     - ``AO21x1``, ``AO22x1``
     - 1, 2
     - 3, 4
     - a set term, a two-way multiplexer with an ``inv``
   * - ``oa21``
     - ``OA21x2``
     - 1
     - 3
     - a clear term
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - 2
     - an inverted condition, one bit of a compare
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 4
     - a new register bit, with scan
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 0
     - holds the cluster's spare inputs low

The library has no multiplexer cell, so a two-way multiplexer is an ``ao22``
with an ``inv`` on the select. One cluster can build an 8-bit all-ones
detector and gate an enable with it, or two register bits with their load
multiplexers, or several independent terms of two or three inputs.

Examples
--------

These are the changes that a metal-only fix most often needs in this block.
The design's flops have only a ``QN`` output, so every register bit is at
hand inverted. Every register has a synchronous reset or none, so the reset
and the flush that a register obeys are terms of its ``D`` logic, and a new
multiplexer in front of ``D`` must keep them. The figures were worked on the
run 023 trial layout, with the spares connected in a copy of the routed
database and the changed paths timed at SS on placement estimates.

*A saturating enable on a STATUS counter.* In release 2.1 the four 8-bit
counters of section Status counters wrap. To make ``installed`` stop at 255,
its increment enable (``write_done & write_installed & ~flush``) must also
need ``installed != 255``. From the counter's ``QN`` outputs, a ``nor3`` of bits
0 to 2, a ``nor3`` of bits 3 to 5 and a ``nor2`` of bits 6 and 7 give three
partial all-ones terms, a ``nand3`` of them gives ``installed != 255``, and a
``nand2`` with the enable and an ``inv`` give the new enable. That is six
cells from the cluster beside the counter, with wires of 1.5 to 11.4 um, and
``installed[7]`` keeps about 164 ps of setup (200 ps before). Note that
synthesis may copy an enable for part of a counter's bits, and the fix must
then reach every copy.

*One more register bit in CACHE_CTRL.* A new read-write bit 2 takes a
``flop`` and an ``ao22`` with an ``inv`` for its load multiplexer
(``write ? xword[2] : bit``), where the write decode of address 0x02 is
rebuilt from the address bits with a ``nand3`` and an ``inv``, because
synthesis folded it into other nets. A ``nor2`` clears the bit on the core
reset, as the register map requires, another ``inv`` reads the bit from
``QN``, and an ``ao21`` adds it to bit 2 of the read multiplexer. That is
eight cells. The flop's ``CLK`` joins the clock branch of the ``sensor_if``
registers, its ``SE`` joins ``scan_en``, and it goes into chain 8 between two
neighbouring ``sensor_if`` flops. On the trial layout all wires were 1.4 to
10.5 um, and the read path kept about 477 ps.

*One more term in a stage enable or a state transition.* The F2 stage loads
on ``f1_valid``. An extra condition ``hold`` on such an enable is one
``nor2`` on the enable's inverted net (``enable & ~hold``), or one ``oa21``
or ``ao21`` for a term of two signals. The F2 gate's enable kept about
230 ps with such a term from a cluster 21 um away. A new arc of the line
queue's ``head_state`` needs the arc's condition (a ``nand2`` or ``nand3``)
and an ``ao22`` for each of the two state bits, and where the new state has
a bit at 1, the reset and flush terms of that bit's ``D`` logic as well.
That is five or six cells. A constant 1 comes from a spare ``inv`` on the
cluster's tie net. Where an enable drives a clock gate, the new term must
also meet the gate's enable setup, which is the block's tightest on the F1
and output lane gates (section Port register gates), so a term there must
come from a register and not from a port.

Count and clusters
------------------

About 1% of the placed cells is the usual share. Release 2.0 placed 57,849
cells (run 021), so 578 spares are due. With 20 cells a cluster, 29
clusters give 580 cells, of which 58 are tie cells and 522 can serve a fix
(0.9%). They take 75.3 um2, 0.8% of the standard-cell area.

Places
------

The spare step (``flow/spares.tcl``) runs in the placement stage, after the
first global placement and the stitching of the chains, and before the
timing-driven placement. It finds every place by query.

The keep-outs come first: every SRAM with its 2 um row halo, the sensor with
its 4 um halo, and the bank channels. A bank channel is the gap between two
SRAMs that face each other at the same height, and the 11 such gaps join
into three columns across the 0.48 um gaps between stacked macros: pair A's
channel from position 0 to 5, and pair B's below and above the sensor. The
read buses of every bank leave through these channels. Strips of 21 um
along the west and east edges are kept out as well. The F1 registers stand
within about 11 um of the west pins and their 14 gate copies up to 20 um
from the edge, and the output lane registers stand within about 17 um of
the east edge. A cluster there would push port registers and gates away
from their pins. A cluster point must stand 3 um clear of every keep-out
and 10 um from any other cluster's point.

The first placement puts 37 of the line queue's 47 control registers (its
state, occupancy, write and probe tracking and three of its four counters)
in pair A's channel, 36 to 52 um from any point where a cluster may stand.
A fix there failed setup at SS on the trial layout (section Reach). Those
registers therefore move into a region of 6 x 24 um at the free point
nearest to their centroid, and the timing-driven placement keeps them there
and places their logic around them. The region stands beside pair B's
sensor position, next to the line queue's ``installed`` counter.

From release 2.3 four late control groups take the first four clusters. A
fix on their paths has little setup to spare, and ECO 2 showed what a wire
costs there: only one cluster stood within 10 um of the drop counters, and a
small RVT gate there cost 55 to 65 ps at SS (release notes, release 2.2).
Each late group's cluster goes to the free point nearest to its middle
register, the one with the least distance along x plus y to the others, so
that it stands beside most of the group even where the registers lie in two
or three places. The timing-driven placement then moves registers, and on
the first trial it pulled the packer's close registers apart and left their
cluster 21 um from every one of them. So once that placement is done, each
late cluster moves again to the free point nearest to its group's middle
register as placed, and the legalization that follows makes room for it.
The floorplan check holds the distance from each middle register to the
nearest free spare cell to 10 um on the placed layout, and ``make
spare-report`` lists each late group's nearest cluster and distance.

.. list-table:: Late control groups
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Registers
   * - line queue
     - ``u_fill_packer.u_line_queue``, its counters and control, without the
       entries and the held rows
   * - packer close
     - the packer's open line, overflow, op and field counts, field valid
       bits and the F2 valid, start and end bits
   * - lookup control
     - the tag lookup's stage control and head registers, without addresses
       and rows
   * - ring and sensor
     - ``u_ring_node`` and ``u_sensor_if``

Then the control register groups each get one cluster at the centroid of
their registers, unless a cluster already stands within 10 um of it, and
further clusters go, one at a time, to the register of any group that is
farthest from every cluster, until 15 clusters stand by the groups. The
groups are the following.

.. list-table:: Control register groups
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Registers
   * - packer
     - ``u_fill_packer`` control, without the op, address, slot and field
       data
   * - line queue
     - ``u_fill_packer.u_line_queue``, without the entries and the held rows
   * - lookup
     - the tag lookup's stage control, valid bits and PLRU trees
   * - output skid
     - ``u_output_skid`` control, without the op data
   * - ring and sensor
     - ``u_ring_node`` and ``u_sensor_if``

A register that stands inside a bank channel counts there only with the
distance beyond the nearest point outside the channel, since no cluster can
come nearer to it. The other 14 clusters then go, one at a time, to the
point of the standard-cell area that is farthest from every cluster.

The cells of a cluster are put in two rows at its point, on the site grid
and clear of the tap cells, and stay fixed while the rest of the logic is
placed around them. ``make spare-report`` lists every cluster with its place
and its free cells.

Reach
-----

The reach is the largest distance, along x plus y, from a register of a
group to the nearest cluster that still holds a free cell of a kind. Every
cluster holds every kind, so until an ECO uses some cells it is the same for
every kind. The floorplan check measures it on the placed layout, with the
cluster at the centroid of its cells, and holds it to 30 um for registers in
the standard-cell area, 60 um for registers in a bank channel and 40 um from
any point of the standard-cell area.

.. list-table:: Reach to the nearest cluster, every kind, in um (``make check-floorplan``, run 025)
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - Group
     - Registers in the cell area
     - Reach
     - Registers in a channel
     - Reach
   * - packer
     - 385
     - 24.8
     - 12
     - 37.9
   * - line queue
     - 47
     - 10.1
     - 0
     - none
   * - lookup
     - 1,005
     - 29.7
     - 17
     - 38.2
   * - output skid
     - 12
     - 6.4
     - 0
     - none
   * - ring and sensor
     - 47
     - 13.1
     - 107
     - 29.1

Any point of the standard-cell area lies within 30.5 um of a cluster. A wire
from a register to a cluster 36 to 52 um away cost 65 to 80 ps at SS on the
trial layout, each way. Before the line queue region, a saturating enable on
``drop_full`` built from the nearest cluster took its ``D`` slack from
+74 ps to about -92 ps, and a buffer on one of its ``D`` nets to about
-80 ps. The ring and sensor registers that stand in pair B's channel are
beside the sensor on purpose (section Sensor), and their paths run on the
5 ns ring clock or have hundreds of ps to spare, so a wire of 30 um costs
them nothing that matters. The lookup's farthest registers are the valid
and PLRU bits of the sets at the ends of the lookup band.

Tie-off and keeping
-------------------

Each cluster has two ``TIELOx1`` cells of its own. Every input of a spare is
tied to one of them in turn, which gives fanouts of 24 and 23 within about
5 um. The outputs are left open, with no net. The flow keeps the spares
from every later step:

* They are placed fixed and marked do-not-touch, and so are their tie nets,
  so that timing and design repair, resizing and the logic's own tie fanout
  repair leave them as they are.
* No spare clock pin is on a clock net, so the clock tree builder does not
  see them, and the region gates' centroid leaves them out.
* They are made after the chains are stitched, and no chain takes them.
* Filler and decap cells go only on empty sites, so they never replace a
  spare.
* Every name starts with ``spare_``, as ``spare_c07_nand3_1`` and
  ``spare_c07_low_0`` for a cell and a tie net of cluster 7.

An ECO must clear do-not-touch on a spare and on its tie net before it can
reconnect them. A spare whose inputs are all on its cluster's tie nets is
free. One that an ECO has connected is logic like any other: the scan check
then wants a connected spare flop on a chain, and the floorplan check takes
the number of connected spares in ``SPARES_USED`` and holds the rest to the
mix, ties and keep-outs. The reach limits hold the places of the spares as the
release placed them, so on an ECO layout the check prints the reach of what is
left and lists each kind over a limit without failing.

Spare flip-flops
----------------

Each spare flop has ``CLK``, ``D``, ``SE`` and ``SI`` on its cluster's tie
nets, and ``QN`` open. A flop with a constant clock is unclocked in timing,
and it could have read as an unconstrained endpoint. On the trial layout of
run 023 it did not. Every input of the 58 spare flops is constant, so none
is an endpoint, and sign-off timed 56,380 endpoints as in release 2.0. Its
constrained and structure checks passed with nothing listed, and the flow's
own check for unconstrained endpoints at placement found none either. We
therefore keep the clock tied low. A spare flop on a live clock branch would
load the tree, toggle in idle and be balanced by the tree builder as a sink
that serves no function, and its clock pin would still have to move to
whichever branch the fix needs.

Joining a spare flop to a clock branch in an ECO adds its ``CLK`` pin and
the wire to the nearest leaf net of that branch. On the trial layout a leaf
of 3 sinks came 1.3 ps later at SS (0.7 ps at FF), and a leaf of 13 sinks
whose wire grew from 28 to 56 um came 3.9 ps later at SS and 1.7 ps at FF.
Every register on that leaf moves by as much, and the worst hold on it fell
by 3.9 ps to 15.2 ps. The ECO must time the branch again at both corners.
A metal-only change cannot add a delay cell, because fillers and decaps take
every free site, so a hold miss that follows must be padded with a spare
``buf`` or ``inv`` pair.

Cost
----

The 580 spares take 75.3 um2 and leak 66 nW at TT in all (``make
idle-detail``, run 025), and by the usual factor of about seven some 0.5 uW
at SS, an estimate. They never switch, so idle power and the drop do not see them: the idle
ratio stayed at 5.5% at TT, and the worst static drop fell from 1.34% to
1.21% on ``VSS`` (run 025). They use only their own pins on M1, so they take
no routing track until an ECO connects them. The wire length rose by 2.3%
and the global router's congestion markers from 28 to 34, which comes from
the new placement and the larger clock tree rather than from the spares.

The layout around them did change. With the line queue region and the
strips, the clock tree builder made smaller leaf clusters, 1,197 buffers
against 848, and the tree is 25 ps longer at SS. Section Tree and hold from release 2.3
traces this and gives the tree settings that followed. The F1 gate copies came
later against the reference register, which gave the F1 enable 31.9 ps of
setup (37.4 ps in release 2.0) and took the fill bus's hold from 10.8 ps
without delay cells to 7.4 ps with 121 of them. Section Port register gates
explains why these two pull against each other. The hold cells rose from
1,102 to 1,459 in all.

Budgets
=======

Stages
------

A core cycle is 937.5 ps, and 907.5 ps remain after the setup uncertainty.
Each budget below runs from the launching register or macro to the capturing
register at SS with the derates applied. SRAM access times are 218 ps in their
views and 240 ps with the 10% derate. The worst slack of every path class at
this period, in release 1.3 and in release 2.0, is in section Speed grade 2.0.

.. list-table:: Stage budgets at SS
   :header-rows: 1
   :widths: 76 24

   * - Path
     - Budget
   * - T1, tag bank (240 ps) to compare and hit way
     - 550 ps
   * - T2, hit way to the bank-field address registers, up to 180 um
     - 350 ps
   * - T4, bank read and depth select
     - 320 ps
   * - T5, channel to the east band, pool broadcast over up to 320 um, field
       select
     - 700 ps
   * - F2, packer loop
     - 860 ps

The packer loop is the hardest path. Release 1.3's layout left it 78.9 ps at
1,041.7 ps, so it needed about 25 ps more speed at this period, which
synthesis and repair found without a change to the loop (run 018). The longest
wires are in T2 and T5, and both fit their budgets.

Ports and sensor
----------------

The Micro-op cache integration notes give the delay outside the block for each
port (section Port budgets). The time left inside is the period less that delay
and the setup uncertainty. For the sensor it is the period less the setup at
``CTRL`` or the valid time of ``READING``, and less the uncertainty.

.. list-table:: Time left inside the block at 937.5 ps
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Time left
   * - ``fetch_*`` input to register or gate enable
     - 487.5 ps
   * - ``fill_*`` input to register or gate enable
     - 437.5 ps
   * - ``op_ready`` input to register or gate enable
     - 387.5 ps
   * - register to ``op_*``, ``fetch_ready``, ``fill_ready`` output
     - 387.5 ps
   * - ``ring_*`` in or out
     - 2,970 ps
   * - scan ports in shift mode
     - 7,470 ps
   * - SENSOR_CTRL register to ``CTRL``
     - 757.5 ps
   * - ``READING`` to its capture register, at SS
     - 657.5 ps

The port budgets count from the mean clock arrival at the port registers, as
the integration notes explain. Sign-off holds every port register to within 5%
of the period of that mean, 46.9 ps, except the F1 registers, which are early
on purpose (section Clock tree).

Hold and cell mix
-----------------

Each macro input needs 50 ps of hold at all corners. There are about 2,200 of
them (74 on each 256x64 macro, 264 on each tag bank). Hold is met first by skew
between the driving registers and the gated macro clocks, and delay cells cover
the rest. At up to five delay cells per input that could be about 10,800 cells
(estimate), which come after synthesis and are not part of the sizing count.
The layout of run 007 needed 44 of them at macro inputs, and 5,351 hold cells
in all. Release 1.2 needed none at macro inputs and 1,040 hold cells in all
(run 013), release 1.3 five and 1,176 (run 016), and release 2.0 five and
1,102 (run 021).
SLVT cells are at most 35% of all cells.

Sizing parameter
================

``POOL_FIELDS`` is the number of pool fields per line, from 4 to 6, with 6
planned. It moves area the most, because the packer compares each value with
each stored field and the crossbar selects among them. The pool has
``POOL_WORDS = (POOL_FIELDS + 1) / 2`` columns of two macros. An odd value
leaves the upper half of the last pool column unused, and 4 removes pool word 2
from pair B's position 0, leaving 22 macros. The value is set after the first
synthesis to come nearest 50,000 cells, and the outline follows it.

The first synthesis at 6 gave about 47,600 standard cells (12,314 flip-flops).
Fewer fields give fewer cells, so 6 is the value nearest 50,000, and it
stays.

Test plan
=========

The self-checking testbench drives every port and compares every output in
every core cycle with a cycle-level reference model written from this
specification and the interface document. It also checks every byte that the
node forwards on the ring. Where the ports leave the timing free (the cycle in
which a flush lands), the model keeps one copy for each allowed outcome and
drops the copies that later outputs contradict. Each run ends with BENCH PASS
only if no check failed and every port was checked. The sign-off command runs
the same twelve runs on the RTL and on the synthesized and routed netlists,
there from random start states.

The testbench takes its core period from ``+period_ns`` and keeps the ring
clock at 5 ns. Where a run needs a register write at a given point of the
traffic, the write is aimed from the last edges of both clocks, and the traffic
around it takes random draws of its own, so that those rounds are the same at
any core period. Reset sweeps across a transfer are counted in ring cycles.
The sign-off runs use 0.9375 ns, the period of this grade.
``make bench-960`` runs all twelve runs on the RTL at 1.041667 ns, the period
of the 0.96 GHz grade, and every run must pass there too, because the ring
crossing depends on the ratio of the clocks.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``test=workload``
     - 128 warm lines, then 1,300 lookups that all hit. Over a 1,000-cycle
       window it measures the hit latency (7 cycles), lines per 1,000 cycles
       (1,000) and ops (8,000), and it gives the activity for power.
   * - ``test=idle``
     - Eight warm lines and 2,000 cycles without lookups or fills, while the
       ring carries frames for other nodes and reads of SENSOR_READING. The
       lines still hit afterwards. The window gives the idle power.
   * - ``test=fill``
     - Five streams from an empty cache: blocks of one and of two groups,
       after a miss (with records) and cold (with probes), and mixed. It prints
       the install rates, and STATUS must count exactly the lines that hit.
       No group is refused.
   * - ``test=dedup``
     - Packing cases that fit or overflow (sign boundary, wide pairs and their
       halves, pairs at odd fields, nine ops), a block restarted while open, a
       stray group, and pools filled exactly by reuse across groups, with
       complemented values and values one bit away from a stored field.
   * - ``test=sameset``
     - Lines of one set in flight together, a block filled twice, a loop of
       blocks in one set, stale and leftover miss records, and the PLRU victim
       of full sets that differ from a base set in each index bit.
   * - ``test=stall``
     - ``op_ready`` low for one to three cycles at every position of the
       pipeline, alternating, and at random. An install write is granted in
       the first cycle after a stall that froze a hit of the same set in S2,
       and must take the victim from before that hit.
   * - ``test=random +seed=1``, ``test=random +seed=2``
     - 12,000 cycles of random lookups and fills on a small working set, with
       back-pressure that changes every 500 cycles. Flushes and resets come in
       turn at random gaps (below).
   * - ``test=ring_flush``
     - Register accesses in idle at every spacing, frames for other nodes, a
       flush and a core reset in idle, and 16 flushes, each aimed one cycle
       later into a stream of blocks, so that install writes in S0, S1 and S2
       meet them.
   * - ``test=resets``
     - A core reset alone, a ring reset during a read, both together, and a
       core reset during a write, all in traffic.
   * - ``test=ring_resets``
     - A ring reset stepped through 16 ring cycles of a write and of a read,
       and a core reset stepped, one core cycle at a time, through the 12 ring
       cycles of a write, a read and a STATUS read (58 steps at 1.041667 ns
       and 64 at 0.9375 ns). The STATUS read also checks the 15-cycle
       hold-off.
   * - ``test=fill_lookup``
     - Fills without records while lookups run. It prints the lookup rate, and
       ``fetch_ready`` must never be low for two cycles in a row.

In both random runs the power-up reset also releases each pin after its minimum
number of clock cycles, starting from the power-up state, which the netlist
runs draw at random. After that the runs take turns among four events, each at
a random cycle of the traffic: a flush, a core reset alone, a ring reset alone,
and both resets overlapping, with either pin falling first. Where the core pin
falls first, the ring pin falls at the next falling edge of the ring clock, so
that the two overlap at any core period. Every reset is at its minimum length
from section Resets, which the bench measures at the pins against the periods
that the run applies, and the bench also checks that the pins overlap. The
events go on past the 12,000 cycles, with the traffic, until each kind has come
at least three times and has found DISABLE at 0 and at 1. The model follows each
core reset from the cycle that the synchronizer gives, so every response before
and after it is checked. A ring reset must change nothing at the core ports.

Each reset is followed by an access in the first cycle after it ends. After a
core reset a lookup and a fill group, offered through the reset, must both be
taken in that cycle. After a ring reset a frame has its header in the first
ring cycle. It is drawn from a read-data frame, whose valid byte must be 0, a
read of SENSOR_CTRL and a write of it. SENSOR_CTRL and SENSOR_READING are then
read back, and SENSOR_CTRL must be 0 after a core reset unless the first access
wrote it. No reset in these runs meets a ring transfer, so each register has
one expected value. Resets during transfers are the subject of
``test=ring_resets``.

Every CACHE_CTRL write opens a window of 40 core cycles from its first data
byte, and the model forks a copy for each cycle of the window in which the core
side may perform it, as for a flush. When the window closes, the bench takes
the ring edge that raised the request from its own ring clock and frame timing,
and the cycle w that section Ring crossing gives for a simulation without
delays. Some surviving copy must have taken the write in exactly that cycle,
or the run fails, and the copies that took it in another cycle are dropped. A
DISABLE that takes effect a cycle early or late therefore fails even where no
port has shown it yet. A core or ring reset inside the window lets the copies
take the write once or not at all, and its cycle is then not checked.

.. list-table:: DISABLE cases in the bench runs
   :header-rows: 1
   :widths: 24 76

   * - Run
     - What it covers
   * - ``test=ring_flush``
     - CACHE_CTRL read back after writes of 0x2, 0xFFFF_FFFC, 0x8000_0002 and
       0. Sets and clears during a lookup in every cycle, where the lookup
       taken at the end of w-2 must hit and the one at the end of w-1 miss
       (the reverse for a clear). Sets in 16 rounds, each aimed one cycle
       later into a stream of blocks, which must reach a write and a probe granted in w,
       writes in T1 and T2, a probe in T1, a waiting head, a line pushed in w
       and one closing in w+1. Each of these is met in 3 to 16 of the 16
       rounds. Words 0x3 and 0x1 in turn, and STATUS with the queue empty.
   * - ``test=stall``
     - Sets and clears under back-pressure, and two lines held in the queue
       by a stall when DISABLE is set. While they wait, a duplicate, a full
       queue and an overflow are counted and other lines are not, and both
       lines are installed and hit after the clear.
   * - ``test=resets``
     - A ring reset at 12 offsets of a DISABLE write in traffic, and a core
       reset during a write of 0x3.
   * - ``test=ring_resets``
     - A core reset stepped through the 12 ring cycles of writes of 0x2 and
       0x3 with lookups around them, where a block filled afterwards must hit
       exactly when DISABLE ended at 0, and a ring reset stepped through 16
       ring cycles of a write.
   * - ``test=random +seed=1``, ``test=random +seed=2``
     - DISABLE set and cleared at random among the random events, so that
       every kind of reset finds it at 0 in some events and at 1 in others.
       CACHE_CTRL is read after each event.

``make bench-960-selftest`` runs ``make bench-960`` with two sensor
interfaces whose DISABLE takes effect a cycle late and a cycle early, and both
must fail on the cycle of the write.

The reference model has the saturating counters, and ``test=dedup`` ends with
the saturation test, which also runs alone as ``+test=status_saturate``. With
port traffic only, it drives each counter to 254 and past 255 and reads STATUS
over the ring at 254, at 255 and after three to five more events.
``drop_duplicate`` takes its double step once from 253 and, after a core
reset, once from 254. For every step that reaches 255 a STATUS read is aimed at
that very cycle, and it must land there and return the count from before the
step. Then STATUS reads ``ffffffff``, a core reset follows, and it reads 0. The
twelve runs stay within the sign-off command's limit, so the test has no run of
its own. ``test=ring_flush`` starts each DISABLE round with a core reset,
because the round counts its installs by the difference of two STATUS
readings, which a saturated ``installed`` would spoil. ``make
bench-saturate-selftest`` makes four copies of the line queue, each with one
counter's full term tied low so that it wraps again, and the saturation test
must fail on each with the STATUS read that shows the wrap.

When the region clocks run is not visible at the ports. Its effect shows in the
idle power ratio, which is measured on the routed netlist.
``make check-region-clocks`` therefore runs ``test=idle`` and
``test=ring_flush`` on the RTL with a second top module that checks, in every
core cycle, that each region clock gives an edge exactly when its enable in
section Clock gating is high. An edge in a cycle whose enable is low fails in
the same way as a missing edge. The module builds the ring term from the
crossing's synchronized request and acknowledge, and a run fails unless the
packer and lookup clocks run in some cycle on the ring term alone. An edge
that another term gives during a ring access shows nothing of the ring term.

Checks inside the design
------------------------

Two rules of this specification cannot be seen at the ports, so the testbench
cannot check them. Each has its own top module, which runs beside the
testbench, reads registers inside the design and ends with one verdict line.

.. list-table:: Checks inside the design
   :header-rows: 1
   :widths: 24 28 48

   * - Check
     - Runs
     - Fails when
   * - ``make check-region-clocks``
     - ``test=idle``, ``test=ring_flush``
     - a region clock gives an edge while its enable is low or none while it
       is high, or no packer or lookup edge comes from the ring term alone
   * - ``make check-plru-reset``
     - ``test=resets``, ``test=random +seed=1``, ``test=random +seed=2``
     - a PLRU tree is not zero after an edge in core reset, or no tree held
       ones just before a reset

A core reset clears the 64 PLRU trees (section Resets). From the first edge of
each core reset to its end, all 64 trees must be zero. A tree that was already
zero shows nothing, so the module notes which trees held ones just before each
reset, and a run in which none did fails. ``test=resets`` sets the trees of
nine sets before its resets, and the random runs set eight and ten sets before
their eight core resets each.

Both checks are part of ``make checks``. ``make check-selftest`` runs each one
on a design with a single fault and expects it to fail. The faults are the
ring term inverted (``tests/cases/sensor_if_ring_inverted.v``) and set 35 left
out of the tree reset (``tests/cases/plru_tree_reset_skip.v``).

Both modules read registers by their RTL names, so they run on the RTL only.
Synthesis keeps the flip-flop names with a suffix of its own (such as
``u_tag_lookup.u_plru.node_bits[35][3]``), and either check could be pointed at
a netlist through a list of those names. We do not do this, because the
equivalence checks prove the netlists equal to this RTL, the tree reset and
the gate enables included.

Faults that the ports cannot show
---------------------------------

The mutants check of the sign-off command draws 30 faults over all modules and
20 in control logic. Three of them pass all twelve bench runs. None of them can
change a port, for the reasons below, so each is answered by a check inside the
design or by a proof.

**A tree that the core reset misses** (fault 29, in which the reset clears the
tree of set 33 twice and never clears set 35). A tree is read only to choose a
victim, and only when all eight ways of its set are valid (section Victim and
PLRU). A core reset clears the valid bits, and a valid bit is set only by an
uncancelled install write, which touches the same way of the same set at the
same edge. By the time a victim comes from the tree, every way of the set has
therefore been touched since the last reset. Node 1 is written by every touch,
nodes 2 and 3 by touches of ways 0 to 3 and of ways 4 to 7, and nodes 4 to 7
by touches of their pair. Touches of all eight ways write all seven nodes, and
each node keeps its last write, so the tree no longer depends on what it held
at the reset. A flush clears the valid bits and keeps the trees, which only
adds touches before the next choice. The head copies the valid bits and the
tree in the same cycle, from the same forwarded install. For example, if set
35 holds 000_1011 when a reset misses it, the next eight installs of the set
still take ways 0 to 7 as the lowest invalid ways, their touches leave all
nodes at 0, and the ninth line evicts way 0. ``make check-plru-reset`` fails
on this fault in all three runs.

**The ring term of the region clocks** (fault 93, ``ring_pending`` inverted).
The term opens the packer and lookup clocks while a register access is
pending, but no register behind those gates needs it. DISABLE, SENSOR_CTRL,
the read word, the grant register and the crossing are on the ungated branch,
and STATUS is read from the counters without a clock. The flush is the only
access that changes registers behind the gates, and it has its own term. Every
other register behind the two gates either holds while the other terms of its
region are low, or is loaded again before it is next read, at the edge that
brings the next group into F2 or the next slot into S1. That edge is opened by
the F1 or S0 valid term (for example ``old_valid`` and ``landed_low`` in the
packer, or the S1 payload). With the term inverted, stuck at 0 or stuck at 1,
``test=idle`` and ``test=ring_flush`` still pass, and inverted it passes all
twelve runs. ``make check-region-clocks`` fails on all three faults in both
runs.

**A landing option that cannot be reached** (fault 17 in ``fill_occupancy``,
where the high half of the immediate of op 1 is compared with field 1 without
the added one, in option 1). The high half of a wide immediate lands at field
k when the position of its low half plus one equals k. The position of the
immediate of op 1 is picked among options 0 to 4 by the number of wide
immediates ahead of it in the group, and option m is the line's field count,
plus the narrow requests ahead of it, plus 2m. Option 1 is picked only when op
0 is wide, and it is then at least 2, so the term for field 1 is zero whether
the comparison adds one or not. ``make prove-fault-17`` proves the changed
module (``tests/cases/fill_occupancy_option1.v``) equal to ``fill_occupancy``
at every output with every input free, with the equivalence checker. The
sign-off command proves on the whole design and runs out of time there, so the
fault stays a survivor. The same fault in option 0, where op 0 is not wide,
changes the fields and is caught by ten of the twelve runs, and
``make prove-fault-17-selftest`` requires the proof to fail on it.
