====
Runs
====

Each row is a run of the project's flow at the commit given. Timing is the flow's own, at the slow
corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV, 30 ps setup and 10 ps
hold uncertainty and the 10% derate on the SRAMs. Before the clock tree, clocks are ideal and hold is
not judged; after it, wires are estimated from placement or global route as the row says. DRC is the
detailed router's own count of markers after its last pass. Rows of the top after ``trial-top-place``
use the lane's views from its global route.

``lane-v2`` and ``top-v2`` are called ``lane-v`` and ``top-v`` in the messages of commits 47da96d to
f8e75a7; the rows ``lane-v`` and ``top-v`` are older runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``trial-lane-place``
     - d024bbd
     - global and detailed placement, setup repair
     - +4.1 ps
     - 0 ps
     - not judged (ideal clocks)
     - not routed
     - not run
     - core 98.28 x 49.14 um, cells 2,543 um2 with SRAMs, 52.7% at floorplan
   * - ``trial-top-place``
     - d024bbd
     - global and detailed placement, setup repair
     - -28.9 ps
     - -107.0 ps
     - not judged (ideal clocks)
     - not routed
     - not run
     - die 217.08 x 198.99 um, 54,044 cells (7,373 um2), band 53.0%
   * - top on a 58 um band
     - 8614e82
     - floorplan (placement stopped at 104.8%)
     - none
     - none
     - none
     - none
     - none
     - die 217.08 x 176.85 um
   * - ``trial-lane-cts-1``
     - scripts before 3ba44f1
     - clock tree, hold repair stopped (RSZ-0060, 2,531 BUFx2)
     - none
     - none
     - -20 ps left
     - not routed
     - not run
     - +7% area from hold buffers; two SRAMs on a gated leaf
   * - ``lane-route-1``
     - scripts between 3ba44f1 and 8ebc73d
     - detailed route, stopped after 7 passes
     - not extracted
     - not extracted
     - not extracted
     - 0 (global)
     - 2,677 and not falling
     - SRAMs 8.64 um apart, strap stacks at the SRAM pins
   * - ``lane-route-2``
     - scripts before 8ebc73d
     - detailed route, DRT-0255 in the first pass
     - none
     - none
     - none
     - 0 (global)
     - stopped
     - SRAM pins 12 nm off the M4 tracks
   * - ``lane-route-3``
     - 8ebc73d
     - detailed route, stopped after 9 passes
     - none
     - none
     - none
     - 0 (global)
     - 650 and not falling
     - 2,406 HB4xp67 hold cells
   * - ``lane-route-4``
     - scripts between 8ebc73d and f5ac3e9
     - detailed route, stopped after 3 passes
     - none
     - none
     - none
     - 0 (global)
     - 1,857 after pass 2
     - 1,616 HB4xp67 hold cells (1,306 on scan links)
   * - ``lane-route-5``
     - f5ac3e9
     - detailed route, ten passes, then a further router pass that had not ended when this table was written
     - +0.2 ps at global route
     - 0 ps at global route
     - +6.0 ps at global route
     - 0 (global)
     - 1,506 after ten passes
     - 149 hold cells; design area 2,675 um2, 55% of the core
   * - ``trial-top-cts-1``
     - scripts between 3ba44f1 and 8ebc73d
     - band tree, H-tree, hold repair; legalization failed (DPL-0036)
     - none
     - none
     - -114 ps before repair
     - not routed
     - not run
     - stand-in lane views without a tree; 5,747 hold buffers
   * - ``top-route-3``
     - f5ac3e9
     - global route, stopped after 50 minutes of overflow removal
     - -31.8 ps placed; -187.5 ps after the tree (``scan_en`` to ``cfg_clk`` flops)
     - -414 ps placed
     - +6.0 ps after repair
     - not finished
     - not run
     - 54,429 cells placed; 1,651 hold buffers; H-tree with three trunk delay buffers
   * - ``trial-lane-sram-row`` (eight floorplans)
     - scripts between 134e5f3 and 359659b
     - global route of each floorplan from the frozen netlist
     - -17.6 to -1.3 ps after the tree
     - -212 to -1 ps after the tree
     - +5.7 to +6.4 ps after the tree
     - 755 to 7,351 (global, 0.4 to 0.5 kept back on M2)
     - not run
     - SRAM row spread, at either end, in pairs; placement density 0.50 to 0.62 (runs: lane routing, where
       the context SRAMs stand)
   * - ``lane-route-6``
     - 0c6af04
     - GDS, views and full sign-off
     - -43.0 ps at sign-off (SS)
     - -1,855 ps at sign-off
     - +0.96 ps at sign-off
     - 0 (global)
     - 0 after eight passes (5,056 after the first)
     - SRAM row at the west end; 30,016 instances with fill; 1,831 um2 of cells; 58 data pins and 48
       clock pins over their slew limits
   * - ``trial-top-route-4``
     - scripts between 134e5f3 and 359659b, lane views of ``lane-route-5``
     - global route on the 80 um band, stopped
     - -195.1 ps after the tree (an SRAM on ``cfg_clk``)
     - none
     - +6.0 ps after the tree
     - 2,954, 1,362, 791, 852 after 5, 10, 15, 20 passes
     - not run
     - band tree's rule taken off 57 nets; no GRT-0273
   * - ``trial-top-route-5``
     - scripts of 359659b, lane views of ``lane-route-5``
     - detailed route, stopped by the kernel's out-of-memory killer at 29 GB while a second top routed
     - -132.8 ps after the tree (``u_lane3/desc_ready`` to ``u_ingress3/ready_q``)
     - -11,496 ps after the tree
     - +4.9 ps after the tree
     - 0 (global) on the 100 um band
     - 24,948 after the first pass, 27 when stopped
     - every SRAM on a ``clk`` leaf; 994 scan inputs over the slew limit after the tree
   * - ``top-route-6``
     - 676e15c
     - GDS and full sign-off
     - -128.9 ps at sign-off (SS), 893 endpoints
     - -16,460 ps at sign-off
     - -5.9 ps at sign-off (FF), 3 endpoints
     - 0 (global)
     - 3 after the last pass (one short at sign-off)
     - die 217.08 x 218.97 um; 1,329 hold buffers at the tree; H-tree with three trunk delay buffers
   * - ``lane-v``
     - frozen RTL (a94016e), flow of 6554f1e with the lane straps at 0.12 um
     - detailed route, then the ECO stage alone (``make lane-eco``)
     - -29.3 ps at global route; -30.1 ps extracted before the ECO, -2.7 ps after two ECO rounds
     - -363.0 ps before the ECO, -7.5 ps after
     - +6.0 ps before the ECO, -37.4 ps after round 1, +7.0 ps after round 2
     - 0 (global)
     - 2 after the flow's route; 2 after the ECO (a new buffer's net at the M4 pins of ``u_ctx_header``)
     - smaller clock clusters; 13 data pins over the slew limit after the ECO
   * - ``top-v``
     - frozen RTL (a94016e), flow of 6554f1e, lane views of ``lane-route-6``
     - detailed route, stopped in its second pass to free the machine
     - -21.0 ps placed; -169.4 ps after the tree and -168.0 ps at global route (``u_ingress0/ready_q``)
     - -2,285 ps at global route
     - +6.0 ps at global route
     - 0 (global)
     - 4,160 after the second pass, when stopped
     - new M8 mesh and H-tree rule; tree: top registers 433 ps, lane registers 441 ps at SS
   * - ``lane-n``
     - 5f845a9 (RTL), flow of 6554f1e with 0.216 um straps
     - detailed route, then the ECO stage, stopped in its first round
     - -45.1 ps at global route; -70.6 ps extracted before the ECO
     - -9,232 ps before the ECO
     - -8.1 ps before the ECO
     - 0 (global)
     - 0 after the flow's route; 32 or more in the ECO's route when stopped
     - ``REC_FIFO_DEPTH`` 7; views at global route for ``top-n``
   * - ``lane-n2``
     - the layout of ``lane-n`` up to its detailed route
     - GDS, views and full sign-off, without the ECO stage
     - -70.6 ps at sign-off (SS), 504 endpoints
     - -9,232 ps at sign-off
     - -22.6 ps at sign-off (FF), 140 endpoints at the descriptor inputs
     - 0 (global)
     - 0; DRC 30 markers of V4.M4.EN.1
     - cell area 1,926 um2; drop 0.31% and 0.28%
   * - ``top-n``
     - 5f845a9 (RTL), flow of 73ad53b, lane views of ``lane-n`` at global route
     - GDS without the ECO stage; sign-off of slack, electrical, clocks, IR, routing and LVS: setup
       -50.0 ps, hold -10.2 ps at SS, drop 1.56% and 1.69%, two shorts
     - -31.6 ps placed; -48.7 ps after the tree; -58.6 ps at global route (``u_framebuf/side_entry``)
     - -426.7 ps at global route
     - +6.1 ps at global route
     - 0 (global)
     - 0 after nine passes (24,084 after the first)
     - tree: top registers 417.8 ps, lane registers 414.9 ps at SS, 241.4 and 275.0 ps at FF
   * - ``lane-s``
     - RTL of 5f845a9, flow of 1ddda2a
     - GDS with the ECO stage, views, full sign-off: setup -44.5 ps at SS on the inputs, hold -28.2 ps at
       FF, 46 data pins over the slew limit at FF, port skew 50.4 ps; clock slew, DRC, LVS and IR pass
     - +0.1 ps placed; -19.3 ps at global route; -48.5 ps routed before the ECO, -103.9 ps after it
       (``scan_en`` paths, flow only)
     - -7,664 ps routed before the ECO
     - -7.0 ps at global route; -32.3 ps after the ECO (flow); -28.2 ps at sign-off
     - 0 (global)
     - 0 after 17 passes (6,311 after the first), ECO route 0 after 17 passes
     - cell area 1,950 um2, 58.6% of the core; drop 0.28%
   * - ``top-s``
     - RTL of 1ddda2a, flow of 1ddda2a; placed and clock tree on the views of ``lane-s`` at global route,
       ECO on its routed views
     - GDS with the ECO stage, full sign-off (see the top's sign-off record), flat timing, clock report
     - -56.6 ps placed (``scan_in`` to lane scan inputs); -11.6 ps at global route (``scan_en`` to a clock
       gate); -46.5 ps routed before the ECO, -6.2 ps after it (flow)
     - -2,151 ps before the ECO, -6.2 ps after it
     - +6.1 ps at global route (518 hold buffers); +8.8 ps after the ECO
     - 0 (global)
     - 0 after 5 passes (25,335 after the first); ECO route 0 after 5 passes (26,739). A first ECO run
       reached -15.0 ps and +9.7 ps and was lost when its script was changed while it ran
     - tree: top registers 418.9 ps, lane registers 418.6 ps at SS, 242.4 and 275.7 ps at FF (estimate)
   * - ``lane-t``
     - RTL of 5f845a9, flow of ff0c698, from the placement of ``lane-s``
     - ECO stage: repair done, its detailed route stopped by hand at 70 markers after nine passes, for lack of
       time; no sign-off
     - -12.4 ps at global route (``lane-s`` -19.3 ps); -136.9 ps routed before the ECO
       (``u_compress/stage5_difference``, not read further); -124.4 ps after the ECO's repair (estimate)
     - -6,211 ps routed before the ECO
     - +2.6 ps at global route with 2 hold buffers (``lane-s`` -7.0 ps with 84); +0.9 ps routed before the
       ECO; -18.7 ps after the ECO's hold pass, which now inserted 125 buffers (``lane-s`` none)
     - 0 (global)
     - 1 after 24 passes (6,151 after the first)
     - not measured
   * - ``lane-u``
     - RTL of 5f845a9, flow of ff66fbf
     - ECO stage: repair done, its detailed route stopped by hand at 86 markers after 16 passes, for lack
       of time; no final database, no sign-off
     - -43.1 ps at global route (``u_compress/stage5_difference``); -132.0 ps routed before the ECO,
       -62.5 ps after the ECO's repair (estimate)
     - -4,495 ps routed before the ECO
     - +6.0 ps at global route with 6 hold buffers; -9.9 ps routed before the ECO and after its hold pass
     - 0 (global); a first attempt stopped on one gcell of overflow after the hold repair (GRT-0232)
     - 44 after 24 passes (6,600 after the first); ECO route 86 after 16 passes when stopped
     - ties split one per load (39 TIELO, 192 TIEHI); one register moved off a branch net
   * - ``top-u``
     - RTL of 1ddda2a, flow of ff66fbf; placed, clock tree, routing, ECO and final report on the views of
       ``lane-u`` at global route, since the routed lane was not ready
     - final database after the ECO stage, no GDS (it merges the lane's, which was not made); sign-off of
       the timing, clock, routing, structure and gate-level groups and of the rest that needs no lane
       GDS, on the views of ``lane-u`` at global route (runs/signoff_top_u.txt)
     - -58.8 ps placed (``u_lane3/scan_in[13]``); -10.2 ps at global route (``scan_en`` to a clock gate,
       flow only); -36.4 ps routed before the ECO, -51.4 ps after it (flow)
     - -3,349 ps before the ECO, -216 ps after it
     - +6.0 ps at global route (126 hold buffers); -2.9 ps before the ECO, +8.3 ps after it
     - 0 (global)
     - 0 after 7 passes (24,349 after the first); ECO route 0 after 7 passes (26,413)
     - tree: top registers 479.0 ps, lanes 466.2 ps at SS, 275.9 and 297.7 ps at FF (extracted, before the
       ECO); 3 delay buffers on the tap and 2 on the trunk from the tree stage, none added by the ECO
   * - ``lane-v2``
     - RTL of 5f845a9, flow of 199f7c8; ECO stage of f8e75a7 without the gate delays
     - ECO stage twice: the first stopped in its route once its setup repair was found to have swapped
       the inputs' hold cells; the second stopped by hand after two route passes to free memory for
       ``top-v2``; no final database
     - -6.5 ps at global route; -43.7 ps routed before the ECO (``u_compress/stage5_difference`` to
       ``u_rec_fifo``); -24.5 ps after the ECO's repair (estimate)
     - -2,555.5 ps routed before the ECO
     - +2.4 ps at global route with 173 hold buffers; +0.4 ps routed before the ECO; +11.1 ps after the
       second ECO's hold repair (estimate)
     - 0 (global)
     - 2 after 24 passes in 32 minutes (5,916 after the first), at one SRAM pin
     - cells below the middle SRAM 14 to 35% dense (``lane-u``: 34 to 59%)
   * - ``lane-w``
     - the routed database of ``lane-v2``, ECO stage of f8e75a7 (gate delays, new nets loaded, hold cells
       held)
     - GDS, views and full sign-off (runs/signoff_lane_w.txt): fails setup and clock slew
     - -21.2 ps after the ECO (flow); -24.5 ps at sign-off (SS), 102 endpoints, on the descriptor inputs
     - -46.1 ps after the ECO (flow); -810 ps at sign-off
     - +3.7 ps after the ECO (flow); hold passes at sign-off at every corner
     - 0 (global)
     - 0 after 11 passes of the ECO route (6,458 after the first); DRC and LVS pass
     - design area 2,764 um2 with the SRAMs, 57%; 9 gate delay buffers, 171 ECO hold buffers
   * - ``lane-x``
     - RTL of 5f845a9, flow of ea26e8f from the placement of ``lane-v2`` (dummy loads move with their
       leaf buffer; constraints read again after the gate delays)
     - GDS and views; partial sign-off (runs/signoff_lane_x.txt): clock slew, hold, data slew and routing
       pass
     - -13.2 ps at global route; -43.1 ps routed before the ECO; -38.2 ps at sign-off (SS), 72
       endpoints, ``stage4_bypass_newest`` to ``stage5_difference``
     - -4,658.7 ps routed before the ECO; -685.6 ps after it (flow); -658 ps at sign-off
     - -3.6 ps at global route (8 hold buffers); +9.2 ps after the ECO (flow); hold passes at sign-off
     - 0 (global)
     - 0 after 8 passes (5,908 after the first); ECO route 0 after 7 passes
     - 195 leaf buffers centred (``lane-v2``: 112); 7 gate delay buffers, 297 ECO hold buffers
   * - ``top-v2``
     - RTL of 1ddda2a, flow of 40f61a7 to routing on the global-route views of ``lane-v2``; ECO stage of
       20d0a0a on the routed views of ``lane-w``
     - GDS with the lanes of ``lane-w``, full sign-off (runs/signoff_top_v2.txt), flat timing and clock
       report with ``lane-w``; a first ECO run was lost (runs/clock_trees.rst)
     - -12.1 ps at global route (``u_ingress1/ready_q``); -38.3 ps routed before the ECO; +7.8 ps after
       it (flow, read with estimated loads on the ECO's new nets); -27.7 ps at sign-off (SS), 4 endpoints
     - -2,380.2 ps before the ECO; -108 ps at sign-off
     - +6.0 ps at global route (115 hold buffers); -1.0 ps before the ECO, +6.8 ps after it (flow);
       hold passes at sign-off
     - 0 (global)
     - 0 after 5 passes (24,739 after the first); ECO route 0 after 6 passes (26,382); DRC, LVS and the
       routing check pass
     - H-tree: 3 tap delay buffers in all, no trunk buffer; 4 gate delay buffers, 517 ECO hold buffers;
       drop on VSS 1.81% against 1.75%
   * - ``top-h``
     - flow of 8e8f8f7 with a tap buffer at each lane (working tree, committed next), from the placement
       of ``top-v2``, lane views of ``lane-w``, 8 threads
     - detailed route, no ECO (runs/clock_trees.rst)
     - -27.2 ps after the tree; -40.1 ps at global route (``u_framebuf`` clock gate enable, 10
       endpoints); -58.8 ps routed and extracted
     - -2,578.8 ps routed and extracted
     - +1.3 ps routed and extracted
     - 0 (global)
     - 0 after the route (65 minutes)
     - tap spread 5.3 ps at SS and 4.6 ps at FF routed (``top-v2``: 25.4 ps), arms on M4; 1 tap delay
       buffer
   * - ``top-i``
     - as ``top-h``, with lane views written with a 150 ps input edge and ``max_transition`` (block
       abstract script of the working tree), from the synthesized netlist of ``top-v2``, 4 threads
     - global route (runs/lane_inputs.rst)
     - -85.6 ps after the tree; -76.1 ps at global route, one endpoint (``u_lane3/scan_in[4]`` from
       ``scan_in[76]``)
     - -76.1 ps at global route
     - +6.1 ps at global route
     - 0 (global)
     - not routed
     - 16 lane input pins over 150 ps at global route, before any repair on routed wires
   * - ``lane-r``
     - 9ae3972, ``make signoff`` from a fresh clone in an emptied build folder (RTL 5f845a9, flow of
       18dfdd0 and earlier)
     - GDS, views, full sign-off (runs/signoff_lane_r.txt): fails port-register skew (52.1 ps) and a
       stale pending row (clock slew now passes); open setup
     - -58.7 ps routed before the ECO; -24.0 ps after it (flow); -24.0 ps at sign-off (SS), 58 endpoints,
       ``stage4_bypass_newest`` to ``stage5_difference``
     - -1,631.5 ps before the ECO; -382 ps at sign-off
     - +9.7 ps after the ECO (flow); hold passes at sign-off
     - 0 (global)
     - 0 after the ECO route; DRC, LVS and the routing check pass
     - cell area 1,981.8 um2; 10 gate delay buffers; drop 0.32% (VDD), 0.28% (VSS); clock slew 35.2 ps
   * - ``top-r``
     - 9ae3972, as ``lane-r``, on the views of ``lane-r`` (RTL 1ddda2a)
     - GDS, full sign-off (runs/signoff_top_r.txt), flat timing and clock report with ``lane-r``: fails
       only on two stale pending rows (clock slew and VSS drop now pass); open setup
     - -31.2 ps at global route; -38.4 ps routed before the ECO; -1.8 ps at sign-off (SS), 2 endpoints,
       ``scan_in[74]`` to ``u_lane3/scan_in[2]``
     - -1,568.1 ps before the ECO; -3.4 ps at sign-off
     - -18.4 ps before the ECO; hold passes at sign-off
     - 0 (global)
     - 0 after the ECO route; DRC, LVS and the routing check pass
     - drop 1.56% (VDD), 1.70% (VSS); clock slew 57.7 ps; port skew 48.0 ps; tap spread 5.3 ps, skew
       117.1 ps at SS and 72.3 ps at FF; flat setup -156.0 ps
   * - ``lane-y``
     - b20a8ff (four copies of each bypass select), trial in a build folder of its own, 8 threads
     - global route (runs/lane_eco.rst)
     - -1.2 ps at global route on a record FIFO clock-gate enable (``lane-r``: -12.3 ps on
       ``stage5_difference``)
     - -1.2 ps at global route
     - +6.0 ps at global route
     - 0 (global)
     - not routed
     - 312 hold buffers at global route (``lane-r``: 155)
   * - ``top-j``
     - e517b16 and 9a460ee (lane scan ports on the side and north edges), from the synthesized netlist
       of ``top-i`` on the views of ``lane-w-views2``, 6 threads
     - placement failed on the north ports' buffers (DPL-0036); with the channel opened, placement
       passed, then stopped (runs/scan_pins.rst)
     - none
     - none
     - none
     - none
     - not routed
     - the builds from e517b16 and 9a460ee in the ``make signoff`` run failed the same way, at placement
       and at global route
   * - ``lane-r2``
     - e517b16, ``make signoff`` from a fresh clone in an emptied build folder; the clone was brought to
       6d0e304 before the top was rebuilt, which changes no input of the lane
     - GDS, views, full sign-off (runs/signoff_lane_r2.txt): fails input setup and hold and two stale
       pending rows (port-register skew and record, which now pass)
     - -24.9 ps routed before the ECO; -7.8 ps after it (flow); -8.7 ps at sign-off (SS), 5 endpoints,
       ``desc_data[107]`` to ``u_lane_in/stage2_data[107]``
     - -529.1 ps before the ECO; -35.8 ps at sign-off
     - -15.8 ps before the ECO; -11.8 ps after it (flow); -11.2 ps at sign-off (FF), 96 endpoints, on
       inputs
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 4 gate delay buffers; port-register skew 21.3 ps, clock slew 47.7 ps, drop 0.32%
   * - ``lane-z``
     - 95b6fd5 (hold budget of 30 ps on the lane inputs), from the floorplan of ``lane-r2``, 8 threads
     - GDS; ``signoff run --only slack,clocks`` (runs/lane_inputs.rst)
     - -38.0 ps routed before the ECO; -15.7 ps after it; -15.3 ps at sign-off (SS), 84 endpoints, on
       inputs
     - -566.7 ps after the ECO (flow); -539 ps at sign-off
     - -2.0 ps before the ECO; +3.5 ps after it and at sign-off
     - 0 (global)
     - not read
     - clock slew 94.6 ps at TT on 9 pins (fails); the budget itself fails sign-off's sdc check
   * - ``top-r2``
     - 6d0e304, as ``lane-r2``, on the views of ``lane-r2``; the top's stages from the floorplan on
     - GDS, full sign-off (runs/signoff_top_r2.txt), flat timing and clock report with ``lane-r2``: fails
       the data slew at nine ``u_lane3`` input pins and a stale record row; open setup
     - +0.1 ps at global route; -40.1 ps routed before the ECO; +0.9 ps after it (flow); -34.1 ps at
       sign-off (SS), 14 endpoints, ``u_framebuf/queue_read[0]`` to the write data of an SRAM
     - -2,898.1 ps before the ECO; -206 ps at sign-off
     - 0.0 ps before the ECO; +9.0 ps after it; +8.7 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - drop 1.70%; clock slew 57.9 ps; port skew 42.4 ps; tap spread 11.4 ps, skew 85.4 ps at SS and
       76.5 ps at FF, insertion 449.1 ps; flat setup -34.1 ps, hold +23.3 ps (SS), +6.9 ps (FF)

   * - ``lane-r3``
     - f22eb4c, ``make signoff`` from a fresh clone in an emptied build folder (the lane's stages ran at
       b8cec68, whose lane inputs are the same), 8 threads
     - GDS, views, full sign-off (runs/signoff_lane_r3.txt): fails the clock slew on one leaf; open
       slack
     - -49.8 ps at global route; -27.3 ps routed before the ECO; -5.7 ps after it (flow) and at sign-off
       (SS), 4 endpoints inside the lane
     - -383.9 ps before the ECO; -11.5 ps at sign-off
     - -16.8 ps before the ECO; -14.8 ps after it (flow); -14.6 ps at sign-off (SS), 1 endpoint,
       ``scan_in[14]``
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 13,099 cells; port-register skew 37.7 ps, clock slew 64.3 ps at TT (fails), drop 0.36%
   * - ``top-r3``
     - f22eb4c, as ``lane-r3``, on the views of ``lane-r3``, 12 threads
     - GDS, full sign-off (runs/signoff_top_r3.txt), flat timing and clock report with ``lane-r3``:
       fails slack, port-register skew, a stale slew row, flat timing and the skew across both levels
     - -59.5 ps at global route; -49.2 ps routed before the ECO; -69.3 ps after it (flow) and at
       sign-off (SS), 25 endpoints, ``ready_q`` and ``u_lane3`` inputs
     - -2,870.6 ps before the ECO; -629 ps at sign-off
     - -1.3 ps before the ECO; -13.6 ps after it and at sign-off (FF), 1 SRAM data input
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 60,071 cells; drop 1.69%; clock slew 51.8 ps; port skew 53.2 ps (fails); tap spread 5.2 ps, skew
       115.1 ps at SS (fails) and 74.2 ps at FF, insertion 487.0 ps; flat setup -69.3 ps, hold -13.6 ps
       (FF)
   * - ``lane-r3b``
     - 96c6a95 (delay cells added before hold misses), the ECO alone on ``lane-r3``'s routed database,
       3 threads
     - ECO and its route; not signed off (runs/lane_inputs_window.rst)
     - -10.9 ps after the ECO (flow)
     - -42.5 ps (flow)
     - -0.1 ps after the ECO (flow)
     - 0 (global)
     - not read
     -
   * - ``lane-r3c``
     - as ``lane-r3b`` with a setup margin of 20 ps (b5f616b), 3 threads
     - ECO and its route; not signed off
     - +2.3 ps after the ECO (flow)
     - 0.0 ps (flow)
     - +0.4 ps after the ECO (flow)
     - 0 (global)
     - not read
     -
   * - ``top-r3d``
     - 2881af3 (nets changed by the ECO modelled like new ones), the ECO alone on ``top-r3``'s routed
       database, 10 threads
     - ECO and its route; not signed off (runs/top_lane_input_slew.rst)
     - -60.4 ps after the ECO (flow), 20 endpoints, ``ready_q`` and ``u_lane3`` inputs
     - -560.3 ps (flow)
     - -0.3 ps after the ECO (flow)
     - 0 (global)
     - 0 after the ECO's route
     -
   * - ``lane-r4``
     - b5f616b with 440d885 (leaf move past clock-inverter dummies), from ``lane-r3``'s placement
     - stopped at global route: GRT-0116 after the repair (runs/lane_clock_leaf.rst)
     -
     -
     -
     - congestion after repair
     -
     - the change was taken back (e1f4ba8)
   * - ``top-cts-base``
     - 7711953, the tree stage alone on ``top-r3``'s placement, 4 threads
     - clock tree, before its repair (runs/top_clock_spread.rst)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - top registers spread 104.8 ps at SS (placement parasitics), latest 58.5 ps after the median
   * - ``top-cts-branch``
     - as ``top-cts-base``, every branch buffer moved to the median of its loads
     - clock tree, before its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - spread 157.1 ps, latest 85.7 ps after the median; dropped
   * - ``top-cts-gb``
     - as ``top-cts-base``, a BUFx4 after each early gate, up to three rounds
     - clock tree, before its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - spread 78.8 ps, latest 54.3 ps after the median
   * - ``top-cts-split``
     - as ``top-cts-gb``, a BUFx12 halfway along branch wires over 45 um
     - clock tree, before its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - spread 92.9 ps, latest 66.2 ps after the median; dropped
   * - ``top-cts-root``
     - as ``top-cts-gb``, after one delay buffer removed from the ungated root (3c0d868)
     - clock tree, before its repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - spread 63.4 ps, latest 36.9 ps after the median
   * - ``top-r3e``
     - 7711953 (no BUFx2 in the ECO's slew repair), the ECO alone on ``top-r3``'s routed database, 6 threads
     - ECO and its route; not signed off (runs/top_eco_estimate.rst)
     - -33.2 ps after the ECO (flow), ``ready_q`` and ``u_lane3`` inputs
     - -300.4 ps (flow)
     - +2.5 ps after the ECO (flow)
     - 0 (global)
     - 0 after the ECO's route
     - legalisation moved cells up to 63.6 um
   * - ``lane-r5``
     - bdc0136, ``make signoff`` from a fresh clone in an emptied build folder, 8 threads; the clone was stopped once and brought to bdc0136 when the top began, and the lane's ECO ran again, as the stamp of its scripts had changed
     - GDS, full sign-off (runs/signoff_lane_r5.txt): OPEN on slack, clock slew and the bench rows
     - -79.3 ps routed before the ECO; -7.3 ps after it (flow); -6.9 ps at sign-off (SS), 5 endpoints inside the lane
     - -20.1 ps (flow); -18.1 ps at sign-off
     - -17.6 ps before the ECO; -0.6 ps after it (flow); -1.4 ps at sign-off (FF), ``scan_in[14]``
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 12,864 cells; port-register skew 37.4 ps, clock slew 68.8 ps at TT (fails), drop 0.36%, hold cells 0.88%, SLVT 21.1%
   * - ``top-r5``
     - bdc0136, as ``lane-r5``, on the views of ``lane-r5``, 12 threads
     - GDS, full sign-off (runs/signoff_top_r5.txt), flat timing and clock report with ``lane-r5``: fails a stale pending row and one lane input slew, open on slack
     - -40.3 ps routed before the ECO; -4.1 ps after it (flow); -7.5 ps at sign-off (SS), 3 endpoints, ``u_lane3`` inputs
     - -2,033.7 ps before the ECO; -4.1 ps after it (flow); -9.1 ps at sign-off
     - -1.0 ps before the ECO; -0.6 ps after it (flow) and at sign-off (FF), 1 endpoint
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 59,014 cells; drop 1.70%; clock slew 48.2 ps; skew 63.1 ps, port skew 34.7 ps; tap spread 7.2 ps, skew over both levels 85.9 ps at SS and 63.4 ps at FF (pass), insertion 456.4 ps; flat setup -7.0 ps, hold -0.6 ps (FF)
   * - ``lane-r5b``
     - 4bbf3b4 (estimate report with data and clock arrivals), the ECO alone on ``lane-r5``'s routed database, 4 threads
     - ECO and its route; not signed off (runs/top_eco_estimate.rst)
     - -7.3 ps after the ECO (flow), the same as ``lane-r5``
     - -20.1 ps (flow)
     - -0.6 ps (flow)
     - 0 (global)
     - 0 after the ECO's route
     - 
   * - ``lane-r5c``
     - as ``lane-r5b``, two ECO rounds
     - stopped in the second round's setup repair: signal 11 in estimateSlewsAfterBufferRemoval
     - -7.3 ps after the first round (flow)
     - -20.1 ps (flow)
     - -0.6 ps (flow)
     - 
     - 
     - 
   * - ``lane-r5d``
     - 650e78b without the skip of buffer removal (a second repair pass on legal positions), one round
     - stopped by hand during its detailed route, to keep memory for the top's route
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``lane-r5e``
     - 650e78b (second repair pass on legal positions, no buffer removal), two ECO rounds
     - first round routed; the second stopped in its slew repair on RSZ-0074 (no tree from the global route for one net)
     - -1.1 ps after the first round (flow)
     - -1.1 ps (flow)
     - -2.4 ps (flow)
     - 0 (global)
     - 
     - second pass: 10 new or resized cells
   * - ``top-r5b``
     - 650e78b, the ECO alone on ``top-r5``'s routed database, 8 threads
     - ECO and its route; not signed off (runs/top_eco_estimate.rst)
     - +5.9 ps after the ECO (flow)
     - 0.0 ps (flow)
     - +0.2 ps after the ECO (flow)
     - 0 (global)
     - 0 after the ECO's route
     - second pass: 24 new or resized cells, largest move 0.5 um; skew over both levels 82.0 ps at SS (flow)
   * - ``lane-r5f``
     - f52d224 (the scripts after the clean-up of gate_balance.tcl and route_eco.tcl), the ECO alone on ``lane-r5``'s routed database, one round, 4 threads
     - ECO and its route; not signed off (runs/top_eco_estimate.rst)
     - -1.1 ps after the ECO (flow), as the first round of ``lane-r5e``
     - -1.1 ps (flow)
     - -2.4 ps (flow)
     - 0 (global)
     - 0 after the ECO's route
     - ``rec_data[188]`` +35.5 ps repaired, -1.1 ps routed
   * - ``lane-cts-r6``
     - 0efe6c9 (buffers with an open output taken as dummy loads), the lane's tree stage and global route on ``lane-r5``'s placement
     - global route, no overflow (runs/lane_clock_leaf.rst)
     - not read
     - not read
     - not read
     - 0
     - not routed
     - worst register clock pin 46.2 ps at global route (88.3 ps in ``lane-r5``)
   * - ``lane-r6``
     - 016ff8a, ``make signoff`` from a fresh clone of be8611e in an emptied build folder, 8 threads; the clone took 016ff8a (the top's flow constraints) during the lane's ECO and only pending rows and records after that, and the lane's scripts are the same at all of these commits
     - GDS, full sign-off (runs/signoff_lane_r6.txt): OPEN on slack and the bench rows
     - -31.9 ps routed before the ECO; -3.9 ps after it (flow); -3.9 ps at sign-off (SS), 1 endpoint, ``stage5_difference[63]``
     - -779.0 ps before the ECO; -3.9 ps after it (flow); -3.9 ps at sign-off
     - -3.6 ps before the ECO; -4.7 ps after it (flow); -3.2 ps at sign-off (FF), 3 endpoints, ``desc_data[0]``
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 13,054 placed cells; port-register skew 40.1 ps, clock slew 33.8 ps at TT (passes), drop 0.37%, hold cells 0.89%, SLVT 20.9%
   * - ``top-r6``
     - 016ff8a, as ``lane-r6``, on the views of ``lane-r6``, 12 threads; sign-off of the top made make start the top again from linking, as 016ff8a had changed the file list of that stage's stamp; the rerun's placement and tree stages printed the same lines as the first run, it was stopped in global route, and ``make signoff`` ran again on the first run's routed top
     - GDS, full sign-off (runs/signoff_top_r6.txt), flat timing and clock report with ``lane-r6``: OPEN on the clock slew of two pins, the lane level and the bench rows
     - -44.2 ps routed before the ECO; +3.6 ps after it (flow); +7.3 ps at sign-off (SS)
     - -1,803.5 ps before the ECO; 0 ps after it (flow) and at sign-off
     - -5.9 ps before the ECO; +1.3 ps after it (flow) and at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 59,824 placed cells; drop 1.69%; clock slew 62.3 ps at TT on 2 pins (fails); skew 64.5 ps, port skew 27.3 ps; tap spread 9.3 ps, skew over both levels 87.7 ps at SS and 61.1 ps at FF (pass), insertion 452.5 ps; flat setup -3.9 ps (the lane's path), hold +1.3 ps (FF); every lane budget holds at both corners
   * - ``lane-r7``
     - 9184b42, ``make signoff`` from a fresh clone in an emptied build folder, 8 threads
     - GDS, full sign-off: OPEN on hold and the bench rows
     - +3.5 ps at sign-off (SS); +5.7 ps after the ECO (flow)
     - 0 ps at sign-off
     - -2.4 ps at sign-off (FF), 9 endpoints, ``desc_data[33]``; -2.5 ps after the ECO (flow)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 12,855 cells; SLVT 22.0%, hold cells 0.89%; the build's logs were on a machine that was replaced, and only these figures were kept
   * - ``top-r7``
     - 9184b42, as ``lane-r7``, on its views, 12 threads
     - GDS, full sign-off, flat timing and clock report with ``lane-r7``: FAIL on a slew of 150.1 ps on ``u_lane3/scan_in[6]`` and setup, which had no pending rows
     - -1.0 ps after the ECO (flow); -6.4 ps at sign-off (SS), 1 endpoint, ``u_merge/rec_ready[0]``
     - not kept
     - +6.5 ps after the ECO (flow) and in flat timing at FF
     - 0 (global)
     - DRC, LVS and the routing check pass
     - clock slew passes; skew across both levels 79.1 ps at SS and 57.6 ps at FF, taps 6.1 and 6.4 ps, insertion 442.9 ps; flat setup -6.4 ps, hold +13.1 ps (SS) and +6.5 ps (FF)
   * - ``lane-r8``
     - 2967f6a to 5_route, then e0ae996 (clock nets kept by trace) for the ECO and the views, whose lane sources are those of c219689; ``make signoff``, 8 threads
     - GDS, full sign-off (runs/signoff_lane_r8.txt): OPEN on the bench rows alone when run with the current rows
     - -30.4 ps routed before the ECO; +7.2 ps after it (flow); +8.3 ps at sign-off (SS)
     - -915.7 ps before the ECO; 0 ps after it (flow) and at sign-off
     - -4.1 ps before the ECO; -0.0 ps after it (flow); +0.4 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 12,866 cells; SLVT 22.1%, hold cells 0.88%; drop passes
   * - ``top-r8``
     - c219689 (admission floor, six-entry word queue), on the views of ``lane-r8``, 12 threads; a first start at 908ddbf (eight-entry word queue) stopped in placement: ``9893 clk flops do not fit 23 chains of 400``
     - GDS, full sign-off (runs/signoff_top_r8.txt), flat timing and clock report with ``lane-r8``: FAIL on IR drop and a stale slew row, OPEN on setup, the lane level and the bench rows
     - -69.7 ps routed before the ECO; -63.4 ps after it (flow); -66.5 ps at sign-off (SS), 4 endpoints, ``desc3_valid`` to ``u_ingress0/ready_q``
     - -2,031.8 ps before the ECO; -251.1 ps after it (flow); -263.4 ps at sign-off
     - -0.8 ps before the ECO; +9.8 ps after it (flow); +7.8 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 60,665 cells; SLVT 19.5%, hold cells 0.67%; drop 1.98% on VSS (fails); the ECO kept the wires of 1,196 clock nets; skew across both levels 78.9 ps at SS and 65.2 ps at FF, taps 7.9 and 6.8 ps, insertion 443.5 ps; flat setup -67.2 ps, hold +14.6 ps (SS) and +7.8 ps (FF); every lane budget holds at both corners
   * - ``top-r9``
     - 0ecf0d9 from synthesis to the tree stage (floor prepared a cycle ahead, SRAM grid halo), then 9103b2f from the tree stage (buffers on the ready flops' clock pins), on the views of ``lane-r8``, 12 threads
     - GDS, full sign-off (runs/signoff_top_r9.txt), flat timing and clock report with ``lane-r8``: FAIL on a stale IR row only, OPEN on setup, the lane level and the bench rows; the clock report fails skew by 1.1 ps
     - -101.9 ps after the tree stage without the buffers, -55.8 ps with them; -38.3 ps after the ECO (flow); -45.5 ps at sign-off (SS), 12 endpoints, ``u_merge/g_input[1].units`` to ``u_steer/floor_kept``, the ready loop at -43.3 ps
     - -405.7 ps at sign-off
     - -3.1 ps after the ECO (flow); +1.7 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 61,501 cells; SLVT 19.1%, hold cells 0.66%; IR drop on VSS passes (1.98% in ``top-r8``); skew across both levels 101.1 ps at SS (fails) and 59.9 ps at FF, taps 7.6 and 6.7 ps, insertion 464.2 ps; flat setup -45.5 ps, hold +16.1 ps (SS) and +1.7 ps (FF); every lane budget holds at both corners
   * - ``lane-r9``
     - 53b1aba from a clean build folder, lane sources those of c219689; 8 threads
     - GDS, full sign-off (runs/signoff_lane_r9.txt): OPEN on the bench rows alone
     - +8.3 ps at sign-off (SS), as ``lane-r8``
     - 0 ps at sign-off
     - +0.4 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 12,866 cells, SLVT 22.1%, hold cells 0.88%, as ``lane-r8``; drop passes
   * - ``top-r10``
     - 53b1aba from synthesis (admission comparison on the open ports, floor from registers) with the tree stage of 7d04835 (one buffer on each ready flop's clock pin), on the views of ``lane-r9``, 12 threads
     - GDS, full sign-off (runs/signoff_top_r10.txt), flat timing and clock report with ``lane-r9``: FAIL on hold at FF (-0.3 ps, one SRAM input), OPEN on setup, the lane level and the bench rows
     - -41.6 ps after the tree stage (flow, ``scan_en`` to a clock gate's test enable, which sign-off does not time); -4.8 ps after global route repair (``u_ingress1/ready_q``); -41.4 ps routed before the ECO; -6.3 ps after it (flow); -16.9 ps at sign-off (SS), 1 endpoint, ``u_lane1/desc_data[113]``
     - -16.9 ps at sign-off
     - +3.6 ps routed before the ECO; -3.3 ps after it (flow); -0.3 ps at sign-off (FF), 1 endpoint, ``u_framebuf/u_slice3/u_macro/wdata_in[44]``
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 60,462 cells; SLVT 18.8%, hold cells 0.67%; skew across both levels 82.7 ps at SS and 62.5 ps at FF, taps 6.6 and 6.6 ps, insertion 446.1 ps; flat setup +5.9 ps, hold +15.2 ps (SS) and -0.3 ps (FF); the lane 1 input budget misses by 3.5 ps
   * - ``top-r11``
     - fc2d7e1 (threshold-swap stage after the route ECO), on ``top-r10``'s route ECO database; the stage and the steps after it only, 12 threads
     - GDS, full sign-off (runs/signoff_top_r11.txt), flat timing and clock report with ``lane-r9``: FAIL on the ``rtl`` check (passes alone, runs/top_vt_eco.rst), OPEN on the lane level and the bench rows
     - -16.9 ps before the stage, +5.9 ps after it (flow); +5.9 ps at sign-off (SS)
     - 0 ps at sign-off
     - -0.3 ps before the stage, +3.0 ps after it (flow); +3.0 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - four cells swapped to another threshold flavour, no wire changed; skew across both levels 82.7 ps at SS and 62.5 ps at FF; flat setup +5.9 ps, hold +15.2 ps (SS) and +3.0 ps (FF); every lane budget holds in all four copies at both corners
   * - ``lane-r10``
     - 43c86e3 from a clean build folder (lane sources those of c219689) to the route ECO, then the threshold-swap stage of f491f2e on its ECO database; 8 threads
     - GDS, full sign-off (runs/signoff_lane_r10.txt): OPEN on the bench rows alone
     - +7.0 ps before and after the swaps (flow); +3.5 ps at sign-off (SS)
     - 0 ps at sign-off
     - -2.4 ps at sign-off before the swaps (FF), 9 endpoints; -0.5 ps before and +3.0 ps after them (flow); +1.1 ps at sign-off (FF)
     - 0 (global)
     - DRC, LVS and the routing check pass
     - 22 swaps on 17 input buffers, SLVT 21.5% (runs/top_vt_eco.rst)
   * - ``top-r12``
     - 66a4b5d from synthesis (flush timer waits for records on their way, open ports counted at the recent largest size), on the views of ``lane-r10`` before its swaps, 12 threads
     - stopped in the repair after global route (runs/ready_loop.rst)
     - -105.4 ps after the tree stage and -116.1 ps in the repair at global route, ready loop (``u_ingress1/ready_q``)
     - not read
     - +2.2 ps after the tree stage
     - not read
     - not routed
     - ready loop mapped as a chain of four OR4 gates
   * - ``top-r13``
     - 32b75ad from synthesis (``lane_open`` kept), the stages up to the tree on the views of ``lane-r10`` before its swaps and global route on those after them, 12 threads
     - stopped in the first pass of its detailed route (23,581 violations after the 0th), which could not finish with the route ECO and sign-off in the session (runs/ready_loop.rst)
     - -46.1 ps after the tree stage (``u_merge/vector_valid`` to a word clock gate); -33.9 ps after the repair at global route (ready loop, 8 endpoints)
     - -179.9 ps after the repair at global route
     - +6.1 ps after the tree stage
     - 0 (global)
     - not finished
     - not read
   * - ``top-p6``
     - 016ff8a (lane clock lead from the view before the tree, path delays to the lane scan input budget), the top from linking to global route on ``top-r5``'s netlist and lane views, 6 threads
     - global route and its repair (runs/top_lane_budget.rst)
     - +0.1 ps after the repair at global route
     - 0 ps
     - +6.1 ps
     - 0
     - not routed
     - placement -62.2 ps with the lanes timed where the tree puts them (``top-r5``: -40.2 ps with the lanes 68 ps late)
   * - ``lane-r6m40``
     - ``ECO_SETUP_MARGIN=40``, the ECO alone on ``lane-r6``'s routed database, 3 threads
     - ECO and its route; not signed off (runs/top_eco_estimate.rst)
     - +8.1 ps after the ECO (flow)
     - 0 ps (flow)
     - -5.9 ps after the ECO (flow)
     - 0 (global)
     - 0 after the ECO's route
     - ``rec_data[188]`` +55.0 ps repaired, +10.1 ps routed
   * - ``top-cts-r7``
     - far registers moved to a nearer leaf of the same gate (clock_leaves.tcl), the top's tree stage and global route on ``top-r6``'s placement, 4 threads
     - global route and its repair (runs/clock_trees.rst)
     - -4.9 ps after the tree stage; +0.1 ps after the repair at global route
     - 0 ps
     - +6.0 ps
     - 0
     - not routed
     - 284 registers moved; worst register clock pin after the tree 40.1 ps on placement parasitics (``top-r6``: 45.4 ps)
   * - ``lane-r6h``
     - 9184b42 (setup margin by path class in the ECO's hold steps, a delay cell before a hold miss kept only where it helps), with ``ECO_SETUP_MARGIN=40``, the ECO alone on ``lane-r6``'s routed database, 6 threads
     - ECO and its route; not signed off (runs/lane_inputs_window.rst)
     - +9.1 ps after the ECO (flow); +9.5 ps with the sign-off constraints on the ECO's extraction (SS)
     - 0 ps (flow)
     - -2.3 ps after the ECO (flow); +0.6 ps with the sign-off constraints on the ECO's extraction (FF)
     - 0 (global)
     - 0 after the ECO's route
     - delay cells before ``stage2_data[0]``, ``[36]`` and ``[39]``
   * - ``lane-r6i``
     - as ``lane-r6h``, and delay cells also before input endpoints with 0 to 12 ps of hold slack (not committed), the ECO alone on ``lane-r6``'s routed database, 6 threads
     - ECO and its route; not signed off (runs/lane_inputs_window.rst)
     - -6.0 ps after the ECO (flow), 5 endpoints, ``stage2_data[113]``
     - -18.8 ps (flow)
     - +6.3 ps after the ECO (flow)
     - 0 (global)
     - not read
     - 120 delay cells added; the input paths lost 16 to 25 ps of setup in the reroute

Records of the runs that decided something:

- First synthesis and FIFO depth (``REC_FIFO_DEPTH`` 6).
- Admission limit and latency in the bench.
- Top band height (58 to 80 um).
- Supply pins of repair buffers.
- Lane routing at the SRAM pins.
- Clock trees and the H-tree.
- Hold repair and the order of the scan chains.
- Lane routing: where the context SRAMs stand.
- Top global route and band.
- Lane ECO with extracted parasitics (attempts at the ECO stage).
- Top grid: M8 straps, drop and DRC.
- Lane boundary and admission timing.
- Top LVS shorts of ``top-n`` (lane abstract blocked over its whole outline).
- Gate-level runs from a random start (the bench's assertion switch).
- Lane inputs behind long top wires (the lane view's input edge), and their hold (``lane-z``).
- Lane scan pins (``scan_pins.rst``).
- Lane input delay cells against both margins (``lane_inputs_window.rst``, ``lane-r3`` to ``lane-r3c``).
- Slew at the north lanes' inputs and the ECO's wire model (``top_lane_input_slew.rst``, ``top-r3``).
- Lane clock leaf across the header SRAM (``lane_clock_leaf.rst``, ``lane-r4``).
- The top ECO's estimate against the routed result (``top_eco_estimate.rst``, ``top-r3d``).
- Spread of the top's clock arrivals (``top_clock_spread.rst``, ``top-cts-*``).
- Lane scan input budget and the lane clock before the tree (``top_lane_budget.rst``, ``top-p6``).
- Far registers on a top clock leaf (``clock_trees.rst``, ``top-cts-r7``) and the lane ECO's setup
  margin against the reroute (``top_eco_estimate.rst``, ``lane-r6m40``).
- The ECO's setup margin on the lane's input paths (``lane_inputs_window.rst``, ``lane-r6h``).
- The admission floor and the word queue's depth (``admission.rst``, ``top-r8``).
- Admission timing at the top (``ready_loop.rst``, ``top-r9``, ``top-r10``).
- Admission on an exact count of the records in flight (``admission.rst``, bench only).
- Threshold swaps after the top's route ECO (``top_vt_eco.rst``, ``top-r11``).
- The most a safe admission rule can carry, by size mix and size delay (``admission.rst``, model only).
- The flush timer under load and the floor's count of open ports (``admission.rst``, bench only).
- Threshold swaps in the lane (``top_vt_eco.rst``, ``lane-r10``).
- The ready loop's mapping at 66a4b5d (``ready_loop.rst``, ``top-r12``, ``top-r13``).

Worst placed paths. In the lane it runs from ``rec_ready`` through the record FIFO's read select
(+4.1 ps, ``trial-lane-place``). In the top it runs from an ingress entry through the arbiter and the
admission sum to the ``ready_q`` flops of the descriptor ports (-28.9 ps in ``trial-top-place``), the
path that the wait charge lengthened.

Pictures: ``lane_placed.png`` and ``top_placed.png`` in this folder, from the two trial runs, and
``lane_routed.png`` from ``lane-r10`` and ``top_routed.png`` from ``top-r11`` (drawn by
``scripts/layout_picture.tcl`` at 0.125 and 0.25 um per pixel).
