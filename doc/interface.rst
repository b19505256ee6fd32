=============================
Jamalpur-HCP interface
=============================

``hcp_top`` takes load/store descriptors on four valid/ready ports, sends compressed records in frames on
one AXI4-Stream egress and has a register port on its own clock. This document gives what can be seen at
those ports. Internal structure, sizes and their derivations are in the Jamalpur-HCP specification.

Ports
=====

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 200 MHz, asynchronous to each other. In the ``shift`` mode both
run at 10 ns. Every clocked input is sampled and every output launched at the rising edge. The column
"in reset" gives the port's behaviour while the reset of its own domain acts.

===============  ===  =====  ============  =====  ==========================================================
port             dir  width  clock         edge   in reset
===============  ===  =====  ============  =====  ==========================================================
``clk``          in   1                    south  must run
``rst_n``        in   1      asynchronous  south  active low
``descN_data``   in   128    ``clk``       south  ignored
``descN_valid``  in   1      ``clk``       south  ignored
``descN_ready``  out  1      ``clk``       south  low from the second ``clk`` edge after the first edge that
                                                  samples ``rst_n`` low
``egr_tdata``    out  512    ``clk``       south  meaningful only while ``egr_tvalid`` is high
``egr_tkeep``    out  64     ``clk``       south  0 with ``egr_tvalid`` in reset, as given in Resets
``egr_tlast``    out  1      ``clk``       south  0 with ``egr_tvalid`` in reset, as given in Resets
``egr_tvalid``   out  1      ``clk``       south  0 from the third ``clk`` edge after the first edge that
                                                  samples ``rst_n`` low
``egr_tready``   in   1      ``clk``       south  ignored
``cfg_clk``      in   1                    east   must run
``cfg_rst_n``    in   1      asynchronous  east   active low
``cfg_req``      in   1      ``cfg_clk``   east   ignored during ``cfg_rst_n``, waits during ``rst_n``
``cfg_we``       in   1      ``cfg_clk``   east   ignored
``cfg_addr``     in   16     ``cfg_clk``   east   ignored
``cfg_wdata``    in   32     ``cfg_clk``   east   ignored
``cfg_rdata``    out  32     ``cfg_clk``   east   0 in ``cfg_rst_n`` as given in Resets, not reset by ``rst_n``
``cfg_ack``      out  1      ``cfg_clk``   east   during either reset as given in Resets
``scan_en``      in   1      none          west   static, 0 in ``func`` and 1 in ``shift``
``scan_in``      in   88     see note      west   ignored while ``scan_en`` is 0
``scan_out``     out  88     see note      west   not used in ``func``
===============  ===  =====  ============  =====  ==========================================================

N is 0 to 3. Bit i of ``scan_in`` starts scan chain i, which ends at bit i of ``scan_out``. Bit 23 is
timed on ``cfg_clk`` and every other bit on ``clk``. The south-edge order and the placement of the
other pins are given in the Jamalpur-HCP integration notes.

Descriptor ports
================

Each port carries one 128-bit descriptor per transfer. A descriptor is accepted in the cycle at whose
ending edge ``descN_valid`` and ``descN_ready`` are both high.

=============  ==========================================================
bits           field
=============  ==========================================================
[63:0]         address
[79:64]        length in bytes
[91:80]        tag
[99:92]        opcode, bit 7 set for a store
[108:100]      destination (lane = destination[1:0], context index = destination[8:2])
[127:109]      attributes
=============  ==========================================================

Handshake
---------

A source keeps ``descN_valid`` high and ``descN_data`` unchanged from the cycle in which it raises valid
until the transfer, as in AXI4-Stream. ``descN_data`` is sampled only at a transfer.

``descN_ready`` comes from a flop and does not depend on ``descN_valid`` of the same cycle. It is high in
cycle t only if all of the following hold at the end of cycle t-1:

- the port has a free entry (each port has two entries),
- no lane has more than two descriptors waiting for it across the four ports,
- the admission limit allows it.

Ready can therefore be high while valid is low, and it can fall at any edge, with or without a transfer
at that edge, because of traffic on the other ports or on the egress. Up to four descriptors can be
accepted in one cycle.

Admission limit
---------------

