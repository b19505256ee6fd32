===========================================
Lane routing: where the context SRAMs stand
===========================================

``lane-route-5`` (commit f5ac3e9, SRAMs 21.6 um apart in the middle of the north edge) stopped after
ten detailed-route passes with 1,506 markers. The global route before it had reported no overflow.

Where the markers were
======================

The router's report after its fifth pass (1,648 markers) was read and its markers counted in 2 um
bins. All but 49 lie in one region, x = 46 to 58 um and y = 6 to 18 um: below the middle SRAM
(``u_ctx_load``, x = 47.90 to 56.26 um, from y = 16.61 um to the core's north edge), on M2 (759), M4
(449) and M3 (312), mostly shorts and end-of-line spacing between signal nets.

The global route had counted every track as free. Its log shows no reduction on any layer, because
the lane's floorplan script, unlike the stock one, never set a layer adjustment:

::

   [INFO GRT-0022] Global adjustment: 0%
   M2         Horizontal     147108        147108          0.00%
   M3         Vertical       198369        198369          0.00%

An SRAM blocks M1 to M4 over its whole body, so over two thirds of the core's height each SRAM column
leaves no horizontal track (M2 and M4 are the lane's only horizontal layers). With the three SRAMs
spread over the north edge, the core was cut into four compartments joined only by the 15.5 um strip
below the SRAMs, and every east-west net between them passed there, most of them below the middle
SRAM. On the placement of ``lane-route-5``, about 500 nets cross a vertical line through the middle
of the core.

What was tried, judged at global route
======================================

The layer adjustments went into a script of the lane's own (``flow/scripts/lane_route_layers.tcl``),
read by the placer's routability mode and by the global router: first 0.5 on M2, 0.4 on M3 and 0.25
on M4 and M5, since M2 and M3 also carry the cells' pin access. With them, each floorplan below was
placed, given its tree and globally routed from the frozen netlist. The figure is the sum of the
overflow in the router's report after its 25th extra iteration, and where it lies.

.. list-table::
   :header-rows: 1

   * - SRAM row
     - placement density
     - overflow
     - where
   * - spread, as in ``lane-route-5``
     - 0.62
     - 2,194
     - over and below the middle SRAM
   * - three in a row at the west end
     - 0.62
     - 1,539
     - over and below the second SRAM
   * - three in a row at the west end
     - 0.56
     - 2,143
     - over and below the second SRAM
   * - three in a row at the west end
     - 0.50
     - 1,349
     - over and below the second SRAM
   * - three in a row at the east end
     - 0.62
     - 3,459
     - over and below the first and second SRAMs
   * - west end, first two facing each other, third facing the core
     - 0.50
     - 2,748
     - below the second and third SRAMs
   * - one at each end facing inwards, one in the middle
     - 0.50
     - 7,351
     - over and below the middle SRAM
   * - first two facing each other at the west end, third at the east end
     - 0.50
     - 1,584
     - over and below the second SRAM
   * - three in a row at the west end, logic kept out of the channels between them
     - 0.62
     - 755 (15th iteration, with 0.4 on M2 and 0.3 on M3)
     - below the second SRAM
   * - three in a row at the west end
     - 0.50
     - 766 (with 0.4 on M2 and 0.3 on M3)
     - over and below the second SRAM

With the row at the west end, over the part of the south edge where the pin row has not begun, the
SRAMs stand where the fewest nets cross (about 340 near the core's west edge against 500 in the
middle), and the rest of the core is open full height. A placement density of 0.50 spreads the logic
evenly (45 to 55% in every 5 um bin, against up to 80% next to the pins at 0.62). That pair of
changes is now the lane's floorplan.

None of these floorplans reached zero overflow with 0.4 or more kept back on M2. A detailed route was
tried on the last row with the global router allowed to end congested, but the stock global-route step
then stopped on its next incremental route (``GRT-0116``), so no detailed route of these floorplans
has run. The layer adjustment of the build is set in ``flow/scripts/lane_route_layers.tcl`` to the
largest reserve with which the global route of the chosen floorplan ends without overflow.
