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
per lane, the crossbar, the admission limit and the hand-over of context clears to the lanes),
``hcp_merge`` (merge input registers and compaction), ``hcp_packer`` (link header, rotation into the
frame tail, frame closing, flush), ``hcp_framebuf`` (word queue, SRAM FIFO and side FIFO), ``hcp_egress``
(output register), ``hcp_cfg`` (register port and its handshake into ``clk``). Lane units:
``hcp_lane_in`` (input register and clear insertion), ``hcp_ctx_lookup`` (SRAM read, valid flops and
write-back bypass), ``hcp_compress`` (field compare, address difference, record assembly, context
write-back) and ``hcp_rec_fifo`` (``REC_FIFO_DEPTH`` entries). Every SRAM is instantiated through
``hcp_sram_128x64``, every clock gate through ``hcp_clock_gate`` (``ICGx1_ASAP7_75t_R``) and every
synchronizer through ``hcp_sync``.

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
  (address minus the stored address, modulo 2\ :sup:`64`, read as a signed number) is sent when it fits
  in 32 signed bits, and the full address when it does not.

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
  expires while no record is on its way to the packer (see Flush).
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
     - ingress entry, arbitration on the registered lane ready, crossbar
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
     - merge input register (records, sizes and stamps as they arrive), age, compaction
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
acceptance cycle. The five cycles in between are shared as derived in Latency budget.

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

- The oldest record with a unit in the tail has an age of at least 14 in cycle t, less the number of
  words by which the word queue and the rotate register together exceed two. Flushed then, its word
  reaches the pins by cycle 16 of that record while egress is ready. The word in the egress register does
  not count, because it leaves in the same cycle while egress is ready.
- The flush timer has reached ``FLUSH_TIMEOUT`` cycles, and the record of every descriptor accepted
  before cycle t-1 reached the packer before cycle t. The timer starts at 1 in the cycle after the tail
  receives its first unit and is cleared whenever the tail is sent.

``FLUSH_TIMEOUT`` is 1 to 5 cycles, 5 after reset. The value in use in a cycle applies in that cycle, and
the timer has expired when it is at or above that value. The timer waits while a record is on its way,
because under load every hold of the ports leaves cycles without a vector, and a flush there would close
the frame with a partly filled word whose unused units reach the admission limit late (see Frame ends).
Under a steady stream the tail therefore waits until it fills or the age rule sends it. So the timer
sends a tail only after acceptance has paused for seven cycles; otherwise the age rule sends it.

Whether a vector that reaches the packer in the cycle in which the tail is flushed joins that word or
starts the next frame is free.

Ingress and arbitration
-----------------------

Each port has two entries (``hcp_ingress``), which leave in any order. A new descriptor takes the entry
that is free at the start of its cycle. ``descN_ready`` comes from a flop and is high in cycle t only
if, after cycle t-1, the port has a free entry, no lane has more than two descriptors waiting for it
across the four ports, and the admission limit allows it. The count is per lane because the four
descriptors accepted in one cycle for four lanes all leave in the next, and a total across the ports
would close every port in every other cycle. A context clear counts as one descriptor waiting for each
lane that it clears during six cycles (see Context clears).

After a core reset the ports stay closed until the registered ready of every lane has been seen high.
The lanes leave reset later than the top, and a descriptor accepted before they are ready would wait for
them on top of its wait for the lane.

Age order is held as a matrix of pairwise bits between the eight entries, set at acceptance: a new
entry is younger than every valid entry, and among entries accepted in one cycle the lower port is
older. The bits cannot wrap, however long a descriptor waits. Each lane's arbiter grants, in each cycle,
the oldest valid entry for that lane, in whichever entry of its port it stands. The grant also needs the
lane's ready as registered in the top, which is the lane's ``desc_ready`` of the previous cycle (see Lane
ports). So descriptors for one lane, and with them the descriptors for one destination, enter the lane
in acceptance order, the lower port first within a cycle, and descriptors for different lanes leave a
port in any order. A descriptor for one lane never waits behind a descriptor for another, so every cycle
in which a lane's registered ready is high grants its oldest waiting descriptor. At most one descriptor
enters a lane per cycle. After its acceptance cycle a descriptor has at most four older descriptors for
its lane (at most two waiting for its lane, less the one granted in its acceptance cycle, plus three
accepted with it), and it is granted by cycle 5, also when a clear's cycle falls into its wait (see
Context clears).

Admission limit
---------------

