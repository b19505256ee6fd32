Slew at the north lanes' inputs
===============================

Sign-off of ``top-r2`` failed the electrical check on nine lane input pins, against the 150 ps
``max_transition`` that the lane's views carry (runs/lane_inputs.rst):

::

   Pin                                        Limit        Slew       Slack
   u_lane3/desc_data[110]                  0.150000    0.207494   -0.057494 (VIOLATED)
   u_lane3/desc_data[36]                   0.150000    0.195587   -0.045587 (VIOLATED)
   u_lane1/desc_data[43]                   0.150000    0.173158   -0.023158 (VIOLATED)

The flow's own timing of the final database, with the same SPEF, reads the same nine pins.

Cause
-----

Each of these pins hangs on a net of about 100 um from a band buffer to a lane pin that the
long-wire repair of the ECO made:

::

   Net net22742
    Wire capacitance: 21.6952
   Driver pins
    wire22795/Y output (BUFx2_ASAP7_75t_L) (112, 105)
   Load pins
    u_lane3/desc_data[110] input (hcp_lane) (160, 166)

The routed net has 2.7 kohm and 22.7 fF. The ECO's repair judges its own new nets without any wire,
and the step after it gave each new net only the capacitance of its bounding box. That load alone
gives 142 ps at the pin with a BUFx2, under the repair's 127.5 ps target less its margin, so the
BUFx2 stayed. The wire's resistance is what takes the edge to 207 ps.

Fix
---

Each new net of the ECO now gets a pi model (C/6, 12R/25, 5C/6) and an Elmore delay to each load,
from its bounding box at the platform's signal values, in both corners. The slew repair runs a
second time once those models are in. On ``top-r2``'s final database, ``u_lane3/desc_data[110]``
reads:

.. list-table::
   :header-rows: 1

   * - wire model of net22742
     - slew at the pin (SS)
   * - none
     - 12.9 ps
   * - bounding-box load, 22.7 fF
     - 142.2 ps
   * - pi model and Elmore delay
     - 167.4 ps
   * - extracted (sign-off)
     - 207.5 ps

With the Elmore figure the model still read 40 ps under the extracted one, so the delay to each load
was doubled (resistance up to the load times the whole wire capacitance), which read 202.1 ps on the
same net.

Result
------

In ``top-r3`` (the ``make signoff`` build of f22eb4c) every lane input pin meets its 150 ps, and the
electrical check passes but for the pending row that no longer has a miss under it. Setup got worse:

::

   fail setup/func/SS: -0.069315 ns (at least 0), u_cfg/ctx_clear_all$_SDFF_PN0_/QN to u_ingress2/ready_q$_SDFF_PN0_/D; 25 of 18963 endpoints miss
     1   21.6   94.5   63.8  652.9 v u_cfg/wire23316/Y (BUFx2_ASAP7_75t_SL)
     1   17.8   82.8   75.9  728.8 v u_cfg/wire23399/Y (BUFx2_ASAP7_75t_SL)

The four ``ready_q`` and 21 of ``u_lane3``'s descriptor inputs miss, each behind two BUFx2 in a row
that the ECO's two slew passes put on a long net (the first pass found 82 nets, the second 35 more
once the new nets had models). ``u_cfg`` stands at the band's east edge and the steering logic in its
south-west corner. The setup repair after those passes only resizes, and it ended with these paths
better than its worst endpoint (-16.2 ps); routed, they read -69.3 ps. The nets that the buffers split
keep their names, so the step that models new nets skipped them, and their extracted parasitics no
longer fit them.

.. list-table::
   :header-rows: 1

   * - run
     - lane input slew (SS)
     - setup WNS (SS)
     - ECO repair's own worst
   * - ``top-r2``
     - 207.5 ps, 9 pins over
     - -34.1 ps
     - +0.9 ps after the reroute (flow)
   * - ``top-r3``
     - passes
     - -69.3 ps
     - -16.2 ps repaired, -69.3 ps after the reroute

Nets whose pins the ECO changes now get the same model as new ones (2881af3), so that the setup
repair sees the BUFx2 pairs and can size them. On ``lane-r3``'s database an inserted buffer gave two
modelled nets (the new one and the one it split). The ECO alone was then run again with it on
``top-r3``'s routed database (``top-r3d``, 10 threads). It modelled 174 and 197 nets after the two slew
passes, against 95 and 118, and the second pass found 25 nets over the limit, against 35. Timed in the
flow with the ECO's own extraction:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (SS)
     - setup TNS
     - endpoints
     - hold WNS (FF)
   * - ``top-r3`` (after its ECO)
     - -69.3 ps
     - -629.0 ps
     - 25
     - -13.6 ps
   * - ``top-r3d``
     - -60.4 ps
     - -560.3 ps
     - 20
     - -0.3 ps

The same ``ready_q`` and ``u_lane3`` paths still miss, behind the same kind of buffer pair, so the model
was not the whole cause. The slew repair puts BUFx2 on these nets, which lie on paths near their
limit, and the setup repair after it only resizes and did not grow them. Why it left them is not yet
read, and no change has been made for it.
