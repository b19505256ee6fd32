========================================
Lane outputs on long top wires (top-r18)
========================================

Flat timing of ``top-r17`` with ``lane-r11`` failed one lane budget at SS::

    FIGURE budget_margin_ps slow u_lane2 outputs_550ps -0.2
    FAIL budget/u_lane2/outputs_550ps: worst scan_out[0], margin -0.2 ps, 16 ports timed

The top net of ``u_lane2/scan_out[0]`` ran 72.1 um from the lane pin to its first top cell, a repair
buffer in the band at (94.9, 95.0) um, so the lane's output cell drove the whole wire. The lane's
outputs are built for the 5 fF load that its constraints give every output, about 25 um of top wire at
the platform's 0.173 fF/um. A count on the routed ``top-r17`` found 491 of the 872 lane output pins
more than 20 um from their first top cell. Every output of ``u_lane2`` and ``u_lane3`` was more than
60 um away, because their pins face the channel between the lane rows, which is blocked for
placement, and the nets cross the southern lanes to reach the band.

Fix
===

``flow/scripts/lane_output_drivers.tcl`` (f2421df) runs in the top's global-route step before the
router. A lane output whose first top cell lies more than 25 um from the pin gets a ``BUFx4`` in the
row nearest the pin, where one lies within 25 um, and only the new buffers are legalised. On the tree
stage's database it added 117 buffers::

    lane_output_drivers: u_lane2/scan_out[0] lane_driver_101, first top cell 72.1 um, now 8.5 um
    lane_output_drivers: 117 buffers added, 346 far pins with no row within reach, 0 far pins on routed nets

They went to ``u_lane0`` (25), ``u_lane1`` (6) and ``u_lane2`` (86, its scan outputs and the eastern
record pins, into the vertical channel's rows). Legalisation moved none by more than 4.0 um. In the
final layout the buffers stand 2.4 to 26.6 um from their pins, so the same step, run again inside the
route ECO on routed nets, counted 358 far pins: the 346 below and 12 record pins of ``u_lane2`` whose
buffer landed just past 25 um. The 346 pins with no row within 25 um are every output of ``u_lane3`` and the
western record pins of ``u_lane2``, and they keep the lane's driver (below).

``top-r18`` ran the top again from global route on the tree stage of ``top-r17``, then sign-off, flat
timing, the clock report and the other scripts of ``make signoff``. The lane was not rebuilt.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - ``top-r17``
     - ``top-r18``
   * - ``u_lane2`` scan output budget (550 ps), worst margin
     - -0.2 ps (``scan_out[0]``)
     - +8.3 ps (``scan_out[6]``); ``scan_out[0]`` +32.1 ps
   * - ``u_lane0``, ``u_lane1``, ``u_lane3`` scan output budgets
     - +63.7, +146.5, +113.4 ps
     - +82.6, +127.2, +121.3 ps
   * - record output budgets (600 ps), lanes 0 to 3
     - +190.7, +315.8, +207.5, +295.0 ps
     - +232.1, +343.2, +249.5, +326.1 ps
   * - ``make flat-timing``
     - FAIL
     - PASS
   * - flat setup, flat hold at SS and FF
     - +5.8, +20.4, +8.4 ps
     - +6.2, +11.8, +3.6 ps
   * - top sign-off setup (SS), hold (FF)
     - +5.8, +8.0 ps
     - +6.2, +3.6 ps
   * - clock-pin slew at TT
     - 43.3 ps
     - 49.4 ps
   * - skew across both levels at SS and FF, insertion
     - 75.0, 62.1, 433.7 ps
     - 83.7, 58.3, 442.8 ps

The budget margins also move with the lane clock arrivals, which the new route changed by up to 5 ps.
``u_lane1``'s worst scan output (``scan_out[0]``), which now drives a buffer 2.5 um away instead of
25.9 um of wire, lost 19 ps; the cause was not traced. The worst scan output of lane 2 keeps 8.3 ps
with 8.5 um of wire to its buffer.

The repair after global route started from -66.6 ps and 1,247 failing endpoints, against -56.0 ps
and 983 in ``top-r17``, and ended at -25.8 ps on two paths from ``scan_en`` to clock-gate test enables,
which sign-off does not time. The worst hold paths at FF in sign-off and flat timing are shift paths
inside the band (``u_framebuf/side_entry[386]`` to ``u_packer/word0_data[247]/SI``), which the
buffers do not touch. The clock slew and skew moved because the band's tree was routed again.

Not mended
==========

The 346 pins with no row within 25 um still drive 63 to 164 um of top wire from the lane's output
cell. Their budgets hold in ``top-r18`` (worst ``u_lane3`` scan output +121.3 ps, worst record
output +249.5 ps in ``u_lane2``), but a buffer there needs rows in the channel between the lane rows,
which the floorplan keeps plain. Top sign-off counts 47,832 cells against 48,000, with the 117 buffers.