``hcp_steer`` keeps a virtual egress queue V, in units, which models the egress as if every accepted
record reached it at once and left at 16 units per cycle. Each cycle it is updated to

    V := max(0, V + 6 x (descriptors accepted) + C + R + W - 16 x (``egr_tready`` was high))

A descriptor is counted at 6 units when it is accepted. C counts a context clear at the 2 units of its
record for each lane that it clears (8 for a clear of all), in the cycle in which ``hcp_steer`` receives
it from ``hcp_cfg``. R corrects the estimate once a record's size is known: each descriptor's record in
the merge input register adds its units minus 6, and a clear record adds nothing. W adds the units that
the egress carries without records: 2 for each link header and the unused units of each word that
leaves partly filled. R, W and the drain pass through a register, and R is taken from the merge input
register rather than from the lane pins (see Lane ports), so a record's correction reaches V in cycle 9
of its descriptor. Every correction is a refund, because no record is longer than 6 units and a clear
is counted in full before its record exists. While V stays above 0, a late refund only keeps V above the
backlog that it models. The floor at 0 breaks this: a refund that arrives while V sits at 0 is lost,
and the refunds of the records then in flight later hold V below the backlog. Two clears that merge in
a lane (see Lane) are counted twice, and the surplus leaves V when it next drains to 0.

``hcp_steer`` therefore also keeps a known queue K, the same model with every record counted at its own
size. A record enters K from the merge input register, seven cycles after its acceptance, together
with the drain of the cycle seven cycles earlier:

    K := max(0, K + (units of the data records in the merge input register) + W - 16 x (``egr_tready`` was high seven cycles ago))

The floor F adds to K the descriptors accepted in the last seven cycles, counted at the smallest size
among the data records of the last five cycles in which the merge input register held data records (2
units while it has held none since reset), less 16 units for each of those seven cycles with
``egr_tready`` high. F never counts a
refund, so it follows the backlog after a switch to larger records, once they have reached the merge
input register for five cycles, and after an egress stall. While sizes vary within every five cycles
it stays near or below V. A run of five or more cycles of larger records followed by smaller ones makes
it count the smaller records in flight at the larger size, and it then holds the ports early (see Open
cases). A cycle in which the merge input register holds no data record leaves the five sizes as they
are, so that a gap in the traffic does not shorten the history to the larger records.

While ``egr_tready`` was high in the previous cycle, every ``descN_ready`` is held low when V plus the
wait charge exceeds the bound, and also while the wait age is two cycles or more. In this comparison
the descriptors of the cycle are counted at 6 units for every port whose ready is high, whether or not it
accepts, so the comparison takes only registers and the descriptor pins reach the ready flops through
the lane counts alone. The register V itself adds the descriptors actually accepted. The wait age is the
number of cycles since the acceptance of the oldest descriptor in the ingress entries, taken from its
own acceptance stamp, and the wait charge is 16 units for each of these cycles. A descriptor that is
granted in the cycle still counts. Leaving it out would put the arbitration in front of the admission
sum, a path of about 1.2 ns at the slow corner after placement, and counting it only holds the ports
sooner, so every bound derived below still holds. The ports are also held when F plus the wait charge
exceeds the floor's bound. There the descriptors of the cycle are counted at the largest size among the
data records of the last five cycles in which the merge input register held data records (6 units
while it has held none since reset). Counted at 6 units, records of exactly 4 units, for which F equals
K, would close the ports at every frame end while K is 0. The bound is ``ADMIT_LIMIT`` (56 units), and
24 units while the SRAM FIFO of the frame buffer holds a word. The floor's bound is the same, less 17 units while the frame being filled
has fewer than 240 units of room (see Frame ends below). While egress is stalled the limit is off, so
the buffers absorb the stall, and ingress then waits until V and F have drained to their bounds.

The limit follows from the latency budget. A record that finds V units ahead of it is delayed by V / 16
cycles beyond the 11 of the pipeline. Four descriptors accepted in one cycle add 24 units, so a
descriptor accepted while V is at most 56 finds at most 80 units ahead of its own last unit, which is
five word cycles, and reaches the pins by cycle 16. In ordinary traffic the records are smaller than 6
units, and the corrections R reach V eight cycles after acceptance, so V rises by 8 units in each of
those cycles while traffic starts at four per cycle. It reaches about 64 units, which can hold the ports
for a cycle, and then stays near 0 while records average less than 16 bytes. A burst of full headers at
four per cycle adds 8 units per cycle, and with the wait charge of 16 units that flowing traffic
carries it is accepted for six cycles and held in the seventh. The review's throughput case (four
cycles of 24-unit vectors, then twelve of 8-unit vectors) peaks at 32 units plus the start-up excess,
which stays under the limit.

