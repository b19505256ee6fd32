============================================
Hold repair and the order of the scan chains
============================================

After the SRAM clock fix, hold repair in the lane's clock tree stage still found 1,746 endpoints and
put 1,616 HB4xp67 delay cells into the lane (``lane-route-4``). Counting the loads of those cells
on the globally routed lane showed where they went:

::

   SDFHx1/SI 1306
   INVx1/A 267
   BUFx2/A 88

The chains are stitched by location at placement, before the tree exists. At the fast corner a scan
flop's clock to QN is about 15 ps and the SI hold time about -4 ps, so with 10 ps of uncertainty and
the flow's hold margin a link passes only when the capturing flop is clocked no later than the
launching one. Neighbours in a chain often sit on different leaves of the tree, and half the links
failed. The hold margin was also lowered from 15 to 6 ps, since flat timing of a block was seen to
read hold 4 to 6 ps worse than the block alone.

``flow/scripts/scan_restitch.tcl`` now stitches the chains again once the tree is built: the leaves in
order of falling clock arrival at the slow corner, the flops of a leaf by location. Ports, port
buffers and chain lengths stay as they were, buffers left on the old links are removed, and the chain
report is written again.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints before repair
     - worst hold before repair
     - cells added by hold repair
   * - ``lane-route-3`` (15 ps margin)
     - 2,609
     - -54.3 ps
     - 2,406 HB4xp67
   * - ``lane-route-4`` (6 ps margin)
     - 1,746
     - -33.2 ps
     - 1,616 HB4xp67
   * - ``lane-route-5`` (chains stitched again)
     - 405
     - -37.6 ps
     - 149

The top gained the same step: 6,102 hold endpoints and 5,437 repair cells in ``trial-top-cts-2``,
1,595 endpoints and 1,651 cells in ``top-route-3``.
