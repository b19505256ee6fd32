===========================
Clock trees and the H-tree
===========================

SRAM clock pins
===============

Both levels build their tree with the SRAM clock pins off the net, then put them back. The first lane run
(``trial-lane-cts-1``) hung each SRAM on the nearest leaf net of any clock buffer that drives registers.
Its own lines showed two SRAMs on the stage-5 gated clock, which would have clocked the context memory
only when stage 5 was enabled:

::

   lane_cts: u_ctx_load/u_macro/rclk on clknet_leaf_12_u_compress\/stage5_clock, 3.5 um from its driver
   lane_cts: u_ctx_store/u_macro/rclk on clknet_leaf_14_u_compress\/stage5_clock, 4.9 um from its driver

The rule then asked for a leaf whose drivers lead back to the pin through buffers only. The next run
(``trial-lane-cts-2``) put ``u_ctx_store`` on ``clknet_1_0__leaf_clk``, a net that drives clock gates,
which the rule counted as registers; the SRAM was clocked at 76 ps against about 210 ps at the registers.
With clock gates excluded (``trial-lane-cts-3``) the nearest free-running leaf for ``u_ctx_store`` was
47.7 um away, because the registers around it are gated, and at global route its write data missed hold
by 82 ps:

::

        0 |       0 |       0 |            0 |    +0.0% | -82.595 | -3419.714 | u_ctx_store/u_macro/wdata_in[1]

Each SRAM now gets a leaf buffer of its own beside its clock pins: a copy of the nearest free-running
leaf buffer on the same parent net.

::

   sram_clocks: u_ctx_header/u_macro on sram_clock_u_ctx_header_u_macro, a copy of clkbuf_leaf_39_clk_regs 5.5 um away
   sram_clocks: u_ctx_store/u_macro on sram_clock_u_ctx_store_u_macro, a copy of clkbuf_leaf_47_clk_regs 35.6 um away

Hold repair
===========

The first lane hold repair used BUFx2 and stopped at the buffer limit with 2,531 buffers (+7% area) and
-20 ps left (``RSZ-0060``). The SRAM inputs need about 50 ps of hold at every corner, so the repair now
frees the HB delay cells, which the platform's list bars with every fractional-size cell, for that one
command. The same paths then needed 288 HB4xp67 cells, 1.5% of the lane's cell area.

Register arrivals in the lane
=============================

