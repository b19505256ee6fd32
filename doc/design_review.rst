=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a
second set of cases was found later by reading the plan and the requirements. Each row below is a case
that held for the plan, with the fix that the specification adopted and the bench run or flow run that
covers it. Bench runs are named by their plusargs, and a run of several parts
(``test=workload,compress,latency,order,merge,stall,clear``) names each part after its ``test=`` word.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A destination that only sees loads never compresses if any invalid context word forces a full
       header, so every load is 24 bytes and the port carries about 2.7 descriptors per cycle.
     - Validity is judged per used word. The other address word is ignored.
     - Message model. Bench part ``test=compress`` (load-only and store-only destinations, record sizes checked).
   * - R2
     - serious
     - A store waiting on one port loses to a load for the same destination accepted a cycle later on
       another port under round-robin, so the load overtakes it.
     - Oldest-first arbitration per lane, lower port first within a cycle.
     - Bench part ``test=order``.
   * - R3
     - serious
     - The 16-cycle latency counts only an empty pipeline. Bursts of full headers, words left after a
       stall and the link header's overhead build a backlog that is never drained.
     - Admission limit on a virtual egress queue that counts each descriptor at 6 units until its record
       size is known.
     - Bench parts ``test=latency`` (first-use burst of 40, full headers held by the limit), ``test=stall`` (stall and release) and ``test=workload``.
   * - R4
     - serious
     - A clear that lands between two descriptors to one destination is undone by the older one's
       write-back, and the younger is compressed against a context that the partner has cleared.
     - Valid bits travel with every entry in stages 4 to 6 and through the bypass, and a clear zeroes
       them in the cycle in which it clears the valid flops.
     - Pipeline model. Bench part ``test=clear`` (a clear between two descriptors to one destination at each gap).
   * - R5
     - serious
     - A core reset clears the read data before the configuration side samples it, and a configuration
       reset clears the address and data that the core is latching.
     - Held address, write data and read data have no reset. A core reset leaves a raised acknowledge
       until the request falls.
     - Bench runs ``test=reset_cfg`` and ``test=reset_both`` (each reset in every cycle of a transfer, with read-back).
   * - R6
     - serious
     - The top's clock branch matches only a lane's internal insertion, so top registers lead lane
       registers by the rest of the H-tree.
     - The top branch is delayed to the full arrival at lane registers at each corner.
     - Clock report of the first full pass (not run yet).
   * - R7
     - minor
     - Cycle 3 cannot hold both the SRAM read and the context select, and the write edge was unstated.
     - Stage table corrected, and the bypass compares with stages 5 and 6.
     - Pipeline model. Bench part ``test=compress`` (gaps 0 to 3). Placed lane timing (run ``trial-lane-place``).
   * - R8
     - minor
     - The H-tree's arm ends fall over the lanes, where no top buffer can stand.
     - Buffers on the trunk and at the centre only.
     - H-tree script of the first full pass (not run yet).
   * - R9
     - minor
     - A buffered word also needs its unit count and tlast, and flush-closed frames can leave 128 frame
       ends in the buffer.
     - A 128-entry side FIFO in flops.
     - Bench part ``test=stall`` (long stall over short flush-closed frames).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Three records that fill exactly one word leave at once, and with no more traffic nothing is left
       to carry tlast, so the frame is never closed.
     - An exactly full word is held as the tail until another unit follows or the frame is closed, and
       a flush sends it with tlast.
     - Bench part ``test=latency`` (three records filling exactly one word).
   * - S2
     - serious
     - A descriptor in a port's second entry is overtaken by a younger one to the same lane accepted on
       a free port, because only head entries were compared.
     - Every lane arbiter sees all eight entries and grants a head only when no older entry for its
       lane waits anywhere.
     - Bench part ``test=order`` (a port's second entry against a later head).
   * - S3
     - serious
     - Stored acceptance times wrap during a long egress stall, so a younger load is taken as older than
       a waiting store.
     - Pairwise age bits between the ingress entries, which cannot wrap.
     - Bench part ``test=stall`` (a descriptor waiting through a stall of over 3,000 cycles).
   * - S4
     - serious
     - After a pause the merge cannot catch up, because it takes one record per lane per cycle, so
       bursty traffic with a 12-byte mean runs at 3.76 per cycle.
     - A six-entry word queue after the rotation takes two words per cycle, so bursts do not pause the
       merge.
     - Bench part ``test=merge`` (four cycles of 24-byte records, then twelve of 8-byte records).
   * - S5
     - serious
     - The five spare latency cycles were given both to the flush timer and to queueing, so a partly
       filled word that waits for its timer behind a queue misses 16 cycles.
     - Each record carries its acceptance stamp, and the tail is flushed when its oldest record must
       leave to meet 16 cycles. The age rule bounds latency at any timer setting.
     - Bench part ``test=latency`` (six cycles of four full headers, then silence).
   * - S6
     - serious
     - With two entries per port and ready held high while a head waits, eight descriptors for one lane
       can be held, and the newest waits seven grants, which with the 11-cycle pipeline misses 16
       cycles.
     - No lane has more than two descriptors waiting for it across the four ports.
     - Bench part ``test=order`` (four ports to one lane for 1,000 cycles).

Review of the lane boundary change
==================================

The first routed top missed setup by 129 ps on paths from a northern lane's ``desc_ready`` through the
arbitration, and lane outputs fed adders in the band. The specification was changed so that the
arbiters use a registered copy of each lane's ready, the merge input register takes the lane outputs
raw, the corrections to the virtual queue come from that register, and a context clear is counted and
held in the steer. These sections were then reviewed by a reader who had not written them, against the
requirements, before the RTL was changed. The review worked cases cycle by cycle and with a scratch
model of the ingress and arbitration rules.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - A lane's oldest descriptor is a port's second entry, behind a head for another lane. The lane
       grants nothing in that cycle, so a descriptor can wait five cycles, six with a clear's cycle, and
       its record takes 17 cycles when it crosses a word boundary.
     - Each lane's arbiter grants its oldest entry in either entry of a port. The ports are held while
       a descriptor has waited two cycles or more.
     - Bench parts ``test=order``, ``test=latency`` and ``test=soak`` (eight seeds of random traffic with
       frequent clears).
   * - B2
     - serious
     - The virtual queue stops at 0 while refunds of earlier descriptors are still to come. After
       ordinary traffic, a sudden run of full headers (a clear of all contexts during the workload)
       grows the real backlog while the queue stays near 0, and records take about 20 to 25 cycles.
     - None in this round. Record sizes reach the band no earlier than cycle 7, and a queue that counts
       every unknown size at 6 units holds the workload below four descriptors per cycle. The case is
       stated as open in the specification (Admission limit). Two later forms, which knew
       first-use descriptors at acceptance, reached 20 and 25 cycles and lost throughput in the merge
       runs, and were not kept. The flush's age rule then closes a frame for each group of four full
       headers, which keeps the backlog up.
     - Bench run ``test=burst`` fails on it and stays in as a listed miss.
   * - B3
     - minor
     - The proof that no descriptor waits more than four cycles assumes that every cycle with the lane's
       registered ready high grants the lane's oldest waiting descriptor, without saying so.
     - The assumption is stated in Ingress and arbitration and Context clears. It holds with the fix of
       B1.
     - As B1.

Clock tree change
=================

The change that gives each lane a tap buffer of its own in the vertical channel (specification, Clock
tree) was reviewed against the requirements and the changed section, with the routed trial ``top-h``
as its data, before the change went into a full build.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - Each tap buffer had the name of the net it drives. Reading the SPEF back dropped the arms'
       internal nodes, so every arm read 0 fF of wire and the quoted routed figures (pin edge 15.7 ps,
       spread 0.1 ps) were wrong.
     - The buffers are named ``htree_leg_buffer_u_laneN``, and the H-tree script stops on a net named
       like an instance (FLW-0942).
     - Extraction of ``top-h`` with the buffers renamed (runs/clock_trees.rst): spread 5.3 ps at SS.
   * - C2
     - serious
     - The global router takes the arms, which end on the lanes' clock pins, as signals. They ran on
       M4 at default width with up to 6.1 fF of coupling to data nets, while the requirement puts the
       tree on M6 and M7, and the four arms carried 4.3 to 9.6 fF.
     - None yet. Routing the bar and arms by script as fixed M6 and M7 wires, in the gaps between the
       grid's M8 straps, is the fix. Read from the routed ``top-h`` (its DEF, wire length by layer), the
       trunk runs on M7 (29.6 and 101.6 um) and the arms on M7 and M6 (63.1 and 6.8 um); it is the
       four legs from the tap buffers to the lane clock pins, 51 to 54 um each, that run on M4, because
       they end on a clock sink and the router takes them as leaf nets.
     - Open; the tap spread (5.3 ps) is within its 20 ps target on ``top-h``.
   * - C3
     - serious
     - On ``top-h`` the skew across both levels comes to about 104 ps at SS, from the top's registers
       (394.0 to 469.8 ps) against the lanes' (365.8 to 448.9 ps, from the lane's own spread in
       ``lane-w``).
     - See C4.
     - Open until a full build with the change and its clock report.
   * - C4
     - minor
     - The ECO's tap balance compares mean arrivals. On ``top-h`` it keeps the tap delay buffer, which
       removed would bring the skew to about 87 ps at SS and 83 ps at FF.
     - None yet. The balance should judge the skew target from the lanes' earliest and latest register
       arrival, which the latency tables would have to carry.
     - Open.