The block keeps a virtual egress queue in units of 32 bits, which counts each accepted descriptor at
6 units until its record size is known and drains by 16 units in each cycle in which ``egr_tready`` was
high. It also keeps a floor under the queue, built from the record sizes that are already known. The
exact updates are given in the section Admission limit of the Jamalpur-HCP specification. When
``egr_tready`` was high in cycle t-1 and the queue or the floor exceeds its bound (``ADMIT_LIMIT``,
56 units, with the lower values that the specification gives), every ``descN_ready`` is low in cycle t. When ``egr_tready`` was low in cycle t-1 the limit does not act.
When ``egr_tready`` was high in cycle t-1, every ``descN_ready`` is also low in cycle t while an
accepted descriptor has waited two cycles or more for its lane. A context clear counts as a waiting
descriptor of each lane that it clears for six cycles.

Order and latency
-----------------

Descriptors to one lane, and so to one destination, enter the lane in acceptance order, the lower port
first within a cycle. Each lane's records leave the egress in that order. Records of different lanes
carry no order with respect to each other. A descriptor waits for at most four grants of its lane.

The latency of a record is the cycle of the egress transfer that carries its last unit minus the
cycle in which its descriptor was accepted. It is 11 cycles for a record that meets no queue and whose
word is completed or followed at once. The requirement is 16 cycles for a descriptor accepted after a
cycle with ``egr_tready`` high, while ``egr_tready`` stays high until its record is transferred. The block
meets it except in the traffic that the specification lists under Open cases in its section Admission
limit.

Egress stream
=============

The egress follows AXI4-Stream. A word is transferred in each cycle in which ``egr_tvalid`` and
``egr_tready`` are both high. ``egr_tvalid`` does not depend on ``egr_tready`` of the same cycle, and once
it is high, the word stays unchanged until it is transferred. A core reset is the only exception (see Resets).

Words
-----

A word holds 16 units of 32 bits. Unit k is ``egr_tdata[32k+31:32k]``, so the first unit on the wire is in
bytes 0 to 3. ``egr_tkeep`` has one bit per byte and is set for the used units, which always start at
unit 0. Every word of a frame except the last carries 16 units. The last word of a frame carries 1 to 16
units and has ``egr_tlast`` set, also when it is full.

Frames
------

A frame is a 2-unit link header followed by whole records, packed without gaps. A record may cross a word
boundary but never a frame boundary. A frame holds at least one record and at most 1,024 units (64
words).

=====  ==================================================
unit   contents
=====  ==================================================
0      [15:0] frame sequence number, [31:16] 0x4843
1      zero
=====  ==================================================

The sequence number is 0 in the first frame after a core reset and increases by one for each frame,
modulo 2\ :sup:`16`.

Records
-------

A record is 2 to 6 units. Its units follow in this order, and only the present ones are sent.

===================  ==============  ==========================================================
unit                 present when    contents
===================  ==============  ==========================================================
record header        always          [8:0] destination, [11:9] record length in units,
                                     [12] group A present, [13] group B present,
                                     [14] group C present, [15] full address, [16] clear,
                                     [17] clear all, [31:18] zero
group A              bit 12          [7:0] opcode, [23:8] length, [31:24] zero
group B              bit 13          [11:0] tag, [31:12] zero
group C              bit 14          [18:0] attributes, [31:19] zero
address, difference  bit 15 clear    [31:0] difference
address, full        bit 15 set      two units, address[31:0] then address[63:32]
===================  ==============  ==========================================================

A descriptor is compressed against the context of its destination. It uses the header word and the
address word of its own kind (load or store), and each is judged by its own valid bit:

- With the header word invalid every group is sent. Otherwise a group is sent when one of its fields
  differs from the header word.
- With the own address word invalid the full address is sent. Otherwise the difference (address minus
  stored address, modulo 2\ :sup:`64`, read as a signed number) is sent when it fits in 32 signed bits,
  and the full address when it does not.

After the record the header word holds the descriptor's fields and the own address word its address,
and both are valid. The other address word is neither used nor changed. After a core reset every word of
every context is invalid.

A clear record is 2 units. Its header has bit 16 set and length 2, and its second unit is zero. For a
clear of one destination, [8:0] is that destination. For a clear of all, bit 17 is set and [8:0] holds
the lane number in [1:0] and zero above. The link partner invalidates the words of that destination, or
of every destination of that lane, when it decodes the record. A clear of all therefore sends four clear
records, one in each lane's stream.

