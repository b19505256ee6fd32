================================
Jamalpur-HCP integration notes
================================

``hcp_top`` is delivered as one hard block in ASAP7, with four placed copies of the lane partition
``hcp_lane`` inside it. It sits between the transaction layer, which drives the four descriptor ports, and
the MAC, which takes the egress stream. Port behaviour is given in the Jamalpur-HCP interface.

Hand-off views
==============

``make views`` remakes the abstracts of both levels and then runs ``make handoff``, which copies the views
below from the final databases into ``build/handoff/`` and reads each one back with a tool that uses it.
``make handoff`` alone takes the builds as they are. Every part runs, and the target fails if a view is
missing or a read-back fails. The logs are kept in ``build/handoff/logs/``.

Corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), and modes are ``func`` and
``shift``. Each Liberty view is written in a session of its own with one corner loaded, from the routed
block with its extracted parasitics and without driving cells or derates. A view gives each data
input one setup and one hold figure, so setup is taken with a 150 ps edge at the input and hold with
an ideal edge, and every data input carries a ``max_transition`` of 150 ps that the level above must
meet. The kit has one set of
extraction rules, so each level has one SPEF. The SDC of each mode is written as the routed block
resolves the project's constraints, with the port budgets counted from the mean clock arrival at the
registers.

=======  ===========================  ==================  ==============================================
view     files                        read back by        check
=======  ===========================  ==================  ==============================================
GDS      ``hcp_top.gds``              KLayout             the level is the only top cell and has shapes,
         ``hcp_lane.gds``                                 and the top places ``hcp_lane`` four times
                                                          with its own layout
LEF      ``hcp_top.lef``              OpenROAD            one pin per terminal of the final database,
         ``hcp_lane.lef``             ``read_lef``        and the die size
Liberty  ``hcp_top_CORNER.lib``       OpenROAD            one pin per terminal of the final database
         ``hcp_lane_CORNER.lib``      ``read_liberty``
netlist  ``hcp_top.v``                flat-timing loader  ``hcp_top`` links with four lanes and 20 SRAMs
         ``hcp_lane.v``
SPEF     ``hcp_top.spef``             flat-timing loader  every loaded driver is annotated
         ``hcp_lane.spef``
SDC      ``hcp_top_MODE.sdc``         OpenROAD            defines ``clk`` on the final database, and
         ``hcp_lane_MODE.sdc``        ``read_sdc``        gives every port the budget of the
                                                          constraints (``scripts/port_budgets.tcl``)
latency  ``hcp_lane_CORNER.latency``  H-tree script       mean, earliest and latest register arrival
                                                          behind ``clk`` against the transition at the
                                                          pin, one row a transition
=======  ===========================  ==================  ==============================================

The lane's LEF blocks M1 to M5 over its whole outline, including the margin between its core and its
outline, so a level above can route over a lane only on M6 and up. The pins are on M5 at the south edge
and are reached from outside the outline, below the lane.

CORNER is ``slow``, ``typical`` or ``fast``, and MODE is ``func`` or ``shift``. The top netlist
instantiates ``hcp_lane`` four times (``u_lane0`` to ``u_lane3``). The flat-timing loader reads both
netlists, links ``hcp_top``, reads the lane SPEF once for each instance path and times the design at SS
with ``hcp_top_func.sdc``.

``hcp_top_pins.txt`` lists the pins of the top's south edge from the west, with edge, layer and position
in um, as ``scripts/pin_order.py`` reads them from the final top database. The script fails on any
difference from the order in Pins. ``make views-pins-negative`` exchanges ``desc3_ready`` and ``clk`` in
the read order (``tests/cases/pin_order_swap.txt``) and passes only if the check fails at exactly those two
pins.

``port_budgets.csv`` gives the port delays of both levels in each mode (maximum and minimum, in ps,
against their clock), read from ``constraints/hcp_lane_MODE.sdc`` and ``constraints/hcp_top_MODE.sdc`` by
``scripts/port_budgets.tcl``. Bits of one bus with the same budget share a row. The same script fails if a
hand-off SDC gives any port another budget.

``htree/`` holds ``top_htree.tcl`` with ``htree_balance.tcl`` and ``top_cts.tcl``, which sources them
(with ``clock_leaves.tcl``), and ``top_route_layers.tcl``, which keeps the H-tree's nets alone on M6 and
M7. The lane's latency file is a table of the mean, earliest and latest register arrival behind ``clk``
for transitions at the pin from 0 to 400 ps. Each lane clock pin is driven by a tap buffer of its own in the vertical
channel over a straight arm, and the edge there was about 47 ps at SS after global routing (run
``top-h``). The script interpolates the table at the transition that it reads at each pin. The ECO stage of the top sets the tap delay
again from the extracted arrivals, for the least skew over the registers of both levels at the worse
corner. The H-tree script runs in OpenROAD on the placed top
after the top's own tree is built with the lane clock pins off the ``clk`` net, as ``top_cts.tcl`` leaves
them. It also needs:

- ``/opt/signoff/sdc.tcl`` sourced beforehand, for ``mean_clock_arrival`` and the clock arrival at a pin
  (part of the sign-off tool, not copied)
