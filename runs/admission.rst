==========================================
Admission limit and latency in the bench
==========================================

The first complete bench run on the whole RTL used the committed-backlog threshold (224 units, counting
every descriptor in the lanes at 6 units). It held the sustained workload below four per cycle, because
ordinary traffic at 15 to 16 units per cycle already sits near 230 committed units:

::

   FIGURE descriptors_per_cycle 3.4350
   NOTE merge_burst_descriptors_per_cycle 3.5234

and several runs saw records at 17 or 18 cycles. The threshold measured how much the pipeline held, which
grows with the rate, and not how far acceptances ran ahead of the egress. It was replaced by a virtual
egress queue that drains 16 units per ready cycle and is corrected when record sizes become known
(specification, section Admission limit). That reached 4.0 per cycle, but three runs still had records
at 17 and 18 cycles. Traces showed two causes: a descriptor that waits in ingress for several grants
while the egress queues, and words that keep passing through the SRAM FIFO, two cycles slower than the
bypass, after a stall has ended. The queue is now charged 16 units for each cycle that the oldest
ungranted descriptor has waited, its bound is two words lower while the SRAM FIFO holds a word, and a
word waits one cycle for the bypass when the SRAM FIFO empties.

.. list-table::
   :header-rows: 1

   * - version
     - workload per cycle
     - merge bursts per cycle
     - runs passing
     - worst latency
   * - committed backlog, 224 units
     - 3.435
     - 3.523
     - 7 of 12
     - 18
   * - virtual queue, limit 56
     - 4.000
     - 4.000
     - 9 of 12
     - 18
   * - with wait charge and bypass wait
     - 4.000
     - 4.000
     - 12 of 12
     - 16

The last row is the bench of commit 8614e82. Seeds other than the bench's own were also tried with the
random run: seeds 1, 2 and 3 pass, and seed 11 fails with one record of 9,253 at 17 cycles. Of seeds 4 to
65, run with a scratch harness outside the project, 5 failed, all at 17 cycles. In the one traced, the
record waited four grants for its lane and one more cycle while the lane inserted a context clear, with
the virtual queue at 0, and its units then crossed a word boundary, which costs the packer one more cycle
to send the tail. This remains a known miss of the 16-cycle requirement.

Full headers after ordinary traffic
===================================

The bench's ``test=burst`` part (specification, Admission limit, Open case) switches the workload to
four full headers per cycle, by first use or by a clear of all. With the virtual queue of commit 5f845a9
its records take 23 to 25 cycles. The queue stays at 0 for the eight cycles in which the refunds of the
workload's records still arrive, because the floor at 0 has already taken up the excess that those
refunds pay back.

A third form of the queue was tried on the RTL alone. The steer kept one bit for each of the 512
destinations, set at acceptance and cleared with the context clears, so that it knew at acceptance which
descriptors would send a full header. It charged those at 6 units in the next cycle and every other
record at its own size once it reached the merge input register, so that no term was ever taken back.
The bench (run ``b2-mirror``, all 16 runs of ``signoff run --only bench``) then read:

.. list-table::
   :header-rows: 1

   * - run
     - refunds from the merge input (5f845a9)
     - first-use mirror, sizes counted on arrival
   * - ``test=burst``, worst latency
     - 23 to 25
     - 19 to 20
   * - ``test=merge``, 24-byte and 8-byte bursts per cycle
     - 4.000
     - 3.738
   * - ``test=merge``, 16-byte records per cycle
     - 3.94 or more
     - 3.880
   * - ``test=compress``, worst latency
     - 16
     - 17
   * - workload per cycle
     - 4.000
     - 4.000

Counting records of valid contexts only on arrival puts eight cycles between an acceptance and its
effect on the queue. The queue then holds the ports late and releases them late, so the egress runs dry
between bursts and throughput falls. Records of valid contexts that grow to 6 units (far addresses, as
in ``test=compress``) are not seen for those eight cycles either. The burst still reached 19 cycles
because the flush's age rule closed a frame for each group of four full headers once the records were
old, and the unused units of those words reach the queue only when they leave. 

