Lane scan input budget and the lane clock before the tree
=========================================================

Flat timing of ``top-r5`` and ``lane-r5`` held every lane budget but one:

::

   FAIL budget/u_lane2/inputs_650ps: worst scan_in[7], margin -9.5 ps, 16 ports timed, untimed: scan_en
   u_lane2  input   scan_in[7]             650.0    659.5     -9.5

The lane was built with its scan inputs arriving 650 ps after its mean register arrival, 400 ps of
them outside the block, so the top may spend 250 ps between its scan ports and a lane pin. The lane
cannot take a larger budget: its own timing of ``lane-r5`` meets the scan inputs at 650 ps with
+18.7 ps (``scan_in[3]``), because the hold delay at those inputs is inside the lane.

Cause
-----

The top's part of the path is two BUFx3 that the ECO's slew repair put on the wire from the band to
``u_lane2``, which lies north of ``u_lane0``:

::

   Fanout    Cap   Slew  Delay   Time   Description
        1   18.1   81.6   41.5  987.8 v wire22565/Y (BUFx3_ASAP7_75t_R)
        1    5.0   31.1  105.5 1093.2 v wire22599/Y (BUFx3_ASAP7_75t_R)
                                         u_lane2/scan_in[7]

The top's own timing never saw a miss there. It times the path against the lane view, whose setup at
``scan_in[7]`` is -34.3 ps (fall): the view counts the lane's inner path to the first scan register,
and that leaves about 70 ps more than the budget. Flat timing reads the path itself at +70.7 ps. So
no repair in the top worked on it, and the budget was held only as long as the wires happened to be
short enough (+54.8 ps in ``top-r3``).

A second fault showed while tracing this one. Before the tree, the top's constraints lead the lane
clock pins by 200 ps, as an estimate of the lane's own tree. The lane view's table gives 256.5 to
290.9 ps at the slow corner (268.1 ps at a 40 ps edge, which is what the H-tree's legs give, 29 to
49 ps in ``top-r5``). Lane registers therefore stood about 68 ps after the top's registers until the
tree was built, and placement saw every path into a lane that much easier than the balanced tree
makes it. The top's worst class after routing has been the paths into the lanes (``u_lane3``
descriptor inputs, -7.5 ps in ``top-r5``).

Fix
---

Both changes are in the flow's constraints of the top (016ff8a), which sign-off does not read.

- Before the tree, the lane clock pins lead by the view's mean register arrival at a 40 ps edge.
- Each lane scan input gets a path delay from the scan ports. The path delay replaces the view's
  setup check but keeps its terms (the early clock at the lane pin, the uncertainty and the view's
  setup at the pin), so its value is the lane's late mean register arrival behind the pin, plus the
  pin's spread of late over early clock arrival, the budget, the uncertainty and the view's setup.
  Once the tree is built, the arrival comes from the view's table at the pin's own edge, times the
  late derate. The value is never above the period, so the path delay is never looser than the
  view's check.

Read on the routed ``top-r5`` with these constraints, the path reads -20.5 ps in the flow against
-9.5 ps in flat timing. The flow's figure is about 11 ps tighter, 6 ps of it in the lane's mean
arrival (430.6 ps against 437.0 ps in flat timing), so the repairs err on the safe side.

Trial
-----

``top-p6`` ran the top from linking to global route on ``top-r5``'s netlist and lane views, with the
changed constraints, at 6 threads.

====================================  ============================  ============================
stage                                 ``top-r5`` (bdc0136)          ``top-p6`` (016ff8a)
====================================  ============================  ============================
placement, setup WNS and TNS          -40.2 ps, -9,917.7 ps         -62.2 ps, -63,855.4 ps
clock tree, setup WNS and TNS         -10.0 ps, -37.6 ps            -17.7 ps, -174.5 ps
global route, before repair           -52.2 ps, 1,300 endpoints     -93.9 ps, 1,427 endpoints
global route, after repair            -10.4 ps, 4 endpoints         +0.1 ps, none
global route, hold after repair       +6.0 ps                       +6.1 ps
global route overflow                 0                             0
====================================  ============================  ============================

The placed figures are not comparable: ``top-p6`` is timed with the lane registers where the tree
will put them, and its worst placed paths are the same descriptor inputs that ``top-r5`` placed at
-40.2 ps with the lanes 68 ps late. The clock tree stage's worst paths in ``top-p6`` are a frame
buffer SRAM's write data behind a hold delay cell (-17.7 ps) and ``scan_en`` into clock gate enables,
which the flow times and sign-off does not. Global route ends with no violating endpoint, against
four in ``top-r5``.

``top-p6`` was not routed in detail.

Full build
----------

Both changes went into the ``make signoff`` build of 016ff8a (``top-r6`` with ``lane-r6``). Flat timing
there holds every lane budget at both corners; ``u_lane2``'s scan inputs have +18.7 ps at SS
(``scan_in[8]``), against -9.5 ps in ``top-r5``. Sign-off of the top meets setup with +7.3 ps at SS and
hold with +1.3 ps at FF (``top-r5``: -7.5 ps and -0.6 ps), and the lane input pin that was 0.4 ps over
its slew limit is within it.

::

   PASS budget/u_lane2/inputs_650ps: worst scan_in[8], margin 18.7 ps, 16 ports timed, untimed: scan_en
   PASS  slack        36 of 36 items passed, 463 s