- ``CORNERS`` and ``LANE_VIEW_DIR`` in the environment, with ``hcp_lane_CORNER.latency`` for every corner
  in that folder (``build/handoff/`` will do)
- the kit's ``BUFx4_ASAP7_75t_L``, ``BUFx12_ASAP7_75t_L`` and ``BUFx16f_ASAP7_75t_L``

Both levels hold ``fakeregfile_128x64`` (three in each lane, eight in the top), which has a typical view
only. Sign-off uses that view at every corner with a 10% derate each way (``constraints/hcp_derate.sdc``).
Every timing view in the hand-off is therefore an estimate: the Liberty of both levels at all three
corners, and any timing of the netlists with their SPEF and SDC, such as the slack that the flat-timing
loader prints. The Liberty views carry no derate, so an arc through an SRAM inside a block gets only the
derate that the level above applies to the whole block.

Clocks
======

=============  ==========  ==========================  ======  ==========================================
clock          ``func``    source                      pin     relation
=============  ==========  ==========================  ======  ==========================================
``clk``        1.0 ns      chip core clock             south   drives the descriptor and egress ports
``cfg_clk``    5.0 ns      chip configuration clock    east    asynchronous to ``clk``
=============  ==========  ==========================  ======  ==========================================

In ``shift`` both clocks run at 10 ns from the test controller. Inside the block ``clk`` feeds a
scripted H-tree with one tap per lane and a branch for the top logic. At each corner the insertion
delay is at most 595 ps, the skew at most 100 ps and the four lane taps lie within 20 ps of each other.

``cfg_clk`` needs no phase relation to ``clk``, but its period must be at least twice the ``clk``
period. Every signal between the two domains crosses inside the block through a two-flop synchronizer,
so at the chip level the clocks can be declared asynchronous. The configuration master must run on
``cfg_clk`` and follow the four-phase handshake.

Resets
======

Both resets are active low and may be asserted and released asynchronously. Each passes a two-flop
synchronizer of its own clock, so the clock must run while the reset is asserted.

=============  ======================  =====================================================
reset          minimum length          note
=============  ======================  =====================================================
``rst_n``      8 ``clk`` cycles        cuts the frame being sent, configuration side keeps running
``cfg_rst_n``  8 ``cfg_clk`` cycles    descriptor and egress traffic continue
both           the longer of the two   in either order
=============  ======================  =====================================================

The resets may be driven independently. The minimum lengths cover the synchronizers, the registered
reset inside each lane and the return of the configuration handshake to idle.

Pins
====

The wide interfaces are on the south edge in the MAC shim's bus order. From the west, bit-ascending:

#. ``desc0_data[0]`` to ``desc0_data[127]``, ``desc0_valid``, ``desc0_ready``
#. ports 1, 2 and 3 in the same way
#. ``clk``, ``rst_n``
#. ``egr_tdata[0]`` to ``egr_tdata[511]``, ``egr_tkeep[0]`` to ``egr_tkeep[63]``
#. ``egr_tlast``, ``egr_tvalid``, ``egr_tready``

That is 1,101 pins. Every ``cfg_`` port is on the east edge within the southern band of top logic. The
scan ports enter near the partition that they serve:

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - position
   * - ``scan_en``, chains 0 to 23 (top)
     - west, M4
     - in the band
   * - chains 24 to 39 (``u_lane0``)
     - west, M4
     - above the top's chains
   * - chains 56 to 71 (``u_lane2``)
     - west, M4
     - above lane 0's chains, up to the band's top
   * - chains 40 to 55 (``u_lane1``)
     - east, M4
     - above the ``cfg_`` ports
   * - chains 72 to 87 (``u_lane3``)
     - east, M4
     - above lane 1's chains, up to the band's top

Within each group ``scan_in`` comes before ``scan_out``, bit-ascending from the south or the west. The
LEF gives each pin's position and layer.

Port budgets
============

Each budget is the part of the period that the chip may use outside the block, in both directions. For
an input it runs from the chip's launching clock edge to the pin, and for an output from the pin to the
chip's capturing register, setup included. Hold is checked at the block's ports with no outside delay.
Budgets count from the
mean clock arrival at the block's port registers, not from the ``clk`` pin, so the chip's registers on
the other side must be balanced to that arrival.

=====================  ========  ===========  ==================================================
ports                  mode      clock        outside budget
=====================  ========  ===========  ==================================================
``descN_*``            func      ``clk``      400 ps
``egr_*``              func      ``clk``      450 ps
``cfg_*``              func      ``cfg_clk``  2.5 ns
other ports            func      own clock    40% of the period
every port             shift     own clock    40% of the 10 ns period
=====================  ========  ===========  ==================================================

Lane port budgets
-----------------

Each lane's constraints give its ports a budget outside the lane, counted from the lane's mean clock
arrival like the block's own. Flat timing of both routed levels (runs ``top-r18`` and ``lane-r11``, the
build of f2421df) reads how much of each budget the top uses in all four placed copies. The table gives
the worst margin over the four lanes, at SS and at FF.

