========================
Micro-op cache interface
========================

The cache has three valid/ready interfaces on ``core_clk`` (lookups, fills and
results), an 8-bit register ring on ``ring_clk``, and the clock, reset and scan
pins. Inputs are sampled at the rising edge of their clock. Outputs come from
registers or from a gate on registers, and no output depends on an input in the
same cycle.

Ports
=====

The pin sides and the east pin order are in the specification, section
Floorplan. The timing budgets at the ports are in the Micro-op cache integration
notes, section Port budgets.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 937.5 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fetch_valid``
     - in
     - 1
     - core
     - a lookup is offered
   * - ``fetch_addr``
     - in
     - 48
     - core
     - byte address of the fetch block
   * - ``fetch_ready``
     - out
     - 1
     - core
     - a lookup offered in this cycle is taken
   * - ``fill_valid``
     - in
     - 1
     - core
     - a fill group is offered
   * - ``fill_addr``
     - in
     - 48
     - core
     - block address, read only with ``fill_start``
   * - ``fill_start``
     - in
     - 1
     - core
     - first group of a block
   * - ``fill_end``
     - in
     - 1
     - core
     - last group of a block
   * - ``fill_count``
     - in
     - 3
     - core
     - number of valid ops (1 to 4), counted from op 0
   * - ``fill_ops``
     - in
     - 608
     - core
     - op i at ``[152*i +: 152]``
   * - ``fill_ready``
     - out
     - 1
     - core
     - a group offered in this cycle is taken
   * - ``op_valid``
     - out
     - 1
     - core
     - a result is offered
   * - ``op_hit``
     - out
     - 1
     - core
     - the lookup hit
   * - ``op_count``
     - out
     - 4
     - core
     - ops in the line (1 to 8), 0 on a miss
   * - ``op_data``
     - out
     - 1216
     - core
     - op i at ``[152*i +: 152]``, defined only while ``op_valid`` is high
   * - ``op_ready``
     - in
     - 1
     - core
     - the op queue takes the result
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 5 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ring
     - byte from the previous node
   * - ``ring_out``
     - out
     - 8
     - ring
     - byte to the next node
   * - ``scan_en``
     - in
     - 1
     - shift
     - shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs, tied low in the RTL and stitched in the layout

A decoded op on ``fill_ops`` and ``op_data`` has the op in ``[151:96]``, the
immediate in ``[95:32]`` and the displacement in ``[31:0]``. In scan shift both
clocks run at 10 ns, and each chain is clocked by the clock of its domain.

Transfers
=========

A lookup, a fill group or a result is transferred at a rising edge of
``core_clk`` at which its valid and ready are both high. The ready outputs do
not depend on the valid inputs, so a sender may raise or drop valid and change
its data in any cycle in which nothing is taken.

``fetch_ready`` is low in a cycle given to an install slot, while the pipeline
is stalled and while the core domain is in reset. Install slots never take two
cycles in a row. Without stalls ``fetch_ready`` is therefore high at least every
other cycle.

``fill_ready`` is high except while the core domain is in reset, and each group
offered outside reset is taken. A group carries 1 to 4 ops in its lower lanes,
and lanes at or above ``fill_count`` are ignored. The groups build blocks as
follows.

* A group with ``fill_start`` opens a block at ``fill_addr``. A block that is
  still open is discarded and not counted.
* A group without ``fill_start`` adds to the open block. With no open block it
  is ignored.
* A group with ``fill_end`` closes the block. One group may carry both flags.
* Groups of one block may be separated by idle cycles.

Whether a closed block is installed or dropped follows the specification,
section Installing lines. The port does not show it, but the STATUS register
counts both.

A result is offered with ``op_valid`` and taken at an edge at which ``op_ready``
is high. While ``op_valid`` is high and the result is not taken, ``op_hit``,
``op_count`` and ``op_data`` hold. ``op_ready`` may change in any cycle, and
``op_valid`` does not wait for it. With ``op_ready`` held high one result leaves
per cycle.

Responses
=========

Each lookup that is taken gives one result, and results leave in lookup order.

