=======================================
Jamalpur-HCP specification
=======================================

Jamalpur-HCP is the header-compressing transaction packer of one 400G scale-up Ethernet port of an AI
accelerator. It takes up to four 128-bit load/store descriptors per cycle, compresses each against the
last descriptor sent to the same destination, and packs the variable-length records into 512-bit frame
words on an AXI4-Stream egress. The link partner keeps mirror contexts and decodes each record against
them. The block is built in ASAP7 at 1.0 GHz as a top level (``hcp_top``) with four hardened copies of
one lane partition (``hcp_lane``, instances ``u_lane0`` to ``u_lane3``).

Levels and units
================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - clocks
     - memories
     - scan chains
   * - top
     - ``hcp_top``
     - ``clk`` (1.0 ns), ``cfg_clk`` (5.0 ns, asynchronous)
     - 8 x ``fakeregfile_128x64`` (frame buffer)
     - 24, at most 400 flops each
   * - lane partition
     - ``hcp_lane``
     - ``clk``
     - 3 x ``fakeregfile_128x64`` (context)
     - 16 per copy

Top units: ``hcp_ingress`` (two entries per descriptor port), ``hcp_steer`` (one oldest-first arbiter
per lane, the crossbar and the admission limit), ``hcp_merge`` (merge input registers and compaction),
``hcp_packer`` (link header, rotation into the frame tail, frame closing, flush), ``hcp_framebuf``
(word queue, SRAM FIFO and side FIFO), ``hcp_egress`` (output register), ``hcp_cfg`` (register port and
its handshake into ``clk``). Lane units: ``hcp_lane_in`` (input register and clear insertion),
``hcp_ctx_lookup`` (SRAM read, valid flops and write-back bypass), ``hcp_compress`` (field compare,
address difference, record assembly, context write-back) and ``hcp_rec_fifo`` (``REC_FIFO_DEPTH``
entries). Every SRAM is instantiated through ``hcp_sram_128x64``, every clock gate through
``hcp_clock_gate`` (``ICGx1_ASAP7_75t_R``) and every synchronizer through ``hcp_sync``.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

Descriptor
==========

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - address
   * - [79:64]
     - length in bytes
   * - [91:80]
     - tag
   * - [99:92]
     - opcode, bit 7 set for a store
   * - [108:100]
     - destination (lane = destination[1:0], context index = destination[8:2])
   * - [127:109]
     - attributes

Context
=======

A lane keeps a 192-bit context for each of its 128 destinations, one 64-bit word in each context SRAM,
addressed by the context index.

.. list-table::
   :header-rows: 1

   * - word
     - SRAM
     - contents
   * - header
     - ``u_ctx_header``
     - [7:0] opcode, [23:8] length, [35:24] tag, [54:36] attributes, [63:55] zero
   * - load address
     - ``u_ctx_load``
     - last load address
   * - store address
     - ``u_ctx_store``
     - last store address

Each word has a valid bit held in flops (384 per lane), so that a context clear takes one cycle. After a
core reset every valid bit is 0.

A descriptor uses two words: the header word and the address word of its own kind (load or store). The
other address word is neither read for the record nor changed, valid or not. Validity is judged per used
word:

- Header word invalid: every header group is sent. Otherwise a group is sent when any of its fields
  differs from the header word.