Scan pin change
===============

The move of each lane's scan ports next to that lane (specification, South-edge pin order) was reviewed
against the requirements, the changed sections and the pins check before it went into a full build. The
reader measured every pin-to-lane-pin length on the top's floorplan and fitted the scan budget margins of
``top-r`` against them. The first form of the change kept lane 2's chains on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - With lane 2's chains on the west edge, the nearest pin is 157 um from its scan pins. At the 0.56 ps
       per um fitted on ``top-r``, the margin of its 550 ps input budget stays near -28 ps at SS, and
       lane 0's near -27 ps. The cause is that the scan flop's SI setup check does not depend on
       ``scan_en``, so the functional mode times these paths at 1 ns.
     - The side pins are packed up against the lanes. Lane 2's chains were moved to the north edge
       over the vertical channel (about 60 um), but their port buffers need the channel's rows, and
       with the channel's keep-out shortened the placer filled those rows with 229 of lane 2's merge
       registers, which took the top's registers about 100 ps later at SS and failed legalization
       at global route. That move was taken back, and lane 2's chains stay on the west edge. The
       functional-mode timing of the scan ports is kept, because the limits give every port a
       functional budget. The lane's scan input budget became 650 ps (b8cec68), since the lane met its
       scan inputs with 118 ps to spare at 550 (``lane-r2``).
     - Flat timing of ``top-r3`` with ``lane-r3``: lane 2's scan inputs hold their budget by 54.8 ps at
       SS (-43.6 ps at 550 in ``top-r2``). Closed.
   * - S2
     - moderate
     - The pins check held the order only within each group, so lane 3's chains placed below lane 1's,
       or below the ``cfg_`` ports, passed.
     - Groups on one edge must follow one another in the order listed (``pins/EDGE/after``). Lanes 3
       and 1 swapped fail it.
     - ``make check-final`` on the top.
   * - S3
     - minor
     - The pins check does not hold the side pins within the band.
     - None. The script places them from the band's top downwards and stops (FLW-0912) if they do not
       fit.
     - Open.
   * - S4
     - minor
     - The README still named the west-edge scan pins as a weakness.
     - The README is updated with the next build's figures.
     - README.