A word that passes through the SRAM FIFO takes two cycles more than one that goes straight to the egress
register, because it is written in one cycle and read in the next. The bound is therefore two words lower
while the FIFO holds a word.

Frame ends
~~~~~~~~~~

A frame that closes on its size leaves up to 15 units of its last word unused, and the next frame starts
behind a 2-unit link header. These 17 units reach V and K as W only when the last word leaves the
packer, after the descriptors that they delay were accepted. The records that can be packed before a
descriptor accepted now are those of the last eight cycles of acceptances and the merge stages, at
most 240 units, so ``hcp_packer`` reports a frame with less room than that and a tail that holds units,
and the floor's bound is then 17 units lower. With full headers from an idle block, F equals V from the
eighth cycle of the burst, when their sizes are known, and the lower bound keeps every record within 16
cycles at every ``FLUSH_TIMEOUT`` value. In the first seven cycles F counts them at 2 units, and V alone
holds the ports. V keeps its bound at a frame's end: it counts the
records in flight at 6 units, and a bound lowered for V as well would hold the bench's bursts of
24-byte and 8-byte records to 3.92 descriptors per cycle.

A flush closes the frame in the same way, and its unused units and the next link header also reach V and
K late. The flush timer therefore waits while a record is on its way (see Flush), so that a hold of the
ports under load does not close the frame. The age rule still closes frames under load, and the bound
has no allowance for it (see Open cases).

A descriptor can also wait in its ingress entry behind older descriptors for its lane, for at most four
cycles (see Context clears). Descriptors accepted for other lanes while it waits reach the egress ahead
of it. The egress drains 16 units in each cycle of the wait, and the wait charge of 16 units per cycle
keeps the units that pass it within the same budget of 80 units. The hold at a wait age of two limits
the passing further: only descriptors accepted in the two cycles after a waiting descriptor can pass it.
Passing records reach the egress just ahead of the waiting one, when the egress has had no time to
drain them. A hold from a wait age of three is not enough: in the bench's case of one lane taking a third
of a stream of full headers, a record then takes 17 cycles.

The hold costs throughput only where one lane receives more than one descriptor per cycle. Descriptors
to one lane from all four ports enter at 0.67 per cycle (four in six cycles), against the lane's one per
cycle.

Open cases
~~~~~~~~~~

The sizes of the records in flight are unknown for seven cycles after acceptance, so V and F estimate
them. In the legal traffic below the estimate is wrong, and records take more than 16 cycles or the
ports are held below four per cycle. Each case has four ports offering to four lanes with ``egr_tready``
high. The figures are from the bench of 66a4b5d with seed 21, except those of ``burst``, which runs
eight seeds.

.. list-table::
   :header-rows: 1

   * - traffic
     - bench part
     - result
   * - switch from the throughput workload to full headers, by first use or a clear of all
     - ``burst``
     - up to 22 cycles after a switch to first use and 19 after a clear of all (23 and 21 on other
       seeds), then about 2.1 descriptors per cycle
   * - drawn sizes, 6 units with probability 3/4, else 2 units (20 bytes)
     - ``size_latency``
     - up to 22 cycles, 39,674 of 59,340 records over 16
   * - drawn sizes, one record in three of 6 units, the others of 2 to 5 units (17.33 bytes)
     - ``size_latency``
     - up to 17 cycles, 18 of 88,444 records over 16
   * - drawn sizes, 2 or 6 units (16 bytes)
     - ``size_latency``, ``size_mix``
     - up to 17 cycles, 20 of 93,120 records over 16; 3.822 descriptors per cycle
   * - drawn sizes at 16 bytes, 3 or 5 units, or 2 to 6 units
     - ``size_mix``
     - 3.904 and 3.859 descriptors per cycle
   * - six cycles of 6-unit records, then six of 2-unit records (16 bytes)
     - ``size_latency``
     - up to 18 cycles, 256 of 10,628 records over 16; 3.124 descriptors per cycle
   * - full headers on warm contexts where in each cycle the four ports offer together or, with
       probability 1/5, none offers, and full headers after a frame closes on its size
     - ``close_pause``
     - up to 18 cycles at ``FLUSH_TIMEOUT`` 2 (363 of 10,896 records over 16) and 5 (518 of 10,788),
       within 16 at 1, 3 and 4; run alone on eight other seeds, up to 18 cycles at every value
   * - drawn sizes, 2 or 6 units (15 bytes)
     - ``size_mix``
     - 3.943 descriptors per cycle
   * - five or six cycles of 6-unit records, then six or eight of 2-unit records (14.15 to 15.27 bytes)
     - ``size_runs``
     - 3.359 to 3.668 descriptors per cycle