- Own address word invalid: the full 64-bit address is sent. Otherwise the 32-bit difference
  (address minus the stored address, two's complement) is sent when it fits in 32 signed bits, and the
  full address when it does not.

The write-back sets the header word to the descriptor's fields and the own address word to the
descriptor's address, and sets both valid bits. The other address word and its valid bit are kept.

Record
======

A record is 2 to 6 units of 32 bits (8 to 24 bytes). Each header group fills one unit, so a record is
assembled from whole units. Units follow each other in this order, and only the present ones are sent:

.. list-table::
   :header-rows: 1

   * - unit
     - present when
     - contents
   * - record header
     - always
     - [8:0] destination, [11:9] record length in units, [12] group A present, [13] group B present,
       [14] group C present, [15] full address, [16] clear, [17] clear all, [31:18] zero
   * - group A
     - bit 12
     - [7:0] opcode, [23:8] length, [31:24] zero
   * - group B
     - bit 13
     - [11:0] tag, [31:12] zero
   * - group C
     - bit 14
     - [18:0] attributes, [31:19] zero
   * - address, difference
     - bit 15 clear
     - [31:0] difference
   * - address, full
     - bit 15 set
     - two units, address[31:0] then address[63:32]

A full header (both used words invalid) is 6 units. A descriptor that repeats its destination's
opcode, length and attributes with a new tag and a nearby address is 3 units, and one that repeats
every header field is 2 units.

A clear record is 2 units: the record header with bit 16 set, length 2, and a second unit of zero. For a
clear of one destination, [8:0] is that destination. For a clear of all, bit 17 is set and [8:0] holds
the lane number in [1:0] and zero above. The partner invalidates the mirror words of that destination,
or of every destination of that lane, when it decodes the clear record.

Bits of the record header that a record does not use are zero, including [15:12] of a clear record.

The partner starts with every mirror word invalid. If it loses its mirror contexts, it asks the host to
write a clear of all destinations and discards each lane's records until it has decoded that lane's
clear-all record, after which it decodes that lane normally. Waiting for every lane's clear-all before
resuming any lane would drop records that later records of an early lane are compressed against. Records of different lanes carry no order with respect to each other.

On the lane port a record travels in ``rec_data[191:0]`` with unit k in bits [32k+31:32k] and the unused
units zero, its length in ``rec_units`` and the acceptance stamp of its descriptor in ``rec_stamp``.

Frames and words
================

A frame word is 16 units. Unit k of a word is ``egr_tdata[32k+31:32k]``, so the first unit on the wire is
in bytes 0 to 3. ``egr_tkeep`` has one bit per byte, set for the used units, which always start at unit 0.
Records are packed without gaps and may cross a word boundary. Every frame starts with a 2-unit link
header:

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - 0
     - [15:0] frame sequence number, [31:16] 0x4843
   * - 1
     - zero

The sequence number starts at 0 after a core reset and increases by one for each frame.

A frame ends with ``egr_tlast`` on its last word. A frame is closed in three cases:

- Size. Before a vector is added, the frame is closed when the vector's units would take it past 1,024
  units (4 KB). The vector then starts the next frame, so no record crosses a frame.
- Flush. The tail of the frame (its last, partly filled word, or its last full word) is sent with
  ``tlast`` when the oldest record in it reaches its deadline (see Latency) or when the flush timer
  expires.
- Nothing else closes a frame.

A word that is exactly full is held as the tail until another unit follows it in the same frame, or
until the frame is closed. The last word of every frame is therefore sent with ``tlast``, also when it is
full. While records keep arriving, a held word waits one cycle.

Pipeline and latency
====================

A descriptor is accepted in cycle 0 (``descN_valid`` and ``descN_ready`` high at the rising edge that
ends it). The register that holds it during cycle k is its stage k.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - unit
   * - 1
     - ingress entry, arbitration and crossbar
     - top
   * - 2
     - lane input register
     - lane
   * - 3
     - SRAM read address, valid flops read, destination compare
     - lane
   * - 4
     - context select, field compare, address difference, new context
     - lane
   * - 5
     - difference fit, record assembly, SRAM and valid write
     - lane
   * - 6
     - record FIFO output register
     - lane
   * - 7
     - merge input register, compaction
     - top
   * - 8
     - compacted vector, rotation into the tail
     - top
   * - 9
     - rotate register (tail and up to two completed words)
     - top
   * - 10
     - word queue (frame word register)
     - top
   * - 11
     - egress register, at the pins
     - top

With no queueing and a record that fills or follows its word, a descriptor reaches the pins in cycle 11.
The requirement is 16 cycles while ``egr_tready`` is high. The record's latency is the cycle in which the
word that carries its last unit is transferred (``egr_tvalid`` and ``egr_tready`` high) minus its
acceptance cycle.

Acceptance stamp
----------------

A free-running 5-bit counter in the top (``stamp``) counts cycles from 0 after reset. Each ingress entry
stores the counter's value in the acceptance cycle, the lane carries it with the descriptor
(``desc_stamp``) and returns it with the record (``rec_stamp``). The age of a record in cycle t is
``stamp(t) - rec_stamp`` modulo 32. Ages are only meaningful below 32, which holds for every record that
can meet its deadline, so a wrapped age can make a flush late only while egress is stalled.

Flush
-----

The packer flushes the tail at the end of cycle t when either holds:

- The oldest record with a unit in the tail will have an age of at least 14 in cycle t+1, less the
  number of words by which the word queue and the rotate register together exceed two. Flushed then, its
  word reaches the pins by cycle 16 of that record while egress is ready. The word in the egress register
  does not count, because it leaves in the same cycle while egress is ready.
- The flush timer has reached ``FLUSH_TIMEOUT`` cycles. The timer starts at 1 in the cycle after the tail
  receives its first unit and is cleared whenever the tail is sent.

``FLUSH_TIMEOUT`` is 1 to 5 cycles, 5 after reset. The value in use in a cycle applies in that cycle, and
the timer has expired when it is at or above that value. The age rule bounds latency, so the timer is only an
upper limit on how long a lightly loaded link holds a record.

Ingress and arbitration
-----------------------

Each port has two entries (``hcp_ingress``): a head and a second entry behind it. ``descN_ready`` comes
from a flop and is high in cycle t only if, after cycle t-1, the port has a free entry, no lane has more
than two descriptors waiting for it across the four ports, and the admission limit allows it. The count
is per lane because the four descriptors accepted in one cycle for four lanes all leave in the next, and a
total across the ports would close every port in every other cycle.

Age order is held as a matrix of pairwise bits between the eight entries, set at acceptance: a new
entry is younger than every valid entry, and among entries accepted in one cycle the lower port is
older. The bits cannot wrap, however long a descriptor waits. Each lane's arbiter grants, in each cycle,
the head entry for that lane when no valid entry for the same lane is older than it. A descriptor behind
another port's head therefore blocks younger descriptors for its lane until it reaches its own port's
head. The grant also needs the lane's ``desc_ready``. So descriptors for one lane, and with them the
descriptors for one destination, enter the lane in acceptance order, the lower port first within a
cycle. At most one descriptor enters a lane per cycle, and a descriptor waits for at most four grants
(at most two waiting for its lane, less the one granted in its acceptance cycle, plus three accepted
with it).

Admission limit
---------------

``hcp_steer`` keeps a virtual egress queue V, in units, which models the egress as if every accepted
record reached it at once and left at 16 units per cycle. Each cycle it is updated to

    V := max(0, V + 6 x (descriptors accepted) + R + W - 16 x (``egr_tready`` was high))

where R corrects the estimate when a record's size becomes known: each record that the merge takes adds
its units minus 6, and a clear record, which no acceptance counted, adds its 2 units. W adds the units
that the egress carries without records: 2 for each link header and the unused units of each word that
leaves partly filled. A descriptor is counted at 6 units until its record is taken.

While ``egr_tready`` was high in the previous cycle, every ``descN_ready`` is held low when V plus the
wait charge exceeds the bound. The bound is ``ADMIT_LIMIT`` (56 units), and 24 units while the SRAM FIFO
of the frame buffer holds a word. The wait charge is 16 units for each cycle since the acceptance of the
oldest descriptor that is not granted in the cycle, taken from the acceptance stamp of its port's head.
While egress is stalled the limit is off, so the buffers absorb the stall, and ingress then waits until V
has drained to the bound.

The limit follows from the latency budget. A record that finds V units ahead of it is delayed by V / 16
cycles beyond the 11 of the pipeline. Four descriptors accepted in one cycle add 24 units, so a
descriptor accepted while V is at most 56 finds at most 80 units ahead of its own last unit, which is
five word cycles, and reaches the pins by cycle 16. In ordinary traffic the records are smaller than 6
units, and the corrections R arrive six cycles after acceptance, so V rises by at most about 50 units
while traffic starts and then stays near 0 while records average 16 bytes or less. A burst of full
headers at four per cycle adds 8 units per cycle and is held after seven cycles. The review's throughput
case (four cycles of 24-unit vectors, then twelve of 8-unit vectors) peaks at 32 units plus the start-up
excess, which stays under the limit.

A word that passes through the SRAM FIFO takes two cycles more than one that goes straight to the egress
register, because it is written in one cycle and read in the next. The bound is therefore two words lower
while the FIFO holds a word.

A descriptor can also wait in its ingress entry behind older descriptors for its lane. No lane has more
than two descriptors waiting for it across the four ports after a cycle, so a descriptor waits for at
most four grants (one left of the two, plus three accepted with it). Descriptors accepted for other lanes
while it waits reach the egress ahead of it. The egress drains 16 units in each cycle of the wait, so the
wait charge of 16 units per cycle keeps the units that pass it within the same budget of 80 units.

The budget does not cover a descriptor that waits four grants for its lane, then a cycle in which the
lane inserts a context clear, and whose record then crosses a word boundary. Such a record takes 17
cycles. Random traffic with frequent clears shows it for about one record in ten thousand.

Throughput
----------

Egress carries 16 units per cycle. Four descriptors per cycle are sustained when each cycle's four go to
four different lanes, their age order allows it, and records average 16 bytes (4 units) or less with
bursts that stay under the admission limit. Frames close on vector boundaries, so a frame carries
2 header units and loses part of a vector at its end. At exactly 16-byte records every vector is 16
units, the frame closes at 1,010 units (2 + 63 x 16) and its last word carries 2 units, so 252 records
leave in 64 word cycles. The long-run rate is then 3.94 per cycle, reached once the virtual queue has grown to
the limit. Closing a frame inside a vector would need a second rotation of the vector in the same
cycle, which costs a second 768-bit shifter, so the design accepts this loss.

.. list-table::
   :header-rows: 1

   * - record mean
     - units offered per cycle
     - record units per frame
     - long-run descriptors per cycle
   * - 12 bytes
     - 12
     - about 1,010
     - 4.00
   * - 15.5 bytes
     - 15.5
     - about 1,009
     - 4.00
   * - 16 bytes
     - 16
     - 1,008
     - 3.94

The throughput workload runs at a mean of 15 to 15.5 bytes, at which egress has a spare word cycle in
every frame and the limit does not act.

Merge and word queue
--------------------

``hcp_merge`` takes the head record of every lane that has one in each cycle in which ``rec_ready`` is
high, and concatenates them in lane order 0 to 3 into one vector of up to 24 units (768 bits). All heads
are taken together, so no lane waits for another and a fixed order is fair. ``hcp_packer`` prepends the
link header when the vector starts a frame and rotates the vector into the tail. One vector can complete
two words, so completed words enter a word queue of six entries that takes two words per cycle and
gives one per cycle to the egress register or the SRAM FIFO. ``rec_ready`` is set for a cycle only if the
word queue can take every word that the tail and the vectors already in the merge stages can complete,
plus one more full vector, counting one word leaving per cycle while the SRAM FIFO has room. So the merge
pauses only when the word queue is backed up, which happens with egress stalled or after bursts larger
than the admission limit allows.

Frame buffer
------------

``hcp_framebuf`` holds 128 words in eight SRAMs (one 64-bit slice each) as a FIFO, with a 128-entry side
FIFO in flops that holds each word's unit count and ``tlast``. Words go from the word queue straight to
the egress register while the SRAM FIFO is empty and the egress register is free or being emptied, and
into the SRAM FIFO otherwise. The SRAM FIFO is read one cycle ahead of use.

When the last word of the SRAM FIFO leaves for the egress register, the head of the word queue waits for
the bypass in the next cycle instead of entering the FIFO, provided that the queue holds at most two words
with the words that arrive in that cycle. Once words arrive more slowly than they leave, this ends the
two extra cycles of the FIFO path. The wait keeps the reservation for ``rec_ready`` safe. After a cycle e
in which the head waits, one word leaves in every cycle and at most two arrive, so in cycle t the queue
holds at most 2 + (t - e - 1) words, which is six or fewer within the five cycles that the reservation
made in cycle e covers. The reservations made after cycle e see the queue as it is.

Lane
====

Each lane's input register (stage 2) takes either a descriptor or a context clear. ``desc_ready`` comes
from a flop and is high in cycle t only if the record FIFO can hold every entry in stages 2 to 5 plus one
more, counting the record taken in cycle t-1 as gone and assuming that no later record leaves, and no
clear is waiting to enter.

A clear from ``hcp_cfg`` (``ctx_clear`` with ``ctx_clear_index`` or ``ctx_clear_all``, a one-cycle pulse)
is registered and waits in the lane. The lane then holds ``desc_ready`` low for one cycle, and the clear
enters stage 2 in that free slot. A clear waits while the record FIFO has no room for it. A clear that
arrives while another waits in the same lane is merged with it. Two clears of one destination become one,
and any other pair becomes a clear of all that lane's destinations, which leaves the partner's mirror
consistent and costs only compression. In stage 3 it clears the valid flops of its destination (or all 384)
and, in the same cycle, the valid bits of every matching older entry in stages 4, 5 and 6, including the
bits that stage 5 writes at the end of the cycle and the new context that stage 4 computes. It then
passes down the pipeline as a clear record. Clear entries take no part in the destination compare. The
clear of the stage-6 entry is redundant, because that entry leaves at the edge at which the clear acts,
and is kept so that no entry behind a clear ever carries a set valid bit of a cleared destination.

The context loop spans stages 3 and 4. The SRAM samples the read address at the end of stage 3 and the
write at the end of stage 5, and a read and a write of one address at one edge return the old word. A
descriptor in stage 3 compares its destination with the entries in stages 4 and 5, and in stage 4 takes
the newest match (then in stage 5 or 6) in place of the SRAM words and valid flops. The bypass carries
the whole new context with its three valid bits, because the written context depends on the other
address word of the old one. That is 183 bits of context, since bits [63:55] of the header word are
always zero and are written as constants. Gaps of one and two cycles between descriptors to one destination
take the bypass, and a gap of three reads the SRAM.

The record FIFO has ``REC_FIFO_DEPTH`` entries (6, counting the output register). While a record is taken
in every cycle, the FIFO holds one record and stages 2 to 5 hold four, so the lane accepts a descriptor in
every cycle. ``rec_ready`` comes from a top flop; when ``rec_valid`` and ``rec_ready`` are both high in a
cycle, the head record is taken at its end.

Every lane input is captured by a flop at the boundary, and every output comes from a flop. The one
exception is ``rec_ready``, which enters the record FIFO's read logic and the select of the
``desc_ready`` flop's input through a few gates.

Configuration port
==================

Registers live in the ``clk`` domain and are reached by a four-phase handshake. The master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, waits for ``cfg_ack``, takes
``cfg_rdata`` while ``cfg_ack`` is high, lowers ``cfg_req`` and waits for ``cfg_ack`` to fall. The
configuration side registers the request and holds the address, write enable and write data in
registers without reset. The request level crosses into ``clk`` through a two-flop synchronizer, and the
core samples the held fields once it sees it. The core performs the access, holds the read data in a
register without reset and raises its acknowledge level, which crosses back through a two-flop
synchronizer. The configuration side loads ``cfg_rdata`` from the held read data when the synchronized
acknowledge rises and raises ``cfg_ack`` one cycle later.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - read
     - 0x48430001
     - block identifier and version
   * - 0x0004
     - ``FLUSH_TIMEOUT``
     - read, write
     - 5
     - [2:0] flush timer limit in cycles. Only bits [2:0] of a write are used. A value of 0 is taken as
       1 and a value above 5 as 5, and the register reads back the value in use.
   * - 0x0008
     - ``CONTEXT_CLEAR``
     - write
     - none
     - [8:0] destination, [16] all. A write clears the context of that destination in lane
       destination[1:0], or with bit 16 the contexts of every destination in all four lanes. Reads 0.
   * - 0x000C
     - ``FRAME_SEQUENCE``
     - read
     - 0
     - [15:0] sequence number of the next frame. It increases when a frame's link header is made.
   * - other
     -
     - read
     -
     - reads 0, writes are ignored and acknowledged

Writes to read-only registers are ignored and acknowledged. For a write, ``cfg_rdata`` is 0. The core
performs a write at the edge at which it raises its acknowledge, so an access is performed exactly when
its acknowledge is raised. An access that waits through a core reset is performed after it, and a
``CONTEXT_CLEAR`` performed then sends its clear records into the new stream. The order of a clear
against descriptors accepted while its write is in progress is free, and the position of the clear
record in the stream shows it.

The acknowledge of a ``CONTEXT_CLEAR`` write rises after the clear has been handed to the lanes, so a
descriptor accepted after ``cfg_ack`` rises is compressed after the clear.

Clocks and resets
=================

``clk`` and ``cfg_clk`` are asynchronous. Both resets are active low at the pins, pass through a two-flop
synchronizer of their own clock, and then act synchronously, so every flop can be a scan flop. ASAP7 has
no scan flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Clears every pipeline, queue, FIFO, valid flop, stamp, timer and register of the core. Ports
       accept nothing until the core leaves reset: ``descN_ready`` is low from the second cycle after the
       pin falls and ``egr_tvalid`` from the third. A frame being sent is cut without ``tlast``. A configuration access
       that meets it waits until the core leaves reset, and an acknowledge that is already raised stays
       until the request falls. The configuration side keeps running.
   * - ``cfg_rst_n`` alone
     - 8 ``cfg_clk`` cycles
     - Clears the registered request, ``cfg_ack`` and ``cfg_rdata``. The core sees the request fall and
       lowers its acknowledge, so the handshake is idle when the reset ends. Held address and data are
       not reset. Traffic on the core continues.
   * - both
     - the longer of the two
     - Both effects. The handshake is idle when both have ended.

After ``rst_n`` rises, ``descN_ready`` can be high from the fourth ``clk`` cycle. ``egr_tkeep`` and
``egr_tlast`` are 0 in reset, and ``egr_tdata`` is not reset.

The minimum lengths cover the two synchronizer stages, the registered reset inside each lane, and the
handshake's return to idle (request and acknowledge each cross once).

Floorplan
=========

The lane's placed cells take about 1,700 um2 and its three SRAMs 843 um2, so at 52% it is a 1:2 rectangle
of 100.44 um by 51.30 um, long side east to west (run ``trial-lane-place``). The four copies form a 2x2
array with channels of 12 um or less (11.88 um), all R0:
lane 0 south-west, lane 1 south-east, lane 2 north-west, lane 3 north-east. The top logic is a band of 100 um along
the south edge under the array, which holds about 54,000 cells: I/O registers along the pins, the frame-buffer SRAMs as one row in the
east half, and the lane interface, merge and packer between that row and the lanes. The band is taller
than the plan's 58 um because the SRAM row blocks M2 and M4 over a third of it, and an 80 um band did not
route globally (runs: top global route and band). Each lane's pins sit
in the middle of its south edge on M5, with the clock pin at the centre. Inside the lane the three context
SRAMs stand in one row against the north edge of the core at its west end, pins west, 16.2 um apart.
An SRAM blocks both of the lane's horizontal layers (M2 and M4) over two thirds of the core's height, so
each SRAM column makes every east-west net pass below it; at the west end, where the pin row has not
begun, the fewest nets cross, and the rest of the core is open full height (runs: lane routing, where the
context SRAMs stand). The SRAM pins sit
every 0.144 um on M4 and leave westwards on M4, which can't pass the via stacks under an M5 supply strap,
so each SRAM's west edge stands 3 um east of a strap pair. Lanes 2 and 3 are reached over
lanes 0 and 1 on M6 and M7, which the lanes do not use. The die is then 217.08 um by 218.97 um. The
outlines were fixed at RTL freeze from the frozen netlist: the lane's core is 98.28 um by 49.14 um, which
its scan cells and SRAMs (2,507.6 um2) fill to 51.9%, inside a die of 100.44 um by 51.30 um. The top's
band was raised from 80 to 100 um after the freeze, a layout change only, which makes the top's core
212.76 um by 214.65 um.

South-edge pin order
--------------------

From the west, bit-ascending: ``desc0_data[0]`` to ``desc0_data[127]``, ``desc0_valid``, ``desc0_ready``,
then ports 1, 2 and 3 alike, then ``clk`` and ``rst_n``, then ``egr_tdata[0]`` to ``egr_tdata[511]``,
``egr_tkeep[0]`` to ``egr_tkeep[63]``, ``egr_tlast``, ``egr_tvalid`` and ``egr_tready``, 1,101 pins in all.
The ``cfg_`` ports are on the east edge in port-list order from the south, bit-ascending. The scan ports
are on the west edge within the band, from the south ``scan_en``, ``scan_in[0]`` to ``scan_in[87]``, then
``scan_out[0]`` to ``scan_out[87]``.

Clock tree
==========

Because all four lanes are R0 copies, their clock pins form a rectangle of (lane width + channel) by
(lane height + channel). A scripted H-tree on M6 and M7 runs from the ``clk`` pin north up the vertical
channel to the centre of that rectangle, then east and west on M6 and north and south on M7 to the four
lane clock pins. Its buffers stand on the trunk and at the centre. The arms and legs run over the lanes as
unbuffered wire with a non-default rule, identical by symmetry. A tap on the trunk inside the band feeds
the top's own tree, delayed so that top registers match the full arrival at lane registers at each
corner. SRAM clock pins hang on the register tree of their level. Targets at each corner: insertion at
most 595 ps, skew at most 100 ps, the four taps within 20 ps.

The H-tree is built after the band's own tree, by ``flow/scripts/top_htree.tcl``:

.. list-table::
   :header-rows: 1

   * - element
     - cell
     - place
     - net and layers
   * - root buffer
     - BUFx12
     - on the trunk's line at the core's south edge
     - ``clk`` from the pin
   * - tap buffer
     - BUFx12
     - on the trunk, level with the band tree's root
     - ``htree_trunk_south``, M6 and M7, double width and spacing
   * - centre buffer
     - BUFx16f
     - centre of the lane clock pins, in the vertical channel
     - ``htree_trunk_north``, M6 and M7, double width and spacing
   * - arms and legs
     - none
     - over the lanes
     - ``htree_arms``, M6 and M7, double width and spacing
   * - top driver
     - BUFx4
     - beside the tap buffer
     - ``htree_top_tap`` to the band tree's root

The script finds the lane clock pins by query and stops unless they form a rectangle. Delay buffers then
close the gap between the top's mean register arrival and the lane registers' arrival (the lane clock pin
plus the lane's own mean insertion, which its routed views record) at the slow corner, to within 8 ps.
They go after the top driver when the top is early, and on the trunk ahead of the centre, in the vertical
channel, when the lanes are early. The H-tree's nets alone keep the net type CLOCK, which the global
router holds to M6 and M7; the band's tree is routed as ordinary nets.

Each level's own tree is built with its SRAM clock pins off the net, because the tree builder would
otherwise put the SRAMs on a macro tree of their own. Each SRAM then gets a buffer of its own beside
its clock pins, a copy of the buffer above the nearest leaf of its own clock that is free-running and
drives registers and no buffer or clock gate. The flow stops if an SRAM's clock pins were on a gated net
or on two clocks.

Power
=====

The top grid has M1/M2 rails in the band, M4/M5 straps and an M8/M9 mesh over the whole die, connected down
to each lane's M5 straps, which are the lane's supply pins. Supply enters at bumps of 16 um on a 40 um
pitch for each rail. Each SRAM counts 3 mW. The 2.5% static drop is shared as 1.75% for the top and 0.75%
inside a lane, since the drops add.

Scan
====

``scan_in[i]`` feeds chain i and chain i ends at ``scan_out[i]``. Chains 0 to 22 hold the top's ``clk``
flops and chain 23 its ``cfg_clk`` flops. Chains 24 + 16k to 39 + 16k are lane k's chains 0 to 15, which
enter the lane on its own ``scan_in[0]`` to ``scan_in[15]``. Chains are stitched by location after
placement and again once the clock tree is built, then with the leaves in order of falling clock
arrival, so that no link runs from an earlier to a later leaf. They never cross a clock domain or a
level, hold at most 400 flops, and never end on a synchronizer's first stage. The flops of each chain
are listed in ``reports/scan_chains.rpt`` of each level's build. ASAP7's scan flop has only an inverted output, so a chain inverts at every
flop. In ``func`` mode ``scan_en`` is 0. It changes only while the clocks are stopped, since neither mode
times its transitions.
