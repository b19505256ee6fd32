Threshold swaps after the top's route ECO
=========================================

``top-r10`` missed setup at SS by 16.9 ps on one lane input and hold at FF by 0.3 ps on one SRAM data
input (runs/signoff_top_r10.txt). The route ECO had read both as smaller or other misses in its own
session after the reroute:

::

   endpoint                          slack    routed
   u_lane1/desc_data[113]             25.6      -6.3
   route_eco: after: worst slack max -6.3 tns max -6.3 worst slack min -3.3

A fresh OpenROAD session on ``6_final.odb``, with the flow's constraints and the ECO's own extraction
read for each corner, gave the sign-off figures exactly: -16.9 ps on ``desc_data[113]`` and -0.3 ps on
``wdata_in[44]``. The same session with sign-off's SPEF read the same two figures. So the gap lies in
the ECO session's state after its reroute, not in the extraction. A likely cause is that the wire models
that the ECO sets on its new nets (``sta::set_pi_model``, ``sta::set_elmore``) stay in force after the
last SPEF is read. This was not checked.

The setup path runs from ``u_ingress0/g_entry[0].data[101]`` through the crossbar select of
``hcp_steer`` and four buffers across the band to the lane pin:

::

     1    0.7545    0.0213    0.0686    0.9836 v u_steer/_07061_/Y (AO222x2_ASAP7_75t_R)
     1    3.4748    0.0347    0.0399    1.0235 v u_steer/_07064_/Y (OR3x1_ASAP7_75t_SL)
     1   11.9476    0.0269    0.0329    1.0564 v place13990/Y (BUFx6f_ASAP7_75t_L)
     1    2.0088    0.0132    0.0454    1.1018 v place13989/Y (BUFx24_ASAP7_75t_L)
     1   13.1322    0.0572    0.0478    1.1496 v wire23586/Y (BUFx3_ASAP7_75t_R)
     1    7.9958    0.0252    0.0421    1.1916 v wire23668/Y (BUFx4f_ASAP7_75t_SL)
                                        -0.0169   slack (VIOLATED)

Two RVT cells stand on it. The hold path ends in a BUFx2 in LVT before the SRAM pin.

Fix
---

A stage after the route ECO (flow/scripts/vt_eco.tcl, ``6_vt``) swaps threshold flavours on the routed
database, in a session of its own with a fresh extraction. For each endpoint under its margin (5 ps
setup at SS, 3 ps hold at FF) it tries each combinational cell of the worst path at the next faster or
slower flavour. It keeps the swap that gains the most, provided that the cell's outputs keep the other
margin, and repeats until the endpoint meets its margin. The R, L and SL masters of a cell differ in
their LEF only by the threshold implant layers of their obstructions, so no wire changes and the
extraction stays valid.

::

   vt_eco: before: worst setup slack -16.9 worst hold slack -0.3 , SLVT 18.6% of cells
   vt_eco: setup u_lane1/desc_data[113] 15.0 ps after 2 swaps: u_steer/_07061_ AO222x2_ASAP7_75t_R>AO222x2_ASAP7_75t_L, wire23586 BUFx3_ASAP7_75t_R>BUFx3_ASAP7_75t_L
   vt_eco: setup u_lane3/desc_data[71] 22.6 ps after 1 swaps: u_steer/_05755_ AO222x2_ASAP7_75t_R>AO222x2_ASAP7_75t_L
   vt_eco: hold u_framebuf/u_slice3/u_macro/wdata_in[44] 3.0 ps after 1 swaps: u_framebuf/place15592 BUFx2_ASAP7_75t_L>BUFx2_ASAP7_75t_R
   vt_eco: after: worst setup slack 5.9 worst hold slack 3.0 , SLVT 18.6% of cells

After the swaps and their reversals, ``report_worst_slack`` in the same session read -1,201.6 ps while
``report_checks`` read +5.9 ps, and a fresh session on the result read +15.0 ps on ``desc_data[113]``
and +3.0 ps of hold. The stage therefore reports its worst slacks from the paths.

``top-r11`` is ``top-r10``'s route ECO database with this stage, and the final report and GDS after
it.

.. list-table::
   :header-rows: 1

   * - check
     - ``top-r10``
     - ``top-r11``
   * - top setup at SS (sign-off)
     - -16.9 ps, 1 endpoint
     - +5.9 ps
   * - top hold at FF (sign-off)
     - -0.3 ps, 1 endpoint
     - +3.0 ps
   * - flat setup at SS
     - +5.9 ps
     - +5.9 ps
   * - flat hold at SS and FF
     - +15.2 ps and -0.3 ps
     - +15.2 ps and +3.0 ps
   * - lane 1 input budget in flat timing (SS)
     - -3.5 ps
     - +19.7 ps
   * - skew across both levels, SS and FF
     - 82.7 and 62.5 ps
     - 82.7 and 62.5 ps

The clock report, scan shift, the final floorplan check, the four-state check on the final netlists
and their negative cases all passed again on ``top-r11`` with ``lane-r9``.

Sign-off of ``top-r11`` (runs/signoff_top_r11.txt) passes slack, DRC, LVS, routing, IR drop and the
clock checks, and ends ``SIGNOFF FAIL`` on its ``rtl`` check alone, besides the open bench rows:

::

   FAIL  rtl          3 of 6 items passed, 2400 s
           fail registers: 2131 of 8973 registers' next states differ from the RTL: taken_valid, u_egress.egr_tkeep[11], ...

The check pairs the RTL's ``taken_valid`` with no register of the final netlist, and the registers and
outputs behind it follow. It failed the same way in two full runs, the first made while ``make views``
and the project's scripts ran beside it, the second alone. ``signoff run --only rtl`` on the same
netlist, in a folder of its own, passed 7 of 7 items in 139 s, and equivalence with the synthesized
netlist passes. The final netlist differs from ``top-r10``'s, whose full run passed ``rtl``, only in the
four masters above. The cause inside the command was not found, and the item stands in signoff/pending
under a row marked as the tool's. The full run was not repeated with that row.

The same stage in the lane
==========================

The lane built again from a clean build folder at 43c86e3, from the sources of ``lane-r9``, missed hold
at FF in sign-off by 2.4 ps on 9 inputs, where ``lane-r9`` read +0.4 ps:

::

   FAIL  slack        34 of 36 items passed, 116 s
           fail hold/func/FF: -0.002381 ns (at least 0), desc_data[33] to u_lane_in/stage2_data[33]$_DFF_P_/D; 9 of 5554 endpoints miss

The route ECO's own estimate had ended at -2.5 ps. The path runs from the pin through a hold buffer
(``HB4xp67``, already R) and an input buffer (``BUFx2``, SL) to the input register. The lane flow now
runs vt_eco.tcl after the route ECO with the top's margins (f491f2e), and on this build's ECO database
it read -0.5 ps of hold before and +3.0 ps after 22 swaps on 17 input buffers (SL to L, or L to R),
with setup at +7.0 ps before and after and the SLVT share at 21.5%. The result is ``lane-r10``:

.. list-table::
   :header-rows: 1

   * - check
     - ``lane-r9``
     - before the swaps
     - ``lane-r10``
   * - setup at SS (sign-off)
     - +8.3 ps
     - +3.5 ps
     - +3.5 ps
   * - hold at FF (sign-off)
     - +0.4 ps
     - -2.4 ps, 9 endpoints
     - +1.1 ps

The two builds of the same sources differ, although both ran at 8 threads; where they part was not
traced.