Frame closing
-------------

In each cycle the head records of all lanes are taken together as one vector, in lane order 0 to 3.
The word being filled is the tail. A frame is closed in two cases:

- Size. When a vector would take the frame past 1,024 units, the frame is closed before it and the whole
  vector starts the next frame.
- Flush. The tail is sent when the oldest record in it reaches its deadline, or when the flush timer
  reaches ``FLUSH_TIMEOUT`` and the record of every descriptor accepted two or more cycles earlier has
  reached the packer in an earlier cycle.

The deadline is an age (cycles since acceptance) of 14 minus the number of words queued ahead of the
tail. The flush timer is 1 in the cycle after the tail receives its first unit and counts up until the
tail is sent. The flush is at the end of the cycle in which either condition holds, and the exact rules
are in the section Flush of the Jamalpur-HCP specification. Whether a vector that reaches the packer
in the cycle in which the tail is flushed joins that word or starts the next frame is free. A word that
is exactly full is held until another unit of the same frame follows it or the frame is closed, so a
full word can wait one cycle.

Configuration port
==================

Registers are in the ``clk`` domain and are reached by a four-phase handshake on ``cfg_clk``. One access
is in progress at a time.

=====  ===============================================  ===================================================
step   master                                           block
=====  ===============================================  ===================================================
1      drives ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
       and raises ``cfg_req``
2                                                       registers the request and holds the fields,
                                                        passes the request to ``clk`` through two flops
3                                                       performs the access, holds the read data and raises
                                                        its acknowledge, which returns through two flops
4                                                       loads ``cfg_rdata`` as the acknowledge arrives and
                                                        raises ``cfg_ack`` one ``cfg_clk`` cycle later
5      takes ``cfg_rdata`` while ``cfg_ack`` is high,
       then lowers ``cfg_req``
6                                                       lowers its acknowledge once the fallen request
                                                        has crossed, and lowers ``cfg_ack`` once that
                                                        has crossed back
7      may raise the next request once ``cfg_ack`` is
       low
=====  ===============================================  ===================================================