.. list-table:: Results
   :header-rows: 1
   :widths: 14 16 18 52

   * - Result
     - ``op_hit``
     - ``op_count``
     - ``op_data``
   * - hit
     - 1
     - 1 to 8
     - lanes below the count hold the block's ops as they were filled, and
       the lanes above are zero
   * - miss
     - 0
     - 0
     - zero

A lookup taken at edge e has its result on the outputs after edge e+7 when
``op_ready`` stays high, which is the seven-cycle hit latency. Each stalled
cycle delays it by one cycle. A lookup hits when its block is installed and
valid in the lookup's T1 stage, by the rules of the specification, sections
Pipeline and Installing lines, and DISABLE is 0 in the last cycle of that
stage. While DISABLE is 1 every result is a miss, with the timing and the
throughput of a hit.

Ring
====

Sixteen caches sit on one ring with the ring master. Each node passes the bytes
from ``ring_in`` to ``ring_out`` through one ``ring_clk`` register. On the way
it changes the header of each frame and, where it is the target, the bytes that
the table below names. A byte with bit 7 at 0 outside a frame is an idle byte,
and the master sends 0x00. A frame is six consecutive bytes.

.. list-table:: Frame
   :header-rows: 1
   :widths: 12 20 68

   * - Byte
     - Name
     - Contents
   * - 0
     - header
     - ``[7]`` 1, ``[6:5]`` op, ``[4]`` done, ``[3:0]`` hop count
   * - 1
     - address
     - register address
   * - 2 to 5
     - d0 to d3
     - data, little endian (d0 holds bits 7:0)