A reading of the mirror's specification by a reviewer who had not written it found a further miss in a
cycle model: with first-use and valid-context records mixed, the floor at 0 dropped drain that the
records still in the lanes would use, and records reached 17 to 18 cycles. It proposed a fourth form,
also tried on the RTL alone (run ``b2-window``). The queue held only records of known size, and each of
the last eight cycles of acceptances was given an excess of 6 units for each first-use descriptor and 4
for each other, less 16. The ports were held on the largest of the queue plus all eight excesses and
each sum of the most recent one to eight. That kept ``test=compress`` at 16 and the workload at 4.000,
but ``test=burst`` rose to 24 and 25 cycles (400 records over 16 in the first-use part) and the merge
bursts fell to 3.762 per cycle.

In every form, once full headers fill the egress, records approach their deadline, the age rule of the
flush closes a frame for each group of four, and each frame then costs a link header and a partly
filled word. The egress carries about 12 record units per cycle instead of 16, and those unused units
reach the queue only when their words leave. A short overshoot of the admission therefore turns into a
lasting backlog. Neither change was kept. Of the four forms tried, the committed backlog holds the
workload to 3.4 per cycle, the refunded queue misses this case, and the two later forms miss it by
less or more while losing throughput elsewhere. Closing it needs the record size before stage 5 of the
lane, a shorter pipeline, or a flush that does not close frames while records keep arriving, which
changes the link format. It stays open.

Floor from known sizes and frame ends
=====================================

Four bench tests were added for legal traffic at four per cycle: full headers from an idle block
(``test=first_use``), a step from 2-unit to 5-unit records (``test=size_step``), the return from egress
stalls of 1 to 40 cycles (``test=stall_return``), and record sizes drawn at random at means of 15 and 16
bytes (``test=size_mix``), in the run ``test=first_use,size_step,stall_return,size_mix +seed=21``. On the
RTL of 2967f6a every part failed:

::

   NOTE size_step: ... 39 of 5,779 over 16, worst 18
   first_use: 247 of 512 records over 16 cycles, worst 18
   stall_return: 78 records over 16 after stalls of 12 to 39 cycles, worst 18
   NOTE size_mix_descriptors_per_cycle 3.9440

Two causes were read from the traces. After a step to larger records or an egress stall, the virtual
queue had sat at 0 while refunds of records in flight were still on their way; those refunds then held
it below the backlog, by 32 units after the step and by about the refunds in flight at the start of a
stall. With full headers at the egress rate, the unused units and link header of a frame closed on its
size reached the queue only as the last word left, after the descriptors that they delay were accepted
with the queue near its bound.

The fix (908ddbf, c219689) keeps a second, known queue, in which each record enters at its own size from
the merge input register seven cycles after its acceptance, with the drain of seven cycles ago. A floor
adds the last seven cycles of acceptances at the smallest record size of the last five cycles, and the
ports are also held when the floor exceeds the bound, which is 17 units lower while the frame has fewer
than 240 units of room (specification, Admission limit). Forms tried on the RTL alone, with the bench's
quick build (Verilator, seed 21 and the seed-1 run of workload to clear):

