Lane clock leaf across the header SRAM
======================================

A partial sign-off of ``lane-r3`` (``signoff run --only lock,slack,clocks,electrical``) failed the clock
slew limit at the typical corner:

::

   fail slew/func/TT: 64.264 ps (at most 60), u_ctx_lookup/stage6_context[7]$_DFF_P_/CLK; 10 of 2698 pins over

``lane-r2`` had passed at 47.7 ps.

Cause
-----

All ten pins hang on one leaf net. Its twelve registers stand between the die's west edge and the
header SRAM (x from 1.3 to 7.0 um, the SRAM from 10.3 to 18.6 um), and its BUFx12 stands east of the
SRAM at x = 20.3 um, so the leaf crosses the SRAM:

::

   clkload126                                  CKINVDCx5p33_ASAP7_75t_SL A    20.898 31.962
   u_ctx_lookup/stage6_context\[7\]$_DFF_P_    SDFHx1_ASAP7_75t_L        CLK   1.285 34.959
   clkbuf_4_8_0_u_ctx_lookup\/stage6_clock     BUFx12_ASAP7_75t_L        Y    20.931 32.265

The clock tree stage moves each leaf buffer to the median of its registers (``clock_leaves.tcl``),
but only when every other load is a register or an open inverter, the tree builder's dummy load.
This dummy is a clock inverter (CKINVDCx5p33), which the test missed, so the buffer was left where the
tree builder put it. Of the lane's 31 leaves with such a dummy, this is the only one whose buffer
stands more than 8 um from its registers' median; ``top-r2`` has three of 23.

Attempt
-------

The test was widened to clock inverters (440d885), and the lane was rebuilt from its clock tree
stage (trial ``lane-r4``, from ``lane-r3``'s placement). The buffer and its dummy then moved into the
strip west of the SRAM, where the SRAM's pins already draw the routing, and global routing stopped
after the repair at that stage:

::

   global_route -end_incremental -congestion_report_file build/lane/reports/congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The change was taken back (e1f4ba8).

Second attempt
--------------

The widened test moved the buffers and dummies of every such leaf, 31 in the lane, and most of them
stood within 8 um of their registers already. The second form (11e6c40) leaves a leaf with a clock
inverter as dummy as it is unless its buffer stands more than 8 um from its registers' median. Then
the dummy is removed and the buffer moves alone. In the ``make signoff`` build of bdc0136 (``lane-r5``)
this acted on exactly the one leaf:

::

   clock_leaves: dummy load clkload126 removed from leaf clknet_4_8_0_u_ctx_lookup\/stage6_clock

and global routing ended without overflow. In the top it acted on three leaves of
``u_merge/g_input[3]``. Sign-off of ``lane-r5`` then failed on another leaf:

::

   fail slew/func/TT: 68.818 ps (at most 60), u_ctx_lookup/stage4_index[4]$_DFF_P_/CLK; 5 of 2698 pins over

Its BUFx12 ``clkbuf_4_14__f_u_ctx_lookup/stage4_clock`` stands at (29.2, 14.8) um, under the load
SRAM, and its five registers at (52.7 to 55.7, 35.9 to 41.6) um, east of the store SRAM. Its dummy load
``clkload140`` is a BUFx8 with its output open, which neither form of the test took for a dummy.

Third attempt
-------------

A buffer with its output open now counts as a dummy like a clock inverter. The lane's tree stage and
global route were rerun on ``lane-r5``'s placement (trial ``lane-cts-r6``): three more leaves of
``u_ctx_lookup/stage4_clock`` lost a BUFx8 dummy and moved, and global routing ended without overflow.
The clock pins' slew on global-route parasitics, read the same way on both (the worst corner):

.. list-table::
   :header-rows: 1

   * - run
     - worst register clock pin
     - clock pins over 60 ps
   * - ``lane-r5``
     - 88.3 ps, ``u_ctx_lookup/stage4_index[4]``
     - 6 of 2,709
   * - ``lane-cts-r6``
     - 46.2 ps, ``u_ctx_lookup/stage6_context[110]``
     - 1 of 2,709 (``u_compress/u_stage5_gate`` clock input, 62.1 ps; 65.3 ps in ``lane-r5``, which
       passed at TT there)

The change went into the ``make signoff`` build of 016ff8a (run ``lane-r6``). Sign-off reads the
clock slew there at 33.8 ps at TT, on ``u_compress/stage5_header[32]``, with none of the 2,698 clock
pins over 60 ps (68.8 ps in ``lane-r5``). The class is closed, and its pending row is removed.