=============================================  ==========  =============================  ================
lane ports                                     budget      margin at SS                   margin at FF
=============================================  ==========  =============================  ================
``desc_*``, ``ctx_clear*``, ``rst_n`` inputs   750 ps      +13.6 ps (``u_lane3``)         +328.6 ps
``rec_ready`` input                            550 ps      +227.0 ps                      +374.4 ps
``scan_in`` inputs                             650 ps      +67.6 ps (``u_lane2``)         +134.4 ps
``desc_ready``, ``rec_*`` outputs              600 ps      +232.1 ps                      +386.6 ps
``scan_out`` outputs                           550 ps      +8.3 ps (``u_lane2``)          +47.7 ps
=============================================  ==========  =============================  ================

Every budget holds in all four copies at both corners. The scan input budget is 650 ps because lane 2's
chains enter on the west edge, 173 um from its scan pins; at 550 ps they missed by 43.6 ps
(``top-r2``). The scan budgets are timed at the 1 ns functional period, as the limits give every port
a functional budget. The lane view times a scan input against the lane's inner path, which leaves about
70 ps more than the budget, so the top's flow puts a path delay to the budget on each lane scan input
(runs/top_lane_budget.rst). Sign-off times the view's own check, and flat timing the budget.

A lane's outputs are sized for 5 fF. Where the first top cell on an output's net lies more than 25 um
from the pin, the top's global-route step puts a buffer in the nearest row, if one lies within 25 um.
The pins of lanes 2 and 3 face the channel between the lane rows, which holds no rows, so most of them
keep the lane's own driver on wires of 63 to 164 um (runs/lane_outputs.rst).

Hold at a lane input is checked from the lane's mean clock arrival with no outside delay, so the top
must not change a lane input before that arrival. Flat timing from cfc0ffd checks this in all four
copies at both corners (``budget/u_laneN/inputs_hold_0ps``); on ``top-r18`` the earliest change came
10.1 ps after it at FF (``u_lane1``).

The views are timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output. A stronger
load must be buffered outside the block.

Scan
====

The block has 88 scan chains. ``scan_in[i]`` feeds chain i and chain i ends at ``scan_out[i]``.

============  ============================  ============
chains        flops                         clock
============  ============================  ============
0 to 22       top                           ``clk``
23            top                           ``cfg_clk``
24 to 39      ``u_lane0``, chains 0 to 15   ``clk``
40 to 55      ``u_lane1``, chains 0 to 15   ``clk``
56 to 71      ``u_lane2``, chains 0 to 15   ``clk``
72 to 87      ``u_lane3``, chains 0 to 15   ``clk``
============  ============================  ============

Chains are stitched by location after placement, so their order and length (at most 400 flops) are read
from the netlist. No chain crosses a clock domain or a level. The ASAP7 scan flop has only an inverted
output, so the data inverts at every flop along a chain. ``scan_en`` is 0 in ``func`` and 1 in
``shift``, and it is a constant in both timed modes. It must therefore be changed only while the clocks
are stopped.

Power
=====

Supply enters at bumps of 16 um on a 40 um pitch for each rail, onto an M8/M9 mesh over the whole block.
The mesh reaches the M1/M2 rails of the top logic through M4/M5 straps and connects to each lane's M5
straps, which are the lane's supply pins. The static IR drop is at most 2.5% per rail from the bumps,
shared as 1.75% in the top and 0.75% inside a lane, with each of the 20 SRAMs counted at 3 mW. Signals
use M1 to M7 (M1 to M5 inside a lane), and M8 and M9 carry the power mesh.

MAC
===

The block is an AXI4-Stream master to the MAC. ``egr_tvalid`` is raised without waiting for
``egr_tready``, and a word is held until it is taken. The MAC may hold ``egr_tready`` low for any length
of time. The frame buffer (128 words) and the record FIFOs absorb a stall before the descriptor ports are
held back, and the 16-cycle latency holds only while ``egr_tready`` is high. Sustained throughput of four
descriptors per cycle needs ``egr_tready`` high in every cycle.

Only the last word of a frame can be partly filled, and it carries ``egr_tlast``. A core reset cuts a frame
being sent without ``egr_tlast``, and the next frame starts with sequence number 0. The MAC must discard
such a partial frame, for example by sharing the block's core reset.

Open items
==========

The block is not signed off. Each miss stands in signoff/pending with its figure, and the README's
status gives the build that its timing and layout figures come from. The specification lists under
Open cases, in its section Admission limit, the legal traffic in which records take more than 16 cycles
or the block accepts fewer than four descriptors per cycle, with the figures of the bench.

- After ordinary traffic, a sudden run of full headers (first use of destinations, or a clear of all
  contexts) takes more than 16 cycles, and the block then accepts fewer descriptors per cycle than
  6-unit records allow. A chip that issues ``CONTEXT_CLEAR`` of all destinations under full load should
  expect this.
- Record sizes drawn at random, some fixed groups of sizes, and full headers under load with pauses
  in the offer are further open cases there.
- At exactly 16-byte records the block does not sustain four descriptors per cycle (specification,
  Throughput).
- Setup, hold and clock skew of the latest build are in the README's status.