.. list-table::
   :header-rows: 1

   * - form
     - first_use, size_step, stall_return over 16
     - size_mix 15 bytes, 2 and 6 units
     - size_mix 16 bytes, 2 and 6 units
     - merge bursts
   * - 2967f6a
     - 247, 39, 78
     - 3.944
     - 3.799, worst 18
     - 3.996
   * - each descriptor counted at the mean size of the last 8 records, refunded by its stamp
     - (latency test: full-header burst 18)
     - not run
     - not run
     - 3.328
   * - floor at the smallest size of 8 cycles, both bounds lowered at a frame's end, 8-entry word queue
     - 0, 7 (worst 17), 0
     - 3.997
     - 3.853, worst 20
     - 3.918
   * - floor at the mean size of 7 cycles, 8-entry queue
     - 0, 0, 0
     - 3.873
     - 3.755
     - 3.707
   * - floor at the smallest size of 5 cycles, floor's bound lowered at a frame's end, 8-entry queue
       (908ddbf)
     - 0, 0, 0
     - 3.997
     - 3.856, worst 18
     - 3.996
   * - the same with the 6-entry queue (c219689)
     - 0, 0, 0
     - 3.944
     - 3.799, worst 18
     - 3.996

The eight-entry word queue, with the reservation's limits raised to 12 and 6 words, removed the pauses
of the merge that hold the 15-byte mix of 2- and 6-unit records at 3.944. It added 1,036 flops, and the
top's placement stopped in scan stitching: ``9893 clk flops do not fit 23 chains of 400``. The queue went
back to six entries in c219689, so that mix stays a miss, and so do the drawn mixes at 16 bytes. The
burst part of ``test=soak,burst`` reaches 22 cycles with the six-entry queue (19 to 20 with eight). The
build of c219689 was not yet laid out when this record was written.

Size history over gaps
======================

With the floor of c219689, records in fixed groups of one size per cycle, four cycles of 5-unit records
and then four of 2-unit records (14 bytes), ran at 3.555 descriptors per cycle. A cycle in which the merge
input register held no record shifted an empty entry into the floor's five-cycle history, which the
minimum passes over, so after such a gap the history could hold 5-unit cycles only. The floor then
counted the 2-unit records in flight at 5 units and closed the ports, and each hold made the next gap.

In 0ecf0d9 a cycle without a data record leaves the history as it is. The same commit prepares the
floor's minimum and product a cycle ahead, which leaves every figure of the bench unchanged (checked on
a build with the old history rule: first_use, size_step, stall_return, size_mix and the 5/2 pattern
gave the figures of c219689 exactly). The new bench test ``size_groups`` runs the 5/2 pattern:

::

   c219689  NOTE size_groups: ... 3.5547 descriptors per cycle over 3000 cycles, 334 cycles with a descriptor refused, worst latency 15
   0ecf0d9  NOTE size_groups: ... 4.0000 descriptors per cycle over 3000 cycles, 0 cycles with a descriptor refused, worst latency 15

first_use, size_step, stall_return and size_mix (seed 21) are unchanged, and so is the burst part of
``test=soak,burst`` on seeds 3 and 11 (22 and 21 cycles).

A copy of the bench with a test that repeats a given list of group sizes (not committed) ran 154 patterns
of one larger size for one to six cycles followed by one smaller size for up to 12, at the reset value of
``FLUSH_TIMEOUT``, 3,000 cycles each after 400 of the same traffic. Of the 140 patterns whose sizes
average less than 16 bytes, 23 ran below 3.99 per cycle with c219689 and 20 with 0ecf0d9, and none of
the 140 has a record over 16 cycles with 0ecf0d9:

.. list-table::
   :header-rows: 1

   * - patterns
     - c219689
     - 0ecf0d9
   * - four cycles of 5 units, then four of 2 units or five or six of 3 units
     - 3.555 to 3.637
     - 4.000
   * - four cycles of 6 units, then five to eleven of 2 units (12.3 to 15.1 bytes)
     - 3.600 to 3.976
     - 3.909 to 3.976
   * - five cycles of 6 units, then six to twelve of 2 units (12.7 to 15.3 bytes)
     - 3.219 to 3.752
     - 3.496 to 3.752
   * - six cycles of 6 units, then seven to twelve of 2 units (13.3 to 15.4 bytes)
     - 3.208 to 3.469
     - 3.275 to 3.469

