=========================
Top global route and band
=========================

``top-route-3`` (commit f5ac3e9) spent over 50 minutes in the global router's overflow passes and was
stopped. Three causes were found in its log, its congestion reports and its clock tree.

The tree builder's rule on the band's clock nets
=================================================

The log shows the router dropping the tree builder's default rule (double spacing on the root nets)
one net at a time, each followed by a new round of overflow passes:

::

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_framebuf\/g_entry\[2\].entry_clk
   ...
   [INFO GRT-0102] Start extra iteration 1/30

Its congestion reports give such nets hundreds of tracks in one cell (``capacity:16 usage:200`` on
``delaynet_12_clk``). OpenROAD's issue "grt: Global routing very slow" describes the same restarts, one per net, since the
tree builder began to give clock nets this rule by default. ``flow/scripts/top_route_layers.tcl`` now takes the rule off every net but the
H-tree's, which keeps its own double width and spacing; in ``trial-top-route-4`` it took the rule off
57 nets and no ``GRT-0273`` followed.

Two framebuffer SRAMs on the configuration clock
================================================

``trial-top-route-4`` (a scratch run of the next scripts, on the lane's earlier views) showed its worst
path from ``egr_tready`` to ``u_framebuf/u_slice7/u_macro``, captured by ``cfg_clk``. The SRAM clock
script had given each SRAM a buffer above its nearest free-running leaf of any clock, and two SRAMs
stood nearest a ``cfg_clk`` leaf:

::

   sram_clocks: u_framebuf/u_slice6/u_macro on sram_clock_u_framebuf_u_slice6_u_macro, a copy of clkbuf_0_cfg_clk above clkbuf_2_2__f_cfg_clk 17.1 um away

That changes the design's function. ``flow/scripts/sram_clocks.tcl`` now records, for each SRAM clock
pin, the clock port of its net before the tree is built, takes leaves of that clock only, and stops the
flow when an SRAM's two clock pins are on two clocks or on a gated net. In the next run every SRAM
is on a ``clk`` leaf.

Band height
===========

With the rule gone, the 80 um band still did not route globally. The overflow after the 5th, 10th,
15th and 20th extra iterations was 2,954, 1,362, 791 and 852, all of it horizontal, from x = 100 to
160 um over the whole band and up into the channel: the frame-buffer SRAM row (x = 116 to 212 um,
y = 10.8 to 44.4 um) blocks M2 and M4 over 34 um of the band's height, the placer puts most of the
logic west of it, and every net between that logic, the SRAMs, the egress pins and the east lanes
crosses there.

On a 100 um band (``TOP_BAND_HEIGHT``) with a placement density of 0.50, the same netlist routed
globally with no overflow (117 after the 5th iteration, 18 after the 10th, then none). The die grows
by 20 um in height.

::

   M2              672683        304038           45.20%             0 /  0 /  0
   M4              667860        316307           47.36%             0 /  0 /  0
   M6              654830        123903           18.92%             0 /  0 /  0

The taller band costs setup time on the paths from the north lanes into the band: in the scratch run
the worst path after the tree ran from ``u_lane3/desc_ready`` through ``u_steer`` to
``u_ingress3/ready_q`` and missed by 132.8 ps, against 31.8 ps on the 80 um band after placement.

Scan links
==========

The chains are stitched again after the tree (runs/scan_restitch.rst), which can join flops far
apart. In the scratch runs, 742 (80 um band) and 994 (100 um band) scan inputs broke the slew limit
after the tree, up to 721 ps against 320 ps. A ``repair_design`` at the end of the tree stage crashed
the lane's run (signal 11 in ``dbModITerm::getParent``, after the chains had been rewired in the same
session), so it was taken out again; the global-route stage, which reads the database afresh, repairs
these links with global-route parasitics (``repair_design_helper`` of the stock step).