Records larger than estimated cause the first six rows. V counts each descriptor at 6 units and refunds
the difference when its record reaches the merge input register. While V sits at its floor of 0 those
refunds are lost, and the refunds of the records then in flight later hold V below the backlog. F counts
the records in flight at the smallest size of the last five cycles of known records, which is 2 units
as soon as one 2-unit record is among them. After a switch to full headers, and with sizes that vary
from record to record, neither follows the backlog, which grows past the 80 units of the budget. At a
mean of 16 bytes the egress is the bottleneck and V stays above 0, so it counts the records in flight at
6 units and holds the ports early, while F counts them at 2 units.

Units that reach V and K late cause the next row. A partly filled word that the age rule flushes
leaves up to 15 units unused and starts the next frame behind a link header, and these units reach V
and K only when the word leaves the packer, after the descriptors that they delay were accepted. The
floor's bound is 17 units lower only while the frame has less than 240 units of room. Once the word
queue is long, the age rule flushes every tail that the next vector does not fill, so every pause in
the offer closes a frame, and every close keeps the queue long.

Holds without a backlog cause the last two rows. With drawn sizes, a few vectors of large records in
a row fill the word reservation of ``hcp_merge`` (see Merge and word queue) although the SRAM FIFO has
room. ``rec_ready`` then falls for a cycle, about four times in 1,000 cycles for records of 2 and 6
units at 15 bytes, the lanes lower their ready a cycle later, a descriptor waits, and the wait age closes
every port. A word queue of eight entries with limits of 12 and 6 words removes these pauses, but its
1,036 flops do not fit the top's 23 chains of 400 flops. After five or more cycles of 6-unit records, F
counts the 2-unit records that follow at 6 units and closes the ports.

No admission rule removes these cases together. A rule that never lets a record pass 16 cycles must
count every record of unknown size at 6 units, which at four per cycle adds 8 units for each of the
seven cycles, 56 of the 80 units of the budget. On the block such a count kept every bench record within
15 cycles and held the throughput workload to 2.9 descriptors per cycle. A model of the admission alone,
which favours the block, gives the most that such a rule can carry: records of 2 and 6 units at 15
bytes at 3.67 descriptors per cycle and records of 3 and 4 units at 3.94, or at 3.84 and 3.97 with each
port held on its own. With sizes known at the end of lane stage 4, the earliest point after the
context's SRAM read, the same mixes reach 3.86 and 3.97, or 3.93 and 3.99 port by port (run record
Admission limit and latency in the bench, sections Admission on an exact count and Bound on a safe
admission rule). The 16-cycle latency in all legal traffic and four descriptors per cycle at 16 bytes
or less are therefore not met together by this pipeline, and the block keeps the estimates.

Context clears
--------------

A clear takes a slot of its lane's input register, so the lane's ready as the arbiters see it is low for
one cycle, the clear's cycle (see Lane). A descriptor that already waits behind four older descriptors
for that lane and also meets the clear's cycle would be granted in cycle 6 and could reach the pins in
cycle 17. ``hcp_steer`` registers each clear pulse from ``hcp_cfg`` (``ctx_clear`` and ``ctx_clear_all``)
where it enters, because ``hcp_cfg`` stands at the east edge, and receives the clear in the cycle after
the pulse. It then handles the clear in two ways:

- It passes the clear to the lanes three cycles after it receives it.
- In the cycle in which it receives the clear and the five after, it counts the clear as one descriptor
  waiting for each lane that the clear reaches.

Let the steer receive a clear in cycle K. The clear reaches the lane in cycle K+3, and the lane registers
it and lowers ``desc_ready`` in cycle K+5, so the registered ready is low in cycle K+6, in which the
clear enters stage 2. If the lane's ready was already low in cycle K+4, which happens only while the
merge pauses, the clear enters in cycle K+5 instead. While the merge takes every record, a lane's ready
is low only in a clear's cycle (see Lane), and two clears reach the steer more than 20 cycles apart,
because each write completes its handshake first. Each cycle from the acceptance of a descriptor D in
cycle a until its grant either grants an older descriptor for D's lane or is the clear's cycle, because
the arbiter grants the lane's oldest descriptor in whichever entry it stands (see Ingress and
arbitration), and at most one clear's cycle falls into that time:

- a <= K. D's ready was decided before the steer received the clear. At most four older descriptors are
  waiting for the lane after cycle a, so D is granted by cycle a+5 <= K+5, before the clear's cycle.
- K+1 <= a <= K+6. D's ready was decided in cycles K to K+5, while the clear counted as waiting, so at
  most one older descriptor for the lane waited from before cycle a. If it is granted in cycle a, at
  most three descriptors accepted with D remain ahead of D, and the clear's cycle. If cycle a is the
  clear's cycle, at most four remain and no other clear's cycle. If none waited, at most three are
  ahead with the clear's cycle. D is granted by cycle a+5 in each case.
- a >= K+7. The clear's cycle has passed.

So no descriptor waits more than four cycles for its grant. The clear's 2 units enter V in cycle K (term
C), before any descriptor whose record can follow the clear's record is accepted.

Latency budget
--------------

A descriptor that is granted in cycle 1 + w, after w cycles of waiting (at most 4), has its record in
the merge input register in cycle 7 + w and its vector in the packer in cycle 8 + w. With no words
queued for the egress, a record that ends in a word completed by its vector reaches the pins in cycle
11 + w, or 12 + w when that is the vector's second word. A record that ends in the tail reaches the pins
by cycle 16 through the age rule of the flush, provided that the tail can be flushed when the rule
fires. The tail is only flushed alone, never in a cycle in which a vector completes a word. So when the
vector completes a word, a record whose deadline is already due is flushed one cycle after its vector,
and reaches the pins in cycle 12 + w behind one completed word and in cycle 13 + w behind two.

A wait of three cycles therefore always fits. A wait of four fits when no record of another lane stands
ahead of the record in its vector: the tail holds at most 16 units and the record at most 6, so its last
unit lies in the first or second word, and at most one completed word precedes it. The hold at a wait
age of two ensures this. A descriptor D accepted in cycle a that waits four cycles is granted in cycle
a+5, and a record of another lane in the same vector was granted in that cycle too:

- If it was accepted in cycle a or earlier, it was granted by its own cycle 5, which is a+4 or earlier,
  unless it was accepted in cycle a and also waits four cycles. A wait of four needs at least two
  descriptors of the same lane among the other ports of the acceptance cycle (three without a clear's
  cycle in the wait, two with one), and besides D and that record the four ports hold only two.
- If it was accepted after cycle a, it was accepted in cycles a+1 to a+4. In cycles a+1 to a+3 the
  ports were closed, because after each of cycles a to a+2, D's lane still had D and two older
  descriptors waiting for it, or D, one older descriptor and a clear. In cycles a+3 and a+4 they were
  also closed because D had waited two cycles.

Words already queued for the egress are covered by the admission limit as derived above, except in the
open case described there. The egress drains 16 units of what stands ahead of a descriptor in every
cycle of its wait, so the wait and the queue overlap rather than add, and the wait charge and the hold
keep the units that pass a waiting descriptor within the same 80 units.

Throughput
----------

The block must sustain four descriptors per cycle while records average 16 bytes or less, provided that
each cycle's four descriptors go to four different lanes. Egress carries 16 units per cycle, and below
a mean of 16 bytes it has room for the link headers and the ends of frames.

Frames close on vector boundaries, so a frame carries 2 header units and loses part of a vector at its
end. At exactly 16-byte records every vector is 16 units, the frame closes at 1,010 units (2 + 63 x 16)
and its last word carries 2 units, so 252 records leave in 64 word cycles, 3.94 per cycle. The egress
itself bounds this case at about 3.98 per cycle: a 64-word frame has 1,022 units behind its link header,
which hold 255 records of 4 units. Closing a frame inside a vector would need a second rotation of the
vector in the same cycle, which costs a second 768-bit shifter, so the packer is left as it is. At a
mean of exactly 16 bytes the block therefore falls short of the requirement. Records of exactly 4 units
and records of mixed sizes that fill 16 units in every cycle reach the 3.94. Below 16 bytes the block
falls short with some drawn sizes and with some fixed groups of sizes (see Admission limit, Open cases).

The bench measures these rates with egress always ready (bench of commit 66a4b5d; the 16-unit cycles
over 2,000 cycles of ``test=merge``, exactly 4 units over 6,016 cycles after 400, the others over 6,000
cycles after 400 of the same traffic, seed 21 for the drawn mixes):