The runs of four 6-unit cycles are held by the word reservation of
``hcp_merge``, as drawn sizes are, and the runs of five or more by the floor, which counts the 2-unit
records in flight at 6 units. At exactly 16 bytes, where the link headers already hold the rate below four,
six cycles of 6 units and six of 2 units ran at 3.200 with 21 records over 16 cycles (worst 18) and now
run at 3.063 with 508 (worst 18), since the floor is lower after the gaps. Four cycles of 6 units and
four of 2 units went from 3.200 to 3.961.

Joint word count in the reservation (tried, not taken)
=======================================================

The word reservation of ``hcp_merge`` counts each vector of 15 units or more as two words. While the tail
holds units, the vector in the register completes a word with them and the frame has room for two more
vectors, the tail and the next two vectors fill exactly ceil((tail + vector + input) / 16) words, since
neither vector can then close a frame or follow a flush. A reservation that took the smaller of the two
counts in that case (a trial on 0ecf0d9, not committed) gave, with seed 21:

.. list-table::
   :header-rows: 1

   * - size_mix part
     - 0ecf0d9
     - joint count
   * - 15 bytes, 2 and 6 units
     - 3.944, worst 16
     - 3.991, worst 15
   * - 15 bytes, 2 to 6 units
     - 3.990, worst 16
     - 4.000, worst 15
   * - 16 bytes, 2 and 6 units
     - 3.799, worst 18
     - 3.833, worst 22
   * - 16 bytes, 3 and 5 units
     - 3.893, worst 16
     - 3.951, worst 15
   * - 16 bytes, 2 to 6 units
     - 3.868, worst 17
     - 3.912, worst 17

It met the 15-byte mixes, but over the whole size_mix test 532 records took more than 16 cycles (26 with
0ecf0d9), up to 22 cycles at 16 bytes of 2 and 6 units. A trace of the worst records shows why: with the merge no longer paused, the word queue
holds four or five words, so the age rule of the flush fires on the tail in the first cycle without a
vector, the frame closes with a partly filled word, and the unused units and the next link header reach
V and K only as the words leave. The ports are then held, the hold makes the next cycle without a
vector, and so on:

::

   TRACE 23931 acc=1111 V=36 K=44 limit=1 vec=0/0 tail=6 flush=1 q=5
   TRACE 23932 acc=0000 V=44 K=44 waste=10 vec=1/16 tail=0 q=5
   TRACE 23934 acc=1111 V=32 K=40 vec=0/0 tail=2 flush=1 q=5
   TRACE 23935 acc=0000 V=40 K=44 waste=14 vec=1/20 tail=0 q=5

This is the mode of design review finding A2 reached from ordinary 16-byte traffic, so the joint count
waits for a flush rule that does not close frames on a pause of one vector. The burst part of
``test=soak,burst`` (seeds 3 and 11) was 21 and 21 cycles with the joint count, against 22 and 21.

Admission on an exact count (tried, not taken)
----------------------------------------------

The floor F undercounts the backlog whenever the records in flight are larger than the smallest size
of the history, and V loses refunds at its floor. A count that never undercounts keeps every descriptor
of unknown size at 6 units: the known queue K plus, for each of the last seven cycles, 6 units for each
descriptor accepted less 16 for the drain, taken as the largest partial sum so that the drain never
passes an empty queue. This exact count replaced both V and F in a copy of 53b1aba (not committed), with
the same bound and wait charge, in two builds of the bench: the bound as it is (56 units), and the bound
raised by two words (88 units).

.. list-table::
   :header-rows: 1

   * - bench part
     - 53b1aba
     - exact count, bound 56
     - exact count, bound 88
   * - workload, descriptors per cycle
     - 4.000
     - 2.893
     - 3.432
   * - size_mix, 2 and 6 units at 15 bytes
     - 3.943
     - 2.898
     - 3.427
   * - size_groups
     - 4.000
     - 2.893
     - 3.428
   * - burst, worst latency (seeds 3 and 11)
     - 22 and 21
     - 15 and 15
     - 25 and 25
   * - first_use, worst latency
     - 15
     - 15
     - 23