``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` must be stable from the rise of ``cfg_req`` until ``cfg_ack``
rises. ``cfg_rdata`` is used only for reads. An access takes effect in the core before ``cfg_ack`` rises.
Outside a core reset, ``cfg_ack`` rises within 5 ``cfg_clk`` cycles and 5 ``clk`` cycles of the
``cfg_clk`` edge that samples ``cfg_req`` high, and falls within the same time after ``cfg_req`` falls.

Registers
---------

The address is decoded on all 16 bits.

==========  ==================  ===========  ==========  ===================================================
address     name                access       reset       contents
==========  ==================  ===========  ==========  ===================================================
0x0000      ``ID``              read         0x48430001  block identifier and version
0x0004      ``FLUSH_TIMEOUT``   read, write  5           [2:0] flush timer limit in cycles
0x0008      ``CONTEXT_CLEAR``   write        none        [8:0] destination, [16] all.
                                                         Other bits are ignored.
0x000C      ``FRAME_SEQUENCE``  read         0           [15:0] sequence number of the next frame
other                           read                     reads 0, writes are ignored and acknowledged
==========  ==================  ===========  ==========  ===================================================

In ``FLUSH_TIMEOUT`` a write of 0 is taken as 1, and a write whose 32-bit value is above 5 as 5. The
register reads back the value in use.

A write to ``CONTEXT_CLEAR`` clears the context of the destination in [8:0], in lane destination[1:0].
With bit 16 set it clears every destination of all four lanes. The register reads 0. Its acknowledge
rises only after the clear has been handed to the lanes.

Resets
======

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer of its own
clock and then acts synchronously, so its clock must run while it is asserted.

================  ====================  ===========================================================
reset             minimum length        effect at the ports
================  ====================  ===========================================================
``rst_n``         8 ``clk`` cycles      ``descN_ready`` is low from the second ``clk`` edge after
                                        the first edge that samples ``rst_n`` low, and
                                        ``egr_tvalid``, ``egr_tkeep`` and ``egr_tlast`` are 0
                                        from the third, until the core leaves reset. The first
                                        descriptor can be accepted at the eighth ``clk`` edge
                                        after the first edge that samples ``rst_n`` high.
                                        A frame being sent is cut without ``egr_tlast``. Contexts,
                                        the sequence number and ``FLUSH_TIMEOUT`` return to their
                                        reset values, and descriptors not yet sent are lost.
                                        The configuration side keeps running.
``cfg_rst_n``     8 ``cfg_clk`` cycles  ``cfg_ack`` and ``cfg_rdata`` are 0 from the fourth
                                        ``cfg_clk`` edge that samples the pin low (two
                                        synchronizer stages, then the register), and the
                                        registered request falls. Traffic continues.
both              the longer            both effects, asserted and released in either order
================  ====================  ===========================================================

The handshake is idle when ``cfg_rst_n`` has ended, alone or with ``rst_n``. An access raised in the
first ``cfg_clk`` cycle after a reset ends is served normally. The phases below are the steps of the
handshake table in Configuration port.

===================================  ==============================  ==============================
phase of the access                  ``rst_n``                       ``cfg_rst_n``
===================================  ==============================  ==============================
idle (no request)                    a request raised meanwhile      no effect
                                     waits until the core leaves
                                     reset
request raised, access not           waits and is performed once     performed exactly as requested
performed (steps 1 and 2)            the core leaves reset           or not at all
access performed, ``cfg_ack`` not    acknowledge stays until         performed, ``cfg_ack`` and
yet fallen (steps 3 to 5)            ``cfg_req`` falls, read data    ``cfg_rdata`` cleared
                                     is the value before the reset
request fallen (steps 6 and 7)       ``cfg_ack`` falls as usual      ``cfg_ack`` cleared
===================================  ==============================  ==============================

With both resets, each column applies. A write performed before a core reset is undone by it, because
the reset returns every register to its reset value.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one destination, register or frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two ports to one destination, same cycle
     - Both are accepted if both ports are ready. The lower port's descriptor enters the lane first,
       and the higher port's descriptor is compressed against the context that the first one wrote.
   * - two ports to one destination, adjacent cycles
     - The earlier acceptance enters the lane first, whichever its port, and the later one is
       compressed against it.
   * - context clear, descriptor accepted after ``cfg_ack`` rises
     - Compressed after the clear, so its record follows the clear record in the lane's stream. The
       first record of a cleared destination after the clear sends every group and the full address,
       and the first of the other kind (load or store) sends the full address.
   * - context clear, descriptor accepted before ``cfg_ack`` rises
     - The order is free, also for descriptors accepted before ``cfg_req`` rose. The clear takes one
       free slot in the lane and may come before or after a descriptor that is still waiting at
       ingress. The position of the clear record in the lane's stream shows the order. Records before
       it were compressed against the old context, records after it against the cleared one.
   * - clear of one destination and clear of all, consecutive writes
     - The clears reach each lane in write order, and each lane's stream carries its clear records in
       that order. Descriptors can enter between them and are compressed against the contexts
       that the first clear left.
   * - configuration access against ``rst_n``, ``cfg_rst_n`` or both
     - As given in Resets, for every phase of the handshake.
   * - record that does not fit the rest of a frame
     - The frame is closed before the vector that holds the record, and the whole vector, with records
       of other lanes that would have fitted, starts the next frame behind a new link header.
   * - admission limit against an egress stall
     - While ``egr_tready`` is low the limit does not act, and the stall reaches the ports only once
       the frame buffer and the record FIFOs have filled. From the cycle after ``egr_tready`` returns
       high the limit acts again, and every ``descN_ready`` stays low while the virtual queue exceeds
       the admission bound (Jamalpur-HCP specification, Admission limit).
   * - write then read of one register, back to back
     - The handshake serializes them, and the read returns the written value (``FLUSH_TIMEOUT``
       clamped to 1 to 5, ``CONTEXT_CLEAR`` as 0).
   * - ``FRAME_SEQUENCE`` read while frames start
     - The value is the one in the core in the cycle of the access. Its order against frames that
       start while the access is in progress is free.
   * - ``FLUSH_TIMEOUT`` written while a tail waits
     - The timer is compared with the value in use in each cycle, so the new value applies to a tail
       that is already waiting, from the cycle in which the write takes effect. A timer that is
       already at or above the new value flushes the tail at the end of that cycle, under the
       condition of Frame closing.
