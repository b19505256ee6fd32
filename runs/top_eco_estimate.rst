The top's ECO estimate against the routed result
================================================

``top-r3d`` reran the ECO alone on ``top-r3``'s routed database, with the changed-net wire model of
2881af3 (runs/top_lane_input_slew.rst). The flow's own timing of its result, with the ECO's last
extraction, at the slow corner:

::

   route_eco: round1_before: worst slack max -49.2 tns max -2870.6 worst slack min -1.3
       final |       0 |     259 |        0 |      0 |     0 |    +0.0% |  -16.177 |      -57.5 |      -60.5 |      5 | u_packer/u_word1_gate/u_icg/ENA
   route_eco: after: worst slack max -60.4 tns max -560.3 worst slack min -0.3

The setup repair ended at -16.2 ps on a clock gate enable, and the routed result read -60.4 ps on two
other classes of path.

Clear to ingress ready
----------------------

The four ``u_ingressN/ready_q`` registers miss by 59.7 to 60.4 ps, all from ``u_cfg/ctx_clear_all``:

::

     2    2.4   40.7   72.2  555.2 v u_cfg/ctx_clear_all$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1   12.5   20.6   34.5  589.7 v u_cfg/place17048/Y (BUFx12_ASAP7_75t_SL)
     1   21.5   94.1   64.7  654.4 v u_cfg/wire23316/Y (BUFx2_ASAP7_75t_SL)
     1   18.3   61.6   65.5  719.9 v u_cfg/wire23399/Y (BUFx3_ASAP7_75t_SL)
     2    2.6   27.5   35.5  755.4 ^ u_cfg/_425_/Y (INVx5_ASAP7_75t_SL)
     ...  20 cells of the steering logic's admission count ...
                15.6    0.1 1463.3 v u_ingress0/ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)

The clear pulse leaves a register of ``hcp_cfg`` at the band's east edge, crosses the band in three
buffers (200 ps), and then feeds the steering logic's lane count and admission count directly, which
take 640 ps more. The launching register's clock also arrives 66 ps after the capturing one's. No
buffer size makes this fit with margin, so the cause is in the RTL: a signal from the far edge feeds
wide logic in the cycle in which it arrives.

Fix: ``hcp_steer`` registers the clear pulses where they enter (RTL change with this record). The
clear reaches the steer one cycle later and the lanes four cycles after the acknowledge rises, against
the three ``cfg_clk`` cycles (15 ns) before ``cfg_ack`` rises at the port, so the interface's order of
clears and descriptors is unchanged.

Band to the north lanes
-----------------------

``u_lane3``'s descriptor inputs miss by up to 45.2 ps:

::

     1   19.5   25.0   36.3 1021.5 v place13559/Y (BUFx10_ASAP7_75t_SL)
     1    8.9   18.7   77.2 1098.7 v wire21873/Y (BUFx16f_ASAP7_75t_R)
     1    9.7   52.4   49.3 1148.0 v wire23285/Y (BUFx2_ASAP7_75t_L)
     1   15.3   70.9   58.4 1206.4 v wire23390/Y (BUFx2_ASAP7_75t_SL)
                84.6   17.0 1223.4 v u_lane3/desc_data[76] (hcp_lane)

The two BUFx2 are the ECO's slew repair, which starts from the smallest buffer, on the wire that
crosses ``u_lane1`` to ``u_lane3``. The setup repair saw them on the modelled wires and left them at
that size, at 49.3 and 58.4 ps, with 70.9 ps of slew at the lane pin's net.

Fix: the ECO's slew repair uses no BUFx2 (route_eco.tcl). Because the ECO did not record what it saw
for each endpoint, it now writes ``6_eco_estimate.rpt``: the worst 30 endpoints after routing, each
with its slack at the end of the repairs, so the next run shows where the estimate and the routed
result part.

Not run
-------

Both fixes go into the next ``make signoff`` build. Neither was tried alone on ``top-r3d``'s database.