With the bound as it is, no record of any part took more than 15 cycles, the burst after ordinary traffic
included, but ordinary traffic ran at 2.9 descriptors per cycle. At four per cycle the seven cycles of
unknown sizes alone add 7 x (24 - 16) = 56 units, the whole bound, so any record backlog holds the ports.
The latency of 15 shows about one word of slack in the bound, which would not bring the rate near four.
Raised by two words, the count let full headers through faster than the egress could close their frames,
and the age rule's flushes added unused units and link headers that the count does not hold ahead of
time (design review A2), so first use reached 23 cycles. Both parts of requirement 1 and requirement 4
therefore cannot be met by the admission alone while record sizes stay unknown for seven cycles: a count
that keeps every record within 16 cycles in all legal traffic holds ordinary traffic to about 2.9 per
cycle, and one that lets ordinary traffic through at four per cycle must estimate the sizes in flight.

Bound on a safe admission rule
==============================

Every form above either estimates the sizes of the records in flight, and then misses 16 cycles when
they turn out larger, or counts them at 6 units, and then holds ordinary traffic below four per cycle.
A model of the admission alone (model/admission_bound.tcl, run with its default of 60,000 cycles;
lines of its output below) asks how far the second kind can go at best. It accepts descriptors in every cycle in which all four ports
offer one, draws each record's size from a mix, and drains a fluid egress of 16 units in every cycle,
with a 2-unit link header and the unused units of the last word at each frame end. The rule knows the
sizes of records accepted more than ``delay`` cycles ago and counts every later one at 6 units, which
records of warm contexts can reach (every header group changed and a far address), and accepts as many
descriptors as keep at most 80 units ahead of each one's last unit (specification, Admission limit).
Frame ends aside, it is the most permissive rule that no later choice of sizes can push past 16 cycles. It accepts
four or none in the column "all ports", as the block does, and any number in "per port". The model
favours the block: the egress never loses part of a word, and the rule does not hold back room for the
frame ends of records in flight, which is why the most units found ahead of a record ("ahead") exceed
80 in some runs at a short delay. Accepting less in one cycle in order to accept more later was not
modelled.

::

   mix                          delay    all ports     per port    ahead
   2 and 6 units, 15 bytes          7       3.6681       3.8435       64
   2 and 6 units, 15 bytes          6       3.8623       3.9329       64
   2 and 6 units, 15 bytes          5       3.9439       3.9726       64
   2 and 6 units, 15 bytes          4       3.9773       3.9885       68
   2 and 6 units, 15 bytes          3       3.9902       3.9952       72
   2 and 6 units, 15 bytes          2       3.9969       3.9981       72
   2 and 6 units, 15 bytes          0       3.9996       3.9998       80
   3 and 4 units, 15 bytes          7       3.9426       3.9743       33
   3 and 4 units, 15 bytes          6       3.9718       3.9919       33
   3 and 4 units, 15 bytes          5       3.9987       3.9996       33
   3 and 4 units, 15 bytes          4       4.0000       4.0000       33
   2 to 6 units, 15 bytes           7       3.6449       3.8811       49
   2 to 6 units, 15 bytes           6       3.9197       3.9697       52
   2 to 6 units, 15 bytes           5       3.9795       3.9924       57
   2 to 6 units, 15 bytes           4       3.9960       3.9988       57
   2 to 6 units, 15 bytes           3       3.9995       3.9998       57
   2 and 6 units, 16 bytes          7       3.6160       3.7752       70
   2 and 6 units, 16 bytes          6       3.7626       3.8474       72
   2 and 6 units, 16 bytes          0       3.9409       3.9457       94
   2 to 6 units, 16 bytes           7       3.6028       3.8194       58
   2 to 6 units, 16 bytes           6       3.8039       3.8927       63
   2 to 6 units, 16 bytes           0       3.9591       3.9619       95
   exactly 4 units, 16 bytes        7       3.9375       3.9375       32