Admission floor
===============

The floor from known record sizes and its lower bound near a frame's end (specification, Admission
limit) were reviewed by a reader who had not written them, with the specification, the interface and
the RTL, by working legal traffic through them and running the cases in a copy of the bench.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - Records in fixed groups per cycle, four cycles of 5-unit records and then four of 2-unit records
       (14 bytes), run at 3.555 descriptors per cycle (4.000 without the floor). A bubble in the merge
       input register leaves only 5-unit cycles in the floor's five-cycle history, the floor counts the
       2-unit records in flight at 5 units and closes the ports, and each hold makes the next bubble.
     - A cycle in which the merge input register holds no data record leaves the size history as it is,
       and the pattern runs at 4.000. Runs of five or more cycles of larger records followed by smaller
       ones still hold the ports (specification, Admission limit, Open cases). Counting the records in
       flight at 2 units also restores 4.000 but brings back the misses of ``first_use`` and
       ``size_step`` (247 and 39 records over 16 cycles).
     - Bench test ``size_groups``, which fails at 3.555 per cycle before the change and passes at 4.000
       after it.
   * - A2
     - serious
     - Full headers at four per cycle: a frame closed on its size can start a mode in which the age rule
       flushes the tail of every second vector, with records at 17 and 18 cycles until the traffic
       changes. It is present without the floor as well.
     - None yet. Listed in the specification.
     - Open. Bench test ``close_pause`` runs it, with pauses in the offer, and fails.
   * - A3
     - serious
     - ``FLUSH_TIMEOUT`` at 1 or 2: full headers from an idle block take up to 17 cycles (59 of 512
       records). Present without the floor as well (355 records).
     - The flush timer waits while a record is on its way to the packer (specification, Flush).
     - Bench test ``flush_short``, with 6-unit, 4-unit and drawn records on warm contexts as well, which
       fails before the change (17 cycles) and passes after it (15).
   * - A4
     - minor
     - The specification said that F equals V for full headers from an idle block; in the first seven
       cycles F counts them at 2 units.
     - Wording corrected.
     - Specification.
   * - A5
     - minor
     - The specification did not say that the floor's comparison counts the cycle's acceptances at 6
       units.
     - Stated.
     - Specification.