.. list-table::
   :header-rows: 1

   * - records
     - mean
     - descriptors per cycle
   * - throughput workload
     - 15.26 bytes
     - 4.000
   * - drawn, 2 and 6 units
     - 15 bytes
     - 3.943
   * - drawn, 2 to 6 units
     - 15 bytes
     - 4.000
   * - drawn, 3 and 4 units
     - 15 bytes
     - 4.000
   * - drawn, 3 and 4 units
     - 15.5 bytes
     - 4.000
   * - 16 units in every cycle, mixed sizes
     - 16 bytes
     - 3.938
   * - exactly 4 units
     - 16 bytes
     - 3.938
   * - drawn, 3 and 5 units
     - 16 bytes
     - 3.904
   * - drawn, 2 to 6 units
     - 16 bytes
     - 3.859
   * - drawn, 2 and 6 units
     - 16 bytes
     - 3.822

Merge and word queue
--------------------

``hcp_merge`` takes the head record of every lane that has one in each cycle in which ``rec_ready`` is
high, and concatenates them in lane order 0 to 3 into one vector of up to 24 units (768 bits). All heads
are taken together, so no lane waits for another and a fixed order is fair. The merge input register
takes each lane's ``rec_data``, ``rec_units`` and ``rec_stamp`` as they arrive, with no logic in front,
and is clocked for a lane when its record is taken (``rec_valid`` and ``rec_ready`` high). The take
itself is registered as the entry's valid bit. In cycle 7 the records and sizes are masked by the valid
bits, each record's age in cycle 9 is computed as ``stamp`` + 2 - ``rec_stamp`` from the counter's value
in cycle 7, and the records are compacted. ``hcp_steer`` takes the sizes, valid bits and clear flags for
its corrections from this register.

``hcp_packer`` prepends the link header when the vector starts a frame and rotates the vector into the
tail. One vector can complete two words, so completed words enter a word queue of six entries that takes
two words per cycle and gives one per cycle to the egress register or the SRAM FIFO.

``rec_ready`` is set for a cycle only if the word queue can take every word that the tail and the
vectors already in the merge stages can complete, plus one more full vector, counting one word leaving
per cycle while the SRAM FIFO has room. A vector completes at most two words, and one when it has 14
units or fewer, and the tail holds one more. The size of a vector that is taken arrives too late for
this sum, so the vector counts as two words in the cycle in which it is taken and by its real size from
the merge input register one cycle later. The sum is the words in the word queue and in the rotate
register, one for a tail that holds units, the words of the vector register and of the merge input
register, and two for a vector taken in the cycle. ``rec_ready`` is high in the next cycle when the sum
is at most 10 while the SRAM FIFO has room, and at most 4 otherwise. With the two words of the next
vector, 10 leaves at most 12 words for the six entries and the six words that leave in the next six
cycles, and 4 leaves six words for the entries alone. Counting a taken vector as two words can only
raise the sum, so the queue stays safe with the same limits. The lane side reaches the decision only
through ``rec_valid``, in the OR of the four takes that selects between two comparisons made beforehand.
The merge pauses only when the word queue is backed up, which happens with egress stalled or after
bursts larger than the admission limit allows, and the throughput workload runs without a pause.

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
from a flop, and the top grants on its registered copy, so a descriptor can arrive in cycle t+1 whenever
``desc_ready`` was high in cycle t, also if the lane has lowered it in cycle t+1. ``desc_ready`` is high
in cycle t+1 only if the record FIFO can hold every entry in stages 2 to 5, the entry that enters stage 2
in cycle t, the entry that may enter in cycle t+1 and one more, counting the record taken in cycle t as
gone and assuming that no later record leaves. The entry of cycle t is counted when ``desc_ready`` was
high in cycle t-1 or a clear enters, and the entry of cycle t+1 when ``desc_ready`` is high in cycle t or
a clear waits. The lane takes both from its own flops (``desc_ready`` and a copy of it one cycle older),
not from ``desc_valid``, which arrives late.

