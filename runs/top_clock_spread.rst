Spread of the top's clock arrivals
==================================

The clock report of ``top-r3`` with ``lane-r3`` failed the skew limit at the slow corner:

::

   level     flops      min     mean      max
   top        8780    388.2    433.7    487.0
   u_lane2    2698    371.9    409.5    435.5
   FAIL clock/skew: 115.1 ps over 19572 clk flops of the top and the four lanes (115.1 ps with the SRAM pins), limit 100 ps

and the top's sign-off failed the port register skew on ``u_merge/taken_valid[2]`` (53.2 ps against 50).
The H-tree's tap delay sets the top's mean arrival to the lanes' mean, so what the limit sees is the
top's latest register above its mean plus the lanes' earliest below theirs. The top's registers alone
spread over 99 ps.

Cause
-----

The arrivals of the top's registers on ``top-r3``'s final database, read at SS with the sign-off
parasitics, grouped by the branch that drives them (``clknet_*`` leaf nets and the gated branches):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - arrival (ps)
   * - ``u_merge/g_input[1]`` (gated)
     - 200
     - 415 to 428
   * - ``u_egress`` data (gated)
     - 512
     - about 444
   * - ingress entries (gated)
     - 133 each
     - 445 to 460
   * - every register (median)
     - 8,780
     - 464
   * - ungated registers, latest five leaves
     - 32
     - 499 to 517

The tree builder balances the branches behind the clock gates on the number of levels, not on delay,
so whole gated branches stand 20 to 45 ps early. It also delays the root of the ungated registers'
tree by four BUFx12 (``delaybuf_5_clk`` to ``delaybuf_8_clk``) to match the gates' own delay. That tree
holds the latest registers: its branch buffer ``clkbuf_4_5_0_clk_regs`` stands at (36, 40) um and drives
leaves up to 84 um away along the band's north edge, the steering logic's admission registers and
``u_merge/taken_valid``, where the leaf buffers see a slow edge and take up to 82 ps.

The clock tree stage reproduces this on estimated wires: ``top-r3``'s placement rerun through the
tree stage gives a spread of 104.8 ps against 101.9 ps read on the routed database with the same
method, so the fixes below were judged there.

Attempts at the tree stage
--------------------------

Each trial reran the top's tree stage on ``top-r3``'s placement (trials ``top-cts-*``, flow timing
with placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - spread (ps)
     - latest above median (ps)
   * - ``base``
     - none
     - 104.8
     - 58.5
   * - ``branch``
     - every branch buffer moved to the median of the buffers that it drives
     - 157.1
     - 85.7
   * - ``gb``
     - a BUFx4 after each gate whose registers' mean is more than 12 ps before the median, in up
       to three rounds
     - 78.8
     - 54.3
   * - ``split``
     - as ``gb``, and a BUFx12 halfway along each branch wire over 45 um
     - 92.9
     - 66.2
   * - ``root``
     - as ``gb``, after removing the last delay buffer of the ungated registers' root
     - 63.4
     - 36.9

Moving branch buffers made the nets into them long, and the whole tree 34 ps later. The halfway
repeaters cost as much delay as the wire that they removed on the ungated tree, and on the tree into
the gates they made the frame buffer's branches 55 ps late. Both were dropped.

Fix
---

``gate_balance.tcl`` runs at the top's tree stage after the leaf moves. It first removes the last
delay buffer from the ungated registers' root while that tree holds the latest register and its mean
stays within 20 ps of the median (one buffer of 24.8 ps in trial ``root``), then adds a BUFx4 after
each gate whose registers' mean lies more than 12 ps before the median, measured again after each
round (six buffers in trial ``root``).

The lanes' earliest registers stand 45 ps before their mean, and matching mean arrivals left the top
17.8 ps after the lanes at SS and 9.1 ps before them at FF, so this fix alone would leave the skew across
both levels near 100 ps at SS. The ECO therefore sets the tap delay for the least skew over both
levels at the worse corner (htree_balance.tcl), with the lanes' earliest and latest registers taken
from a latency view that now carries them. On ``top-r3d``'s routed database that estimate read
116.3 ps at SS, against 115.1 ps in the clock report.

Result
------

In the ``make signoff`` build of bdc0136 (``top-r5`` with ``lane-r5``) the tree stage removed one delay
buffer and added four gate buffers (spread 62.4 ps on placed wires), and the ECO removed one tap delay
buffer:

::

   htree: ECO, lanes -32.2 ps after the top's registers at the slow corner, skew over both levels 113.4 ps
   htree: ECO, worst skew 113.4 ps, 76.9 ps without htree_top_delay_1
   htree: after the ECO, extracted, slow corner: top registers 418.4 ps, lane registers 413.0 ps, skew over both levels 82.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-r3``
     - ``top-r5``
   * - skew over both levels, SS (clock report)
     - 115.1 ps (fails)
     - 85.9 ps
   * - skew over both levels, FF
     - 74.2 ps
     - 63.4 ps
   * - insertion, SS
     - 487.0 ps
     - 456.4 ps
   * - top's own skew (sign-off)
     - 98.8 ps
     - 63.1 ps
   * - port-register skew (sign-off)
     - 53.2 ps (fails)
     - 34.7 ps
   * - tap spread, SS
     - 5.2 ps
     - 7.2 ps

The clock report passes at both corners, and the top's port-register skew passes.