The block learns a size seven cycles after acceptance (delay 7). There the safe rule carries the
15-byte mixes at 3.64 to 3.97 descriptors per cycle, below the 3.943 to 4.000 that the block reaches by
estimating (bench of 66a4b5d). A size can be known no earlier than the end of lane stage 4, where the context read from
the SRAM is first compared, and it then needs the lane's output register and a band register before
the admission sum, which is delay 6: 3.86 to 3.99 per cycle. Taking 3.99 as four per cycle, as the
bench does, the 2- and 6-unit mix needs a delay of 3 or less, 2 to 6 units a delay of 4 (5 per port),
and 3 and 4 units a delay of 5 (6 per port). At 16 bytes no delay reaches the egress bound of about
3.98, and at a delay of 6 or 7 the drawn 16-byte mixes run at 3.60 to 3.89, below the 3.938 of
exactly 16-byte records.

The reason is the same in every row. At four per cycle each cycle of unknown sizes adds 8 units of
possible excess (four records of up to 6 units against 16 units drained), so at delay 7 four
descriptors can be accepted only while the known backlog is 0. With sizes that vary from record to
record the known backlog is above 0 in a large share of cycles, so a rule that never lets a record pass
16 cycles must hold a port in those cycles, and a rule that keeps four per cycle must guess. The
pipeline's length sets the 80 units, and the context's SRAM read sets the delay, so requirement 1 (four
per cycle at 16 bytes or less) and requirement 4 (16 cycles) cannot both hold in all legal traffic with
this pipeline, whatever the admission rule. Meeting both needs a decision on the requirements, such as
a latency budget for traffic whose record sizes vary, or a throughput requirement stated for a spread
of sizes; a pipeline that knows sizes two cycles after acceptance would need the context before the
descriptor reaches its lane.

The model's second argument sets the latency instead of 16 cycles (16 units of bound for each cycle
beyond the 11 of the pipeline). At the block's delay of 7 it gives, with ``tclsh
model/admission_bound.tcl 60000 18`` and ``60000 20``:

::

   mix                          delay    all ports     per port    ahead
   latency 18, bound 112
   2 and 6 units, 15 bytes          7       3.9905       3.9956       84
   3 and 4 units, 15 bytes          7       4.0000       4.0000       33
   2 to 6 units, 15 bytes           7       3.9995       3.9998       57
   2 and 6 units, 16 bytes          7       3.9119       3.9273       96
   2 to 6 units, 16 bytes           7       3.9427       3.9518       90
   latency 20, bound 144
   2 and 6 units, 15 bytes          7       3.9999       4.0000       84
   2 and 6 units, 16 bytes          7       3.9458       3.9498      136
   2 to 6 units, 16 bytes           7       3.9626       3.9642      126

So a latency of 18 cycles lets a rule that never misses it carry every 15-byte mix at 3.99 or more
with sizes as late as the block learns them, and 20 cycles at four per cycle. The 2- and 6-unit mix at
16 bytes stays below the 3.938 of exactly 16-byte records at 18 cycles and passes it at 20.

Flush timer and the floor's count of open ports
===============================================

Two causes of late records and held ports remained in the RTL of 43c86e3. Both show in the bench of
cf2f19a, whose parts ``flush_short``, ``size_return`` and ``close_pause`` run them with seed 21.

With ``FLUSH_TIMEOUT`` at 1 or 2 the timer expired in the first cycle without a vector, so every hold of
the ports under load flushed a partly filled word. Its unused units and the next link header reach V
and K only as the word leaves the packer, after the descriptors that they delay were accepted, so full
headers reached 17 cycles and the held ports cut the rate. The timer's flush now also needs the record
of every accepted descriptor to have reached the packer. ``hcp_steer`` counts the descriptors accepted
and not yet in the merge input register and passes a registered flag (``records_pending``). A first
form that waited only while the merge input register held records gave 2.40 per cycle for warm 6-unit
records at 1 and 2 against 2.63 at 5.