A clear from the top (``ctx_clear`` with ``ctx_clear_index`` or ``ctx_clear_all``, a one-cycle pulse)
is registered and waits in the lane. A clear enters stage 2 only in a cycle in which no descriptor can
arrive, which is a cycle after one with ``desc_ready`` low, and only while the record FIFO has room for
it. A waiting clear therefore holds ``desc_ready`` low for one cycle and enters in the next, in which
``desc_ready`` can be high again, since the next descriptor arrives a cycle later. A clear that finds
``desc_ready`` already low enters in the next cycle without lowering it further. A clear waits, with
``desc_ready`` low, while the record FIFO has no room for it. The FIFO cannot overflow, because the ready
rule has counted every entry that can enter stage 2: a descriptor through the ready on which it was
granted, and a clear as the entry of the next cycle while it waits. A clear that arrives while another
waits in the same lane is merged with it. Two clears of one destination become one, and any other pair
becomes a clear of all that lane's destinations, which leaves the partner's mirror consistent and costs
only compression. In stage 3 it clears the valid flops of its destination (or all 384) and, in the same
cycle, the valid bits of every matching older entry in stages 4, 5 and 6, including the bits that stage 5
writes at the end of the cycle and the new context that stage 4 computes. It then passes down the
pipeline as a clear record. Clear entries take no part in the destination compare. The clear of the
stage-6 entry is redundant, because that entry leaves at the edge at which the clear acts, and is kept
so that no entry behind a clear ever carries a set valid bit of a cleared destination.

The context loop spans stages 3 and 4. The SRAM samples the read address at the end of stage 3 and the
write at the end of stage 5, and a read and a write of one address at one edge return the old word. A
descriptor in stage 3 compares its destination with the entries in stages 4 and 5, and in stage 4 takes
the newest match (then in stage 5 or 6) in place of the SRAM words and valid flops. The bypass carries
the whole new context with its three valid bits, because the written context depends on the other
address word of the old one. That is 183 bits of context, since bits [63:55] of the header word are
always zero and are written as constants. Gaps of one and two cycles between descriptors to one destination
take the bypass, and a gap of three reads the SRAM.

The record FIFO has ``REC_FIFO_DEPTH`` entries (7, counting the output register). While a record is
taken in every cycle, the FIFO holds one record and stages 2 to 5 hold four, and the ready rule adds the
entries of the current and the next cycle and one more and removes the record taken, 7 in all. So the
lane accepts a descriptor in every cycle, and while the merge takes every record its ready falls only for
a clear. With 6 entries the ready would fall in every other cycle. ``rec_ready`` comes from a top flop;
when ``rec_valid`` and ``rec_ready`` are both high in a cycle, the head record is taken at its end.

Lane ports
----------

A wire between a northern lane and the band takes most of a cycle, so neither end puts logic on it.
Every lane output leaves a flop at its pin, and every lane input is captured by a flop at the boundary.
The one exception is ``rec_ready``, which enters the record FIFO's read logic and the select of the
``desc_ready`` flop's input through a few gates. In the top every lane output reaches a band flop through
at most a few gates, and no adder, comparison or arbitration acts on it before that flop:

.. list-table::
   :header-rows: 1

   * - lane output
     - band flop
     - logic in front of it
   * - ``desc_ready``
     - registered lane ready in ``hcp_top``, which the arbiters use
     - none
   * - ``rec_data``, ``rec_units``, ``rec_stamp``
     - merge input register
     - none, the register is clocked by the lane's take
   * - ``rec_valid``
     - valid bits and clock gates of the merge input register
     - AND with ``rec_ready``
   * - ``rec_valid``
     - ``rec_ready``
     - the AND, the OR of the four takes and a two-way select

Record sizes reach the word reservation and the admission corrections one cycle later, from the merge
input register, and ``desc_ready`` reaches the arbiters one cycle later, which the lane's ready rule
covers.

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
     - [2:0] flush timer limit in cycles. A write of 0 is taken as 1, and a write whose 32-bit value is
       above 5 as 5. The register reads back the value in use.
   * - 0x0008
     - ``CONTEXT_CLEAR``
     - write
     - none
     - [8:0] destination, [16] all. Other bits are ignored. A write clears the context of that
       destination in lane destination[1:0], or with bit 16 the contexts of every destination in all
       four lanes. Reads 0.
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

The core raises the acknowledge of a ``CONTEXT_CLEAR`` write at the edge at which it sends the clear to
``hcp_steer``, which receives it one cycle later and hands it to the lanes three cycles after that (see
Context clears). ``cfg_ack`` rises at
least three ``cfg_clk`` cycles after the acknowledge, so the clear has reached the lanes by then, which
holds while the ``cfg_clk`` period is at least twice the ``clk`` period. A descriptor accepted after
``cfg_ack`` rises is compressed after the clear.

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
       accept nothing until the core leaves reset: ``descN_ready`` is low from the second ``clk`` edge
       after the first edge that samples ``rst_n`` low, and ``egr_tvalid``, ``egr_tkeep`` and
       ``egr_tlast`` are 0 from the third. A frame being sent is cut without ``tlast``. A configuration access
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