``report_clock_latency`` across both corners showed 95 to 307 ps, which mixes the fast corner's earliest
with the slow corner's latest pin. At the slow corner alone, grouped by the clock gate above each
register (``trial-lane-cts-3``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean arrival
   * - free-running
     - 566
     - 212.1 ps
   * - ``u_ctx_lookup/u_stage3_gate``
     - 134
     - 195.0 ps
   * - ``u_compress/u_stage5_gate``
     - 269
     - 221.6 ps
   * - ``u_rec_fifo/g_entry[2].u_gate``
     - 200
     - 226.3 ps

The H-tree trial
================

The H-tree script was first run on the placed top of ``trial-top-place``, with stand-in lane views from
the placed lane (no tree, clock pin capacitance set to 2 fF, lane insertion taken as 150 ps at SS and
90 ps at FF). The band's own tree reached its registers at 412 ps at SS, later than the lanes, so the
script put six BUFx12 on the trunk ahead of the centre:

::

   htree: before the tap delay, slow corner: top registers 412.2 ps, lane registers 276.5 ps
   htree: with 0 delay buffers on the top's tap and 6 on the trunk, slow corner: top registers 411.5 ps, lane registers 412.1 ps
   htree: with 0 delay buffers on the top's tap and 6 on the trunk, fast corner: top registers 237.7 ps, lane registers 251.6 ps

Hold repair in that trial started at -114 ps on the merge input registers and legalization then failed
on 90 of 5,747 hold buffers (``DPL-0036``). The stand-in views had no clock tree inside the lane, so every
lane output seemed to change 200 ps early; the trial was stopped there and the top waits for views of
the routed lane.

Cluster limits and the gated trees
==================================

The routed lane of ``lane-route-6`` had 48 clock pins over the 60 ps slew limit at TT, worst 106.7 ps
on a leaf of ``u_ctx_lookup/stage6_clock`` that drove 18 flops over 28 um. The tree builder was then
given clusters of at most 10 flops within 16 um at both levels (commit 6554f1e). In ``lane-n`` the
builder applied them to the register tree of ``clk`` only:

::

   [INFO CTS-0028]  Total number of sinks: 564.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 16.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 59.
   ...
   [INFO CTS-0028]  Total number of sinks: 186.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 16.0 um.
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

For the nets behind the clock gates (``stage3_clock`` to ``stage6_clock``, the record FIFO's entries)
no clustering is reported, and their leaves are cut only by the stop criterion. The signed-off
``lane-n2`` still has 29 clock pins over the limit, worst 114.6 ps at
``u_ctx_lookup/stage6_context[39]``, on a leaf of 22 flops over 20 by 8 um. The cluster settings did
not reach the trees that break the limit; those leaves need splitting after the tree is built, or the
gated nets listed to the builder with their own limits. Neither has been tried.

Leaf buffers moved to their registers
=====================================

The worst leaf of ``lane-n2`` was ``clknet_4_4__leaf_u_ctx_lookup/stage6_clock``, a BUFx12 with 22
flops, which legalisation had left about 20 um from them. Each buffer that drives only flop clock pins
is now moved to the median of its registers before legalisation (``flow/scripts/clock_leaves.tcl``,
at both levels):

::

   clock_leaves: 162 leaf buffers moved to the median of their registers        (lane-s)
   clock_leaves: 685 leaf buffers moved to the median of their registers        (top-s)

.. list-table::
   :header-rows: 1

   * - run
     - clock pins over 60 ps (sign-off, every corner)
     - worst
   * - ``lane-n2``
     - 29 of 2,692 at TT
     - 114.6 ps at ``u_ctx_lookup/stage6_context[39]``
   * - ``lane-s``
     - none
     - within the limit at SS, TT and FF

Both levels after routing
=========================

The clock report on ``top-s`` with ``lane-s`` inside, with extracted parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - largest insertion
     - 556.4 ps
     - 387.7 ps
     - 595 ps
   * - mean arrival, top registers
     - 418.1 ps
     - 241.1 ps
     -
   * - mean arrival, lane registers
     - 483.6 to 495.4 ps
     - 326.7 to 337.3 ps
     -
   * - lane clock pins (taps)
     - 201.0 to 210.4 ps
     - 160.2 to 169.7 ps
     - spread 20 ps
   * - skew across both levels
     - 193.7 ps
     - 180.1 ps
     - 100 ps
   * - worst cross-boundary hold, top to lane
     - +121.8 ps
     - -13.2 ps (``u_lane2``), -8.5 ps (``u_lane0``)
     - 0

The H-tree script balanced the top's registers against the lane's registers after legalisation at
418.9 and 418.6 ps (SS), and 242.4 and 275.7 ps (FF), taking each lane's registers as its tap arrival
plus the latency in the lane's view (242.2 ps at SS, 146.9 ps at FF). Routed, the lane registers come
65 to 77 ps later at SS. Two parts add up, read at SS:

- The taps are reached at 201.0 to 210.4 ps against the 176.4 ps that the script estimated on placed
  wires, 25 to 34 ps later. The unbuffered arms are long M6 and M7 wires of the wide rule.
- Inside the lanes the registers come 282.6 to 285.0 ps after the tap, against the view's 242.2 ps.
  The view is written with an ideal edge at the clock pin. The lane's own sign-off, with a BUFx4 on
  the pin, measures a mean of 262.0 ps, and the arm's slower edge adds the rest.

The top's branch is therefore balanced to an arrival that is 70 to 90 ps too early.

Not yet done: the lane's views written with the arm's slew on its clock pin, and the top's branch
balanced again on the routed database (as part of the ECO stage), from the extracted arrivals at both
corners. Neither has been run.

Lane latency against the edge at its pin
========================================

The H-tree's arms end on the lane clock pins with a slow edge. Read on ``top-s`` with its extracted
parasitics, the transition at the four pins is 296.3 to 324.1 ps at SS and about the same at FF, since
the arms' wire dominates it. The lane view's single latency figure assumed an ideal edge. The view script
now writes a table of the mean register arrival against the transition at ``clk`` (0 to 400 ps), each
corner in its own session, and ``htree_balance.tcl`` interpolates it at the transition that it reads at
each pin. On ``top-s`` with the tables of ``lane-s``:

.. list-table::
   :header-rows: 1

   * - lane register arrival
     - SS
     - FF
   * - flat clock report, extracted (``top-s``, ``lane-s``)
     - 483.6 to 495.4 ps
     - 326.7 to 337.3 ps
   * - H-tree script with the ideal-edge figure
     - 418.6 ps (placed wires)
     - 275.7 ps (placed wires)
   * - ``lane_arrival`` with the tables, extracted wires
     - 491.6 ps
     - 333.8 ps

The tables account for the lane side of the 70 to 90 ps error. The arms themselves still come 25 to 34
ps later routed than on placed wires, which only the routed database shows.

Tap delay set again in the ECO stage
====================================

The ECO stage of the top now reads the tables, measures both levels' mean register arrival on the
extracted database, and adds BUFx4 delay buffers after the last one on the top's tap while the lanes
are later than the top's registers at every corner. The arms' wire delay is the same at SS and FF and a
buffer's is not, so both corners can't be balanced. On ``top-s`` (a test of the procedure on the final
database, nothing written):

::

   htree: ECO, lanes 73.5 ps after the top's registers at the slow corner
   htree: ECO, lanes 92.7 ps after the top's registers at the fast corner
   ...
   htree: ECO, lanes 3.8 ps after the top's registers at the slow corner
   htree: ECO, lanes 50.3 ps after the top's registers at the fast corner
   htree: ECO, lanes -20.1 ps after the top's registers at the slow corner
   htree: ECO, lanes 36.4 ps after the top's registers at the fast corner
   htree: ECO, 5 delay buffers added on the top's tap

The first buffer showed no gain because the tap net lost its extracted parasitics when its driver
changed; each later one moved the slow corner by 24 ps and the fast corner by 14 ps.

Registers on branch nets
========================

The tree builder left registers on branch nets, among the inputs of leaf buffers. In ``top-s``,
``u_steer/lane_clear[0]`` hung on ``clknet_3_2__leaf_clk_regs``, which drives 14 leaf buffers over about
80 um, and its clock pin was at 148.2 ps of transition at TT. ``u_packer/word1_data[420]``, the top's
port-skew miss (55.4 ps early), was another. ``clock_leaves.tcl`` now moves each such register to the
nearest leaf net below the same branch, so that it stays behind the same clock gates. Run on the final
databases of ``top-s`` and ``lane-s`` it found ten registers in the top and two in the lane:

::

   clock_leaves: u_packer/word1_data\[420\]$_DFF_P_ moved from branch clknet_3_3_0_u_packer\/word1_clk to leaf clknet_leaf_4_u_packer\/word1_clk
   clock_leaves: 10 registers moved from branch nets to leaf nets
   clock_leaves: u_lane_in/stage2_clear_index\[1\]$_DFF_P_ moved from branch clknet_3_2__leaf_clk_regs to leaf clknet_leaf_49_clk_regs
   clock_leaves: 2 registers moved from branch nets to leaf nets

``top-u``
=========

``top-u`` was placed, given its tree and routed on the global-route views of ``lane-u``, with the lane
latency tables. The tree stage's balancing loop added buffers alternately on the top's tap and on the
trunk, since a BUFx4 on the tap (about 24 ps) and a BUFx12 on the trunk (about 20 ps) each overshot its
8 ps window, and it ended with three on the tap and two on the trunk:

::

   htree: before the tap delay, slow corner: top registers 409.1 ps, lane registers 443.4 ps
   htree: with 3 delay buffers on the top's tap and 2 on the trunk, slow corner: top registers 481.3 ps, lane registers 488.8 ps
   htree: with 3 delay buffers on the top's tap and 2 on the trunk, fast corner: top registers 278.2 ps, lane registers 314.7 ps

Extracted in the ECO stage, the lanes were 12.8 ps earlier than the top's registers at SS and 21.8 ps
later at FF, so the stage added no delay buffer:

::

   htree: round 1, extracted, slow corner: top registers 479.0 ps, lane registers 466.2 ps
   htree: round 1, extracted, fast corner: top registers 275.9 ps, lane registers 297.7 ps
   htree: after the ECO, extracted, slow corner: top registers 479.0 ps, lane registers 467.4 ps
   htree: after the ECO, extracted, fast corner: top registers 275.5 ps, lane registers 298.6 ps

With the transition at the lane pins counted, the placed estimate of the lanes' arrival came out 22
ps late at SS, not 25 to 34 ps early as in ``top-s``. The two trunk buffers are a cost of the loop's
alternation: they add about 40 ps to the lanes' insertion, which a window as wide as the step would
have saved.

The tree stage's loop now chooses its side from the first gap and adds buffers on that side only, until
the gap is within half a step (12 ps on the tap, 10 ps on the trunk). It has not run on a routed top yet
(``top-v2`` is the first).

``top-v2``, placed and given its tree on the global-route views of ``lane-v2``, stopped the loop after
two buffers on the tap and none on the trunk:

::

   htree: before the tap delay, slow corner: top registers 408.0 ps, lane registers 452.6 ps
   htree: with 2 delay buffers on the top's tap and 0 on the trunk, slow corner: top registers 456.3 ps, lane registers 452.6 ps
   htree: with 2 delay buffers on the top's tap and 0 on the trunk, fast corner: top registers 264.2 ps, lane registers 295.3 ps

Its first ECO stage read the routed views of ``lane-w`` and added two more:

::

   htree: round 1, extracted, slow corner: top registers 453.0 ps, lane registers 471.3 ps
   htree: round 1, extracted, fast corner: top registers 260.7 ps, lane registers 314.6 ps
   htree: ECO, lanes 18.3 ps after the top's registers at the slow corner
   htree: ECO, htree_top_delay_3 added after htree_top_delay_2
   htree: ECO, lanes 22.7 ps after the top's registers at the slow corner
   htree: ECO, htree_top_delay_4 added after htree_top_delay_3
   htree: ECO, lanes -1.3 ps after the top's registers at the slow corner
   htree: ECO, lanes 40.5 ps after the top's registers at the fast corner
   ...
   htree: after the ECO, extracted, slow corner: top registers 511.0 ps, lane registers 469.9 ps
   htree: after the ECO, extracted, fast corner: top registers 294.2 ps, lane registers 313.6 ps

The first buffer moved the gap the wrong way. When its driver changes, the tap net loses its extracted
parasitics, and the top's tree then reads about 28 ps early, so the loop added a buffer too many, and
once routed the top's registers came 41 ps after the lanes at SS. Setup went from +10.1 ps after the
repair to -27.8 ps after the route, and hold from +5.3 ps to -23.4 ps. That run then stopped with a Tcl
error after its extraction, before it wrote its database, because ``route_eco.tcl`` had been edited
while the run was reading it; its figures stand only in its log. The loop now gives the tap net and
the new net their wire load after each buffer, and the second run added one buffer:

::

   htree: ECO, lanes 18.3 ps after the top's registers at the slow corner
   htree: ECO, htree_top_delay_3 added after htree_top_delay_2
   htree: ECO, lanes -0.8 ps after the top's registers at the slow corner
   htree: ECO, lanes 44.1 ps after the top's registers at the fast corner
   htree: ECO, 1 delay buffers added on the top's tap

The lanes stay 40 ps later than the top's registers at FF once SS is balanced, since the arms' wire
delay does not scale with the corner and the tap buffers' delay does.

The H-tree's arms as routed
===========================

The arms' edge at the lane pins was read again on the final database of ``top-u`` (extracted, SS):

::

   Net htree_arms
    Pin capacitance: 27.2
    Wire capacitance: 29.9
   htree_centre/Y slew_max_rise=52.504425
   u_lane0/clk slew_max_rise=153.014511
   u_lane1/clk slew_max_rise=151.592316
   u_lane2/clk slew_max_rise=163.421280
   u_lane3/clk slew_max_rise=165.143494

The arms' wire is the triple-width rule's (0.096 um on M6 and M7), which alone would give a few tens of
ps. The routed net, read from the DEF, is not the planned H. The centre buffer stands at (108.3, 134.0)
um, level with the middle of the four lane pins, but the north trunk holds the M7 column above it (x =
108.18 um, up to y = 132.8 um, with its double spacing). The router therefore left the buffer's output on
M3 for 17 um, down to y = 116.9 um, and ran the arms' M6 cross-bar at y = 113.9 um instead of 134 um. The
thin M3 segment lies in series with all four lanes' load, and the cross-bar off the middle makes the
north legs 40 um longer than the south ones, so the north pins are 10 to 14 ps slower in edge.

Not done: routing the H by script (the cross-bar on M6 at the centre buffer's height, the legs on M7, a
via stack at each end) so that the router never chooses its shape. The sign-off of neither level sees
this edge, since the top times the lanes' Liberty pins and the lane's constraints drive ``clk`` with a
BUFx4.

Clock slew at the top and the tap spread in ``top-v2``
=======================================================

The top's clock slew miss of ``top-u`` (171.1 ps at TT) was read as the unbuffered net of the clock
gate ``u_merge/g_input[1].u_gate``, which stood 24.7 um from the one buffer it drives. ``top-v2`` has
that gate beside its buffer, and the miss is still at the same register pin, at 131.6 ps. The register,
``u_merge/g_input[1].data[0]``, has a TIEHI cell on its data input and stands at x = 70.5 um, 97 um west
of its leaf buffer (x = 167.2 um) and its six siblings (x = 152.9 to 169.3 um). With its data input
tied, nothing but its scan chain and the ideal clock placed it. The tree stages now move each register
with a tied data input, and its tie cell, to its leaf buffer before legalisation; run on the tree of
``top-v2`` this moves three registers. No tree has been built with it yet.

The clock report on ``top-v2`` with ``lane-w`` (runs/clock_report.txt) reads the four lane pins at 189.5,
170.8, 196.2 and 175.7 ps at SS, a spread of 25.4 ps against 20 (``top-s``: 9.4 ps). The west lanes come
14 to 25 ps after the east ones. The arms' shape is the router's (see above), and it has not been read
on ``top-v2``. Skew across both levels is 123.3 ps at SS and 100.1 ps at FF (``top-s``: 193.7 and 180.1
ps), insertion 535.7 and 355.6 ps, and cross-boundary hold passes in both directions at both corners
(worst +19.2 ps, lane 3 to the top, at SS).

A tap buffer at each lane (``top-h``)
=====================================

Read from the DEF of ``top-v2``, the H's single net from the centre buffer to the four lane pins was
shaped by the router round the grid's via stacks over the lanes, which stand every 1.8 um in y and 5.4
um in x. The centre buffer's output ran down the channel on M2 and M3 to y = 102.6 um, the east half
crossed on M6 at y = 112.6 um, and the west half ran 51 um on M4 (default width) along y = 102.0 um in
the band to ``u_lane0``:

::

   - htree_arms ( u_lane3 clk ) ( u_lane2 clk ) ( u_lane1 clk ) ( u_lane0 clk ) ( htree_centre Y ) ...
     NEW M6 ( 107148 112592 48 ) ( 163280 * 48 )
     NEW M3 ( 106605 102645 ) ( * 112572 )
     NEW M4 ( 52476 102012 ) ( 103596 * )

That series M4 segment and the one net for all four loads made the west lanes late and every lane edge
slow. The H-tree script now places a BUFx12 for each lane in the vertical channel, level with the lane's
clock pin (the channel has rows there and the row channel between the lanes has none). The centre
buffer drives the four tap buffers up and down the channel (``htree_arms``), and each tap buffer drives
a straight arm of 54 um to its pin (``htree_leg_u_laneN``), under the same wide rule.

``top-h`` took the placement of ``top-v2`` through the new tree and routing with 8 threads, on the views
of ``lane-w``. In it each tap buffer had the name of the net it drives (``htree_leg_u_laneN``), so
reading the SPEF back took the arms' internal nodes for pins of the instance and dropped them (534
warnings), and the arms read 0 fF of wire. The routed column below is from a second extraction with the
buffers renamed in memory (``htree_leg_buffer_u_laneN``, the name the script now gives them), and the
script stops on any H-tree net named like an instance (FLW-0942, seen to fire on ``top-h``'s tree).
Arrivals at the lane clock pins, from the same script on both databases (``htree_balance`` procedures;
mean lane register arrival is the pin's arrival plus the lane's table at the pin's edge):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-v2``, global route
     - ``top-h``, global route
     - ``top-h``, routed and extracted
   * - lane pin arrivals at SS
     - 183.6 to 215.3 ps
     - 145.7 to 146.3 ps
     - 147.3 to 152.6 ps
   * - tap spread at SS and FF
     - 31.7 and 31.6 ps
     - 0.6 and 0.9 ps
     - 5.3 and 4.6 ps
   * - edge at the lane pins at SS
     - 277 to 368 ps
     - 46 to 49 ps
     - 32.4 to 47.6 ps
   * - mean lane register arrival at SS and FF
     - 494.5 and 332.2 ps
     - 408.9 and 250.8 ps
     - 412.4 and 257.3 ps
   * - mean top register arrival at SS and FF
     - 459.6 and 265.0 ps
     - 434.9 and 250.7 ps
     - 431.3 and 247.7 ps

The arms are not equal as routed. The global router takes a net that ends on a register's clock pin
(the lane's ``clk``) as a signal, so it ran the four arms on M4 at the default width, the south ones
along y = 102.0 um in the band and the north ones along y = 165.3 um, with 4.3 to 9.6 fF of load and up
to 6.1 fF of coupling to data nets. The requirement puts the tree on M6 and M7, which only routing the
arms by script would give; that is not done.

The lanes' insertion falls by about 80 ps at SS, because the lane's first buffers see a sharper edge.
The tree stage counted its one tap delay buffer on placed wires, which put the lanes 26 ps later than
the global route did, so the top's registers came last (19 ps at SS once routed). The ECO stage's tap
balance now also removes the last delay buffer while that shrinks the larger of the two corners' gaps.
Tried on the global route of ``top-h`` (nothing written):

::

   htree: ECO, lanes -26.0 ps after the top's registers at the slow corner, htree_top_delay_1 takes 42.4 ps
   htree: ECO, lanes 0.1 ps after the top's registers at the fast corner, htree_top_delay_1 takes 22.0 ps
   htree: ECO, 1 delay buffers removed from the top's tap
   htree: after, slow corner: top registers 403.5 ps, lane registers 408.9 ps
   htree: after, fast corner: top registers 231.2 ps, lane registers 250.8 ps

The balance works on mean arrivals, not on the skew that the target limits. On the routed ``top-h``
with correct arm parasitics the gaps are -18.9 ps at SS and +9.6 ps at FF; the rule keeps the buffer,
and the skew across both levels stays near 104 ps at SS, where removing it would give about 87 ps (a
design review of the change, using the lane's spread about its mean from ``lane-w``). Balancing on the
skew needs the lane's earliest and latest register arrival in its latency tables, not only the mean.

``top-h`` routed to 0 markers in 65 minutes. Its setup before an ECO is -58.8 ps at SS (``top-v2``:
-38.3 ps), with the top's registers later than the lanes. Not run on ``top-h``: the ECO stage, sign-off,
flat timing and the clock report.

Far registers on a leaf
=======================

Sign-off of ``top-r6`` (the build of 016ff8a) failed the clock slew at TT on two pins:

::

   fail slew/func/TT: 62.324 ps (at most 60), u_framebuf/g_entry[4].data[231]$_DFF_P_/CLK; 2 of 8837 pins over

Their leaf buffer, a BUFx8 on ``u_framebuf/g_entry[4].entry_clk`` at (111.4, 23.5) um, drives nine
registers within 6 um and these two at (127.3, 25.7) and (137.6, 8.1) um, so its net carries 16.6 fF of
wire and the far branch reaches 60.9 and 62.3 ps while the near pins read 29 ps. The two registers stood
there from the tree stage on (``4_cts.odb``). The leaf moves take a leaf buffer to the median of its
registers, which leaves an outlier where it is. The gate's own leaves include one at (151.8, 9.2) um
with four registers, 15 um from ``data[201]``.

Fix (clock_leaves.tcl, ``rehang_far_registers``): after the leaf buffers move, a register more than
12 um from its leaf buffer moves to the nearest leaf below the same clock gate (or the same root), when
that leaf's buffer is at least 8 um nearer and drives fewer than 12 registers; the leaves are then
centred again. The top's tree stage, run again on ``top-r6``'s placement with it (``top-cts-r7``,
4 threads), moved 284 registers and went on through global route:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r6``
     - ``top-cts-r7``
   * - worst register clock pin after the tree, placement parasitics, slow corner
     - 45.4 ps (``u_merge/vector_data[95]``)
     - 40.1 ps (``u_merge/g_input[1].units[2]``)
   * - setup WNS and TNS after the tree stage's repair
     - -13.5 ps, -17.7 ps
     - -4.9 ps, -6.2 ps
   * - hold after the tree stage's repair
     - +2.9 ps
     - +1.7 ps
   * - setup after the repair at global route
     - -5.2 ps, 2 endpoints (``scan_en`` into clock gates, flow only)
     - +0.1 ps, none
   * - hold after the repair at global route
     - +2.4 ps
     - +6.0 ps

The figure that failed, the slew at TT on extracted wires, is not read until a routed run. The change is
in no full build yet, and the lane's tree stage does not use it.

Registers far from every leaf of their gate
===========================================

The full build of 121da4e, run from a clean checkout, failed the clock slew at TT on three pins:

::

   hcp_top:clocks:slew/func/TT: 68.568 ps (at most 60), u_merge/g_input[1].units[2]$_DFF_P_/CLK; 3 of 8937 pins over

The build of f76d564 without a change to the tree (``top-r14``) showed the same three pins at the top
of the list after global route, read with the typical libraries, the functional constraints and
global-route parasitics:

::

   slew 56.5 u_merge/g_input[1].units[2]  net clknet_4_8__leaf_u_merge/g_input[1].lane_clk
   slew 51.1 u_merge/g_input[1].units[1]  net clknet_4_3__leaf_u_merge/g_input[1].lane_clk
   slew 50.9 u_merge/g_input[1].units[0]  net clknet_4_3__leaf_u_merge/g_input[1].lane_clk

The record size registers of lane 1's merge input stand at x = 105 to 113 um, beside the steer that
reads them, while the other 197 registers of that clock gate and every leaf buffer below it stand at
x = 158 to 180 um. Each of the two leaf buffers (BUFx12) drives nine or ten registers within 6 um and
one or two of these 55 to 63 um away. ``rehang_far_registers`` finds no leaf of the gate nearer to them,
so they stay.

Fix (far_leaves.tcl, ``split_far_registers``, in the top's tree stage after the moves of
clock_leaves.tcl): registers that stay more than 20 um from their leaf buffer get a leaf buffer of
their own, of the same master and on the same input net, placed among them. In ``top-r15`` the stage
added 11 such buffers. A threshold of 12 um (``top-r16``) added 190 and cost setup after global route:

.. list-table::
   :header-rows: 1

   * - figure after global route
     - ``top-r14`` (none)
     - ``top-r15`` (20 um)
     - ``top-r16`` (12 um)
   * - buffers added
     - 0
     - 11
     - 190
   * - worst register clock pin at TT (global-route parasitics)
     - 56.5 ps (``u_merge/g_input[1].units[2]``)
     - 51.7 ps (``u_framebuf/g_entry[2].data[169]``, 13.6 um from its leaf)
     - 42.2 ps (``u_framebuf/g_entry[2].data[170]``)
   * - setup WNS and TNS after the repair (flow)
     - +0.2 ps
     - +0.2 ps
     - -24.4 ps, -118.5 ps
   * - hold after the repair (flow)
     - +6.0 ps
     - +6.1 ps
     - +6.0 ps

``top-r16`` missed in the merge's compaction paths (-17.3 ps at SS with the functional constraints,
``u_merge/taken_valid[0]`` to ``u_merge/vector_data[624]``). The cause inside the tree was not traced.
The build of the 20 um threshold was then run to the end as ``top-r17``, whose tree stage and global
route gave the figures of ``top-r15`` again. Its sign-off passes the clock checks, with the worst
register clock pin at 43.3 ps at TT against 60 (``clock_slew_ps`` 43.299 in the run's report.json):

::

   PASS  clocks       16 of 16 items passed