The floor's comparison counted each open port at 6 units. With records of exactly 4 units F equals K,
and F plus the wait charge of 16 units and 24 units for four open ports passed the bound lowered at a
frame's end (56 - 17 = 39 units) although K was 0, so the ports closed once or twice in each frame. The
comparison now counts each open port at the largest size among the data records of the last five
cycles that held records, 6 while none is known since reset. V and its bound keep 6 units. The bound
comes from three registers, so it does not lengthen the path from the floor's sum to the ready flops.

Bench of cf2f19a, seed 21, on the RTL of 43c86e3 and of 66a4b5d:

.. list-table::
   :header-rows: 1

   * - traffic
     - 43c86e3
     - 66a4b5d
   * - full headers from an idle block, ``FLUSH_TIMEOUT`` 1 and 2
     - 59 of 512 at 17 cycles
     - worst 15
   * - warm 6-unit records, ``FLUSH_TIMEOUT`` 1 and 2 (5)
     - 2.004 per cycle, 748 and 747 of 6,016 at 17 (2.627, worst 15)
     - 2.627, worst 15 (2.627, worst 15)
   * - warm 4-unit records, ``FLUSH_TIMEOUT`` 1 and 2
     - 3.273
     - 3.938
   * - drawn 2 and 6 units at 15 bytes, ``FLUSH_TIMEOUT`` 1, 2 (5)
     - 3.802, 3.945 (3.959)
     - 3.967, 3.967 (3.967)
   * - exactly 4 units, from an idle block and after 14-byte records
     - 3.878 and 3.876
     - 3.938 and 3.938
   * - drawn 3 and 4 units at 15 and 15.5 bytes
     - 3.997 and 3.975
     - 4.000 and 4.000
   * - drawn 3 and 5 units at 16 bytes
     - 3.911
     - 3.904
   * - six cycles of 6-unit records, then six of 2-unit records
     - 508 of 10,432 at 18, 3.063 per cycle
     - 256 of 10,628 at 18, 3.124 per cycle
   * - warm 6-unit records with no offer in one of five cycles, ``FLUSH_TIMEOUT`` 1 to 5
     - 17 or 18 cycles at every value (2, 296, 38, 447 and 3 records)
     - 18 cycles at 2 and 5 (363 and 518 records)

Every other bench run reads as before, ``burst`` with the same records over 16 on its eight seeds.

The last row is the pause case of the specification's Open cases, and it stays open. There the age rule
flushes the tail whenever the word queue is long and no vector fills it, and the bound has no room for
those closes. Three forms of such room were tried on the bench alone and not taken:

- The floor's bound 17 units lower while a cycle without any acceptance is among the last ten (twelve
  and fourteen cycles gave the same ``close_pause`` figures on seed 21): at most 7 records at 17 cycles
  in each phase of ``close_pause`` run alone on eight seeds, but 2.36 to 2.41 per cycle there against
  2.40 to 2.53, and a record
  of the drawn 2- and 6-unit mix at 15 bytes at 17 cycles on seed 3, which meets 16 cycles without it.
- The same 17 units added to the frame end's 17: ``close_pause`` within 16 cycles on seed 21, but 4-unit
  records after 14-byte traffic at 3.908 per cycle and the 15-byte mix at 3.937 against 3.967.
- 17 units for each cycle without acceptance among the last ten and for the frame end, up to two or
  three in all: ``close_pause`` within 16 cycles, but warm 6-unit records at 2.40 and 2.00 per cycle,
  4-unit records at 3.908 with up to two, and the 15-byte mix at 18 and 20 cycles.

Holding the ports creates more cycles without a vector, so each allowance also made closes of its own.