The first descriptor can be accepted at the eighth ``clk`` edge after the first edge that samples
``rst_n`` high, once every lane has left its reset (see Ingress and arbitration). ``egr_tkeep`` and ``egr_tlast`` are 0 in reset, and
``egr_tdata`` is not reset.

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
are on the side edges within the band, each lane's 16 chains as ``scan_in`` and then ``scan_out``,
bit-ascending. The top's own chains are on the west edge, from the south ``scan_en``, ``scan_in[0]`` to
``scan_in[23]``, then ``scan_out[0]`` to ``scan_out[23]``, and the chains of lanes 0 and then 2 follow
them. Lanes 1 and then 3 follow the ``cfg_`` ports on the east edge. A lane's scan pins end its pin row
at the east, so each chain enters on the side of its lane's column, and the north lanes' chains are
reached over the south lanes on M6 and M7. The side edges' pins are 0.432 um apart and packed up
against the lanes, which keeps most of the ``cfg_`` ports above the frame-buffer SRAM row.

Clock tree
==========

Because all four lanes are R0 copies, their clock pins form a rectangle of (lane width + channel) by
(lane height + channel). A scripted H-tree on M6 and M7 runs from the ``clk`` pin north up the vertical
channel to the centre of that rectangle. From the centre buffer its vertical bar runs up and down the
channel to four tap buffers, one for each lane, each standing in the channel level with its lane's clock
pin. Each tap buffer drives a straight arm east or west over the lane edge to the pin, so the four arms
are equal by construction and every lane sees a sharp edge at its pin. A tap on the trunk inside the band feeds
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
     - ``htree_trunk_south``, M6 and M7, triple width and double spacing
   * - centre buffer
     - BUFx16f
     - centre of the lane clock pins, in the vertical channel
     - ``htree_trunk_north``, M6 and M7, triple width and double spacing
   * - vertical bar
     - none
     - in the vertical channel
     - ``htree_arms``, M6 and M7, triple width and double spacing
   * - lane tap buffers (``htree_leg_buffer_u_laneN``)
     - BUFx12
     - in the vertical channel, level with each lane clock pin
     - ``htree_leg_u_laneN`` to the lane's pin, with the wide rule on M6 and M7; the global router
       takes a net that ends on a register's clock pin as a signal, so the arms run on M2 to M7 (M4 in
       ``top-h``)
   * - top driver
     - BUFx4
     - beside the tap buffer
     - ``htree_top_tap`` to the band tree's root

The script finds the lane clock pins by query and stops unless they form a rectangle. Delay buffers then
close the gap between the top's mean register arrival and the lane registers' arrival (the lane clock pin
plus the lane's own mean insertion, which its routed views record) at the slow corner, to within half a
buffer's delay. They go after the top driver when the top is early, and on the trunk ahead of the centre,
in the vertical channel, when the lanes are early. The ECO stage measures both again on the extracted
database at both corners. It adds a delay buffer after the top driver while the lanes are later at every
corner, and removes the last one while that shrinks the larger of the two corners' gaps. The H-tree's nets alone keep the net type CLOCK, which the global
router holds to M6 and M7; the band's tree is routed as ordinary nets.

Each level's own tree is built with its SRAM clock pins off the net, because the tree builder would
otherwise put the SRAMs on a macro tree of their own. Each SRAM then gets a buffer of its own beside
its clock pins, a copy of the buffer above the nearest leaf of its own clock that is free-running and
drives registers and no buffer or clock gate. The flow stops if an SRAM's clock pins were on a gated net
or on two clocks.

The ready register of each descriptor port closes a loop from the port's pins through the lane counts
of the steer, and its input budget counts from the late arrival at a register near the tree's mean
while the register captures on its own early arrival. After the band's tree is built, one buffer on each
ready register's clock pin therefore puts it about 25 ps after the tree's mean at the slow corner. A
register that would then stand more than 30 ps after the mean at the slow corner, or 25 ps at the fast
one, gets none, so that the ready registers stay inside the clock skew of both levels.

Power
=====

The top grid has M1/M2 rails in the band, M4/M5 straps and an M8/M9 mesh over the whole die, connected down
to each lane's M5 straps, which are the lane's supply pins. Supply enters at bumps of 16 um on a 40 um
pitch for each rail. The frame-buffer SRAMs' grid stops one row inside their placement halo, so that the
core straps reach the rails of the first rows above and below the SRAM row. Each SRAM counts 3 mW. The 2.5% static drop is shared as 1.75% for the top and 0.75%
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