.. list-table:: Header op
   :header-rows: 1
   :widths: 12 20 68

   * - Op
     - Name
     - Target action
   * - 00
     - write
     - sends the address and data to the core domain, unless the crossing is
       busy
   * - 01
     - read request
     - sends the address to the core domain and clears the read valid flag,
       unless the crossing is busy
   * - 10
     - read data
     - replaces the address byte with ``{7'b0, valid}`` and d0 to d3 with the
       result of the last completed read
   * - 11
     - refused
     - set by a busy target in place of 00 or 01

The master sends ops 00, 01 and 10 with done at 0. A node that receives a header
with done at 0 and a hop count above 0 forwards it with the count less one. With
done at 0 and a count of 0 the node is the target. It forwards the header with
done at 1, and with op 11 if it refuses. A header with done at 1 passes
unchanged, and so do the other five bytes except as the table says. The node
right after the master is reached with a hop count of 0.

A write or read request that the target accepts makes the crossing busy. The
ring side raises its request one ring cycle after the frame's last byte, and the
crossing is busy from that cycle until the request and its acknowledge are both
low again on the ring side. Outside the hold-off after a core reset, the node
refuses a write or read request whose header it takes at ring edges t_R to
t_R+5, where t_R is the edge that raises the request (specification, section
Ring crossing), and serves one from t_R+6 on. In the chip the refusal can last
to t_R+7. A refused frame has no effect and is resent by the
master. Read results are polled with read-data frames until the valid byte
is 1.

For example, to flush the cache at hop 3 the master sends 0x83 0x02 0x01 0x00
0x00 0x00. The first three nodes forward the header as 0x82, 0x81 and 0x80, and
the target forwards it as 0x90, or as 0xF0 if it refused. To read the sensor of
the node at hop 0, the master sends 0xA0 0x01 with four bytes of any value, and
later 0xC0 with five bytes of any value. The second frame comes back as 0xD0
0x01 followed by the reading in d0 and d1.

Registers
=========

Addresses are 8 bits and data 32 bits. Bits not listed read as 0 and are ignored
on writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 20 10 48 13

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - SENSOR_CTRL
     - RW
     - ``[8:0]`` drive the sensor's ``CTRL`` pins
     - 0
   * - 0x01
     - SENSOR_READING
     - RO
     - ``[12:0]`` last ``READING`` captured
     - none
   * - 0x02
     - CACHE_CTRL
     - RW
     - ``[0]`` FLUSH, writing 1 flushes the cache, reads as 0.
       ``[1]`` DISABLE, at 1 every lookup misses and every line that closes
       is dropped.
     - 0
   * - 0x03
     - STATUS
     - RO
     - ``[7:0]`` installed, ``[15:8]`` drop_full, ``[23:16]`` drop_overflow,
       ``[31:24]`` drop_duplicate
     - 0
   * - others
     -
     -
     - read as 0, writes ignored
     -

Every write of CACHE_CTRL loads DISABLE from bit 1, and it takes effect in the
core cycle after the one that performs the write, with the flush of the same
word. A write of 0x1 therefore flushes and enables the cache, and 0x3 flushes
and disables it. Of the two resets only a core reset clears DISABLE
(specification, section Cache disable).

Each STATUS field is an 8-bit counter that saturates. After every core cycle
it holds its previous value plus the events of that cycle, but never more than
255, and it stays at 255 until a core reset. We stop the counters there because
a driver that polls STATUS cannot tell a counter that wrapped from one that is
low. Releases up to 2.1 wrap, and release 2.2 saturates. Only a core reset
clears the counters, and reads do not.

The simulation model of the sensor returns ``{CTRL, 4'b1010}``. For example,
after a write of 0x0A5 to SENSOR_CTRL a read of SENSOR_READING returns 0xA5A.

Reset at the ports
==================

The reset pins, their synchronization and the minimum lengths are in the
specification, section Resets. Each domain can be reset alone.

.. list-table:: Port behaviour in reset
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Behaviour
   * - core
     - ``fetch_ready``, ``fill_ready`` and ``op_valid`` are low in every
       cycle of the reset, the first one included. A result that was offered
       is withdrawn, and ``op_data`` is undefined until the next result.
       Lookups taken before the reset whose results were not delivered get
       none, and open and queued fills are lost. In the first cycle after the
       reset ``fetch_ready`` and ``fill_ready`` are high, and a transfer
       offered then is taken. The cache is empty, the STATUS counters,
       SENSOR_CTRL and DISABLE are 0, and the ring keeps forwarding. A ring
       request made during the reset waits and is performed once the core
       side's hold-off after the reset has passed (specification, section
       Resets). Later requests to the node are refused until then.
   * - ring
     - ``ring_out`` is 0x00 and ``ring_in`` is ignored, and frames passing the
       node are lost. After the reset the node parses bytes afresh, and a data
       byte with bit 7 set can be taken for a header. The master must therefore
       send idle bytes while any node is in ring reset. The read valid flag is
       0 after the reset. Lookups and fills are not affected.

Requests that meet
==================

Rows that do not name DISABLE assume that it stays 0.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - a lookup and an install slot want the same cycle
     - The install slot is taken and ``fetch_ready`` is low.
   * - a lookup of a line being installed
     - The install write takes the pipeline slot of its grant cycle g, in which
       ``fetch_ready`` is low. Lookups taken at the end of g-1 or earlier miss,
       and lookups taken at the end of g+1 or later hit the new line.
   * - a lookup of the block that the install evicts
     - Lookups ahead of the install write hit with the old data, and lookups
       behind it miss.
   * - a lookup of a block still in the packer or line queue
     - It misses and leaves a miss record. A line that is still in NEW then
       takes its rows from the record and needs no probe.
   * - two lookups of one block
     - Both give the same result unless an install, a flush or a change of
       DISABLE falls between them.
   * - two fills of one set
     - Installed one after the other in the order they closed, in different
       ways. The second waits until the first install has set its valid bit.
   * - two fills of one block
     - The second is dropped as ``drop_duplicate``, whether the first is still
       queued or already installed. It is installed only if the first was
       dropped for another reason, was evicted, or a flush came between them.
   * - ``fill_start`` while a block is open
     - The open block is discarded and not counted.
   * - a flush during a fill
     - The open block is discarded and groups are ignored until the next
       ``fill_start``. Queued lines are dropped and install writes that have
       not set their valid bit are cancelled, all without being counted. No
       line filled before the flush is present after it. The flush cycle is
       not visible at the ports, and a block filled around it may be kept or
       lost.
   * - a flush during a lookup
     - A lookup whose T1 falls in the flush cycle or later misses, unless its
       block is installed again. An earlier lookup keeps its hit and data.
   * - a DISABLE write during lookups
     - Let w be the core cycle that performs the write. Lookups whose T1 ends
       in w+1 or later miss, which without stalls are those taken at the end
       of w-1 or later. Earlier lookups keep their hits and data. The ports do
       not show w, so which lookup near the write is the first to miss is
       free within the transfer, as for a flush.
   * - a DISABLE clear during lookups
     - Let c be the core cycle that performs the write. Lookups whose T1 ends
       in c+1 or later hit again when their block is valid. Lines queued
       before DISABLE was set are then installed, unless a flush came between
       or a probe finds the block valid and drops the line as
       ``drop_duplicate``.
   * - a DISABLE write during a fill
     - Groups are taken and packed as usual. A line that closes in cycle
       w+1 or later is dropped and not counted, unless the close decision
       drops it earlier as an overflow, a duplicate of a queued line or for a
       full queue, which are counted. A line that closed in w or earlier is
       queued. If its write was granted in w or earlier it is installed at
       once, and otherwise it waits while DISABLE is 1 and is installed after
       the clear, unless a flush comes between.
   * - a DISABLE write during an install
     - No slot is granted after cycle w. A probe or install write granted in
       w or earlier completes. Such a write installs its line, counts as
       ``installed`` and evicts its victim as usual, and the line hits once
       DISABLE is cleared. The head waits for its next grant until the clear.
   * - DISABLE and FLUSH in one word
     - Both take effect in cycle w+1. A write granted in w is cancelled by
       the flush, the cache and the queue are emptied, and every line that
       closes later is dropped until DISABLE is cleared, so the cache stays
       empty. A word of 0x1 flushes and enables the cache in the same cycle.
   * - a DISABLE write and a core reset
     - DISABLE is 0 after a core reset. A write caught by the reset ends with
       DISABLE as written or at 0, as for SENSOR_CTRL, and a FLUSH bit in the
       same word may be performed twice.
   * - a DISABLE write and a ring reset
     - A ring reset alone leaves DISABLE unchanged. A write caught by a ring
       reset is performed once or not at all, so DISABLE ends as written or
       as before.
   * - a ring frame while the crossing is busy
     - A write or read request is refused (op 11, done 1) and has no effect.
       A read-data frame is served.
   * - a read-data frame before the read completes
     - The valid byte is 0 and the data are those of the previous read, or
       unknown if no read has completed since power-up. In a frame that
       passes while the read completes, the valid byte is 0 and each data
       byte holds the previous or the new result.
   * - a header in the ring cycle after the last byte of a write or read
       request that the node accepted
     - A write or read request is refused. A read-data frame is served.
   * - a ring reset during a transfer
     - The request is performed once or not at all, with the word as issued.
       A read result is lost, and the valid flag stays 0.
   * - a core reset during a transfer
     - A request that the core side had not performed is performed after the
       reset. One that it had performed is finished if the ring side had seen
       its acknowledge, and is otherwise performed again after the reset. A
       write of SENSOR_CTRL or of DISABLE therefore ends with the word
       written or with the reset value 0. A read returns either the value from
       before the reset or the value after it, never a mix of the two. A flush
       performed after the reset discards a fill begun since.
   * - both resets during a transfer
     - The request is performed at most twice with the word as issued, or not
       at all. A write of SENSOR_CTRL or of DISABLE ends with the word written
       or with 0, a FLUSH bit may be performed twice, and a read result is
       lost.
   * - a STATUS read during traffic
     - The counters are read in the core cycle that performs the request. Its
       order against nearby installs and drops is free.
   * - a STATUS read in the cycle in which a counter reaches 255
     - The read takes the counters as they stand at the start of that cycle,
       so it does not see the cycle's events. It returns the count from before
       the step, which is 254, or 253 or 254 for a double step of
       ``drop_duplicate``, and every later read returns 255 until a core reset. As for any STATUS
       read, the ports do not show which cycle that is.
   * - a core reset while a counter is at 255 or reaches it
     - The reset wins. The counter is 0 from the first edge in reset, and an
       event in any cycle of the reset, the first one included, is not
       counted. A read caught by the reset returns the value from before it
       (such as 255) or the count after it.
   * - a ring reset while a counter is at 255
     - The counter stays at 255.
   * - a SENSOR_READING read after a SENSOR_CTRL write
     - Because transfers through the crossing are serialized, the read sees the
       reading taken with the new ``CTRL``.
