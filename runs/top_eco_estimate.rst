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

ECO-only rerun with the BUFx3 rule
----------------------------------

``top-r3e`` reran the ECO alone on ``top-r3``'s routed database with 7711953 (no BUFx2 in the slew
repair, and the estimate report), on the netlist without the clear register:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (flow)
     - TNS
     - hold (flow)
   * - ``top-r3d``
     - -60.4 ps
     - -560.3 ps
     - -0.3 ps
   * - ``top-r3e``
     - -33.2 ps
     - -300.4 ps
     - +2.5 ps

The ``ready_q`` paths, which the clear register removes, read -33.2 ps. ``u_lane3``'s inputs improved
from -45.2 to -24.5 ps, but its report shows how far the repairs' view still was from the routed one:

::

   endpoint                          repaired     routed
   u_lane3/desc_data[124]                16.8      -24.5
   u_lane3/desc_data[115]                20.1      -16.5
   u_lane3/desc_data[76]                 23.7      -11.0

The extracted wires of these nets are close to the model: the last net to ``desc_data[124]`` has a
box of 79.5 um, and the model's 13.8 fF and 2.57 kohm compare with 17.0 fF and 1.78 kohm extracted.
The difference is in where the buffers stand. The legalisation after the repairs reported

::

   total displacement       1192.8 u
   max displacement           63.6 u

The slew repair puts its buffers on the straight line of a wire, which for the band's wires to the
north lanes lies over ``u_lane1``, and legalisation then moves them to the band or the channel. The
repairs judged the nets at the first positions. In the lane the largest move was 4.6 um.

Fix: the repairs run a second time after legalisation, with the new nets modelled at their legal
positions, and only the cells that the second pass adds or resizes move again (route_eco.tcl). It was
not in the ``make signoff`` build of bdc0136.

The lane's ECO
--------------

In the lane build of bdc0136 (``lane-r5``) the record FIFO's write data went from +35.5 ps repaired to
-7.3 ps routed. The rerun with the extended report (``lane-r5b``, the same result) shows that the data
arrival grew and the clock did not:

::

   endpoint                            slack    routed      data    routed     clock    routed
   u_rec_fifo/rec_data[188]$_DFF_P_/D   35.5      -7.3    1177.8    1213.8     303.0     302.6
   u_lane_in/stage2_data[15]$_DFF_P_/D  12.2       8.9    1207.2    1211.4     308.8     309.7

The path passes a BUFx4f that the ECO's slew repair added (``u_compress/wire3962``) between a BUFx2
at x = 53.7 um and an OR3x1 at x = 6.7 um, and then a chain of four BUFx2 from the placement's
fanout repair. The inputs, whose paths the ECO did not change, lost about 3 ps.

The second repair pass on legal positions does not explain the lane's loss: the lane's legalisation
moved cells by at most 4.6 um, and with the pass (``lane-r5f``, the scripts of f52d224, one round) the
same endpoint still read +35.5 ps repaired and -1.1 ps routed (data 1177.8 ps repaired, 1208.3 ps
routed), while the worst slack went from -7.3 to -1.1 ps and hold from -0.6 to -2.4 ps. Where the
30 ps on this path come from is not found.

In the build of 016ff8a (``lane-r6``) the ECO's estimate report reads the same kind of loss on two
paths, with the clock unchanged:

::

   endpoint                                        slack    routed      data    routed     clock    routed
   u_compress/stage5_difference[63]$_DFF_P_/D       21.5      -3.9    1219.1    1242.3     303.5     301.1
   u_rec_fifo/rec_data[188]$_DFF_P_/D               47.9      11.2    1165.1    1195.0     302.4     302.2

The routed path to ``stage5_difference[63]`` runs through weak cells that drive long nets, so a few
femtofarads more in the reroute cost tens of picoseconds. It starts with a hold delay cell on the
register's output, ahead of the inverter that also feeds the context bypass:

::

   Fanout    Cap   Slew  Delay   Time   Description
        1    7.9  149.5  181.5  560.1 v u_compress/hold3538/Y (HB4xp67_ASAP7_75t_R)
        3    8.5  154.8  117.9  684.0 ^ u_compress/_2927_/Y (INVx1_ASAP7_75t_R)
        2   15.6  247.1  125.0  867.1 ^ u_ctx_lookup/_5864_/Y (AO21x1_ASAP7_75t_R)

The ECO routes every data net again (route_eco.tcl gives the reason), so each net's extracted load
changes, and on these drivers the change is large. The ECO's setup margin in the lane was 20 ps, and
the first path was repaired to +21.5 ps, just over it, before the reroute took 23 ps.

Trial ``lane-r6m40`` ran the lane's ECO alone on ``lane-r6``'s routed database with a setup margin of
40 ps (``ECO_SETUP_MARGIN=40``, 3 threads):

.. list-table::
   :header-rows: 1

   * - flow timing after the ECO
     - ``lane-r6`` (20 ps margin)
     - ``lane-r6m40`` (40 ps margin)
   * - setup WNS at SS
     - -3.9 ps
     - +8.1 ps
   * - setup TNS
     - -3.9 ps
     - 0 ps
   * - hold WNS at FF
     - -4.7 ps
     - -5.9 ps
   * - ``rec_data[188]``, repaired and routed
     - +47.9 ps, +11.2 ps
     - +55.0 ps, +10.1 ps

The wider margin closes the lane's setup in the flow's timing, and hold gets 1.2 ps worse on the
lane's inputs, the class of runs/lane_inputs_window.rst. The record FIFO paths still lose about 40 ps
in the reroute. The margin is not in a full build and was not signed off.
