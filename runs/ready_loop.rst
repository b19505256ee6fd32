================================
Admission timing at the top, r9
================================

In ``top-r8`` (c219689) the top missed setup by 66.5 ps at SS on the loop from the descriptor pins
through the admission limit of ``hcp_steer`` to the ports' ready flops. A timing session on the routed
database of ``top-r8`` split it by start point:

::

   from u_steer/size_history*   to u_ingress*/ready_q   slack  -22.3 ps
   from u_steer/recent_count*   to u_ingress*/ready_q   slack  +46.9 ps
   from u_steer/virtual_queue*  to u_ingress*/ready_q   slack +104.2 ps
   from desc*_valid, desc*_data to u_ingress*/ready_q   slack  -66.5 ps

So the floor's minimum over the size history and its product with the recent count stood in front of
the ready flops, beside the late acceptances. In 0ecf0d9 the floor is prepared a cycle ahead
(``floor_kept``, ``smallest_size``), with the bench figures unchanged.

The loop from the pins stays long. Its input budget counts from the late arrival at the register
nearest the tree's mean, and the ready flop captures on its own early arrival, so 5% OCV on about
440 ps of tree costs it about 45 ps although the flop stands at the mean. At the tree stage of a
first start of ``top-r9`` at 0ecf0d9 the loop missed by 101.9 ps with the ready flops 0.7 to 4.1 ps
after the mean, and that start was stopped there. 9103b2f
puts two BUFx4 on each ready flop's clock pin in the tree stage, up to the 50 ps that registers on port
paths may stand from the mean. They moved the four flops 48 to 51 ps at SS and 30 ps at FF, and the
loop's miss after the tree stage's repair fell to 55.8 ps:

::

   ready skew: u_ingress0/ready_q$_SDFF_PN0_ 0.7 ps from the mean at SS, 3.9 at FF, 2 buffers
   ready skew: u_ingress0/ready_q$_SDFF_PN0_ now 52.1 ps from the mean at SS, 33.5 at FF
   final |      23 |     834 |      101 |      0 |    74 |    +0.0% |  -55.816 | ... | u_ingress2/ready_q$_SDFF_PN0_/D

A form of the limit that tests each set of acceptances against a prepared condition in one gate,
in place of the thermometer codes, was synthesized (not committed) and timed without wires. It was
slower: the pins reached the ready flop at 984.3 ps against 953.0 ps for 0ecf0d9, because the mapper
rebuilt the sets into chains of AO and OR gates.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - worst path
     - IR drop VSS
   * - ``top-r8``
     - -66.5 ps, 4 endpoints
     - ``desc3_valid`` to ``u_ingress0/ready_q``
     - 1.98%
   * - ``top-r9``
     - -45.5 ps, 12 endpoints
     - ``u_merge/g_input[1].units`` to ``u_steer/floor_kept``; the ready loop -43.3 ps
     - 1.50%

Prepared a cycle ahead, the floor's register now takes the whole of the known sizes' minimum, the
history and the product in one cycle from the merge input register, about 25 gates, and it misses by
45.5 ps. Taking the known sizes from a register of their own, one cycle later, is the next change.

The buffers also made the four ready flops the latest registers of both levels. The clock report reads
101.1 ps of skew at SS against 100 ps (464.2 ps at the ready flops, 363.1 ps at the earliest register
of lane 2; 443.5 ps was the latest in ``top-r8``), and 59.9 ps at FF. One buffer on each ready flop
would stay within the limit and give back about half of the 45 ps. Neither change was built.

Admission timing at the top, r10
================================

Two changes went into ``top-r10``. In 53b1aba the admission comparison counts every port whose ready is
high instead of the descriptors accepted, so its thermometer code comes from the ready flops and the
descriptor pins reach the ready flops only through the lane counts; and the floor is read from
registers as ``known_queue + smallest_size x recent_count - 16 x recent_drains``, which equals the form
prepared a cycle ahead, so ``floor_kept`` is gone. The bench figures at seed 21 and on the burst seeds
equal those of 409902e. In 7d04835 each ready flop gets one clock buffer instead of two:

::

   ready skew: u_ingress0/ready_q$_SDFF_PN0_ 0.4 ps from the mean at SS, 3.6 at FF, 1 buffers
   ready skew: u_ingress0/ready_q$_SDFF_PN0_ now 27.0 ps from the mean at SS, 18.9 at FF
   final |  20 |  330 |  28 |  0 |  15 |  +0.0% |  -4.827 | ... | u_ingress1/ready_q$_SDFF_PN0_/D

The ready loop was the worst path after global route at -4.8 ps and was met after the ECO. The routed top
misses setup at sign-off by 16.9 ps on one endpoint, ``u_lane1/desc_data[113]``: an ingress entry's lane
bit (``data[101]``) drives the crossbar select of all 128 bits, and the path ends at the lane view's
750 ps input budget. Flat timing meets setup on the same layouts (+5.9 ps) and reads that budget at
-3.5 ps. Hold misses at FF by 0.3 ps on one frame-buffer SRAM data input. The ready flops are no longer
the latest registers, and the clock report passes.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at FF
     - skew across both levels at SS
   * - ``top-r9``
     - -45.5 ps, 12 endpoints (``u_steer/floor_kept``; ready loop -43.3 ps)
     - +1.7 ps
     - 101.1 ps
   * - ``top-r10``
     - -16.9 ps, 1 endpoint (``u_lane1/desc_data[113]``)
     - -0.3 ps, 1 endpoint
     - 82.7 ps

The two remaining misses were not repaired: the ECO's one round estimated them at -6.3 and -3.3 ps after
the reroute, and a second round on the routed database was not run.

Ready loop mapping at 66a4b5d
=============================

The top built from synthesis at 66a4b5d (run ``top-r12``) missed setup on the ready loop by 105 ps
after the tree stage and by 116 ps in the repair after global route, which did not move it in over a
thousand passes:

::

   Startpoint: desc3_valid (input port clocked by clk)
   Endpoint: u_ingress1/ready_q$_SDFF_PN0_
     ... u_steer/_11558_/Y (OR4x1) u_steer/_11583_/Y (OR4x1) u_steer/_11637_/Y (OR4x1)
     u_steer/_11649_/Y (OR4x1) ... u_steer/_11715_/Y (AO31x2, admit)
                               -105.4   slack (VIOLATED)

The RTL of 66a4b5d leaves the lane counts unchanged, but ABC had merged the four lanes' open terms and
the AND in front of ``admit`` into one cone and mapped it as a chain of four OR4 gates behind the
descriptor pins. ABC times every path against the whole period, so it does not see that the
descriptor pins arrive 400 ps late. The four ``lane_open`` nets are now kept (32b75ad), so each lane's
term is mapped on its own. The build was stopped, and the synthesized netlists were timed alone with
the slow libraries, no wires and 400 ps of input delay on the descriptor pins:

.. list-table::
   :header-rows: 1

   * - RTL
     - latest arrival at a ready flop
   * - 53b1aba (``top-r10``)
     - 891.6 ps
   * - 66a4b5d (``top-r12``)
     - 936.3 ps
   * - 32b75ad, ``lane_open`` kept (``top-r13``)
     - 876.9 ps

``top-r13`` reached -46.1 ps after its tree stage, from ``u_merge/vector_valid`` to the enable of a
word clock gate in ``hcp_packer``, and -33.9 ps on the ready loop after the repair at global route,
against -4.8 ps in ``top-r10``. It was stopped in its detailed route, which could not finish with the
route ECO, the threshold swaps and sign-off in the session, so the ready loop after them is not known.


Prepared counts and kept terms (f76d564)
========================================

The full build of 121da4e, run from a clean checkout, missed setup at SS on the loop from the
descriptor pins into ``hcp_steer``:

::

   hcp_top:slack:setup/func/SS: -0.042769 ns (at least 0), desc3_valid to u_steer/flight_count[5]$_SDFF_PN0_/D;
   9 of 19173 endpoints miss, by 0.2797 ns in all

``flight_count`` added the four acceptances and took away the known records in one adder behind the
late pins, and ``records_pending`` compared that sum with 0. In f76d564 the count less the known
records comes from registers and the acceptance count selects one of five prepared sums, as for the
virtual queue, and ``recent_count`` takes the same form. Each lane's term is built from its count of
arrivals and its room, with the lane-valid select moved onto the room. The counts, the prepared sums,
the room and ``limit`` are kept as nets, and so is ``port_free`` in ``hcp_ingress``. Yosys's
``equiv_induct`` against the steer of 32b75ad proves every register and output but
``records_pending``, which differs only where the base is 124 or more; two new assertions rule that out
in the bench, whose figures are unchanged.

The synthesized netlists, timed as above:

.. list-table::
   :header-rows: 1

   * - RTL
     - latest arrival at a ready flop
     - latest at ``flight_count`` or ``recent_count``
   * - 32b75ad with the prepared flight sums alone
     - 930.7 ps
     - 878.7 ps
   * - f76d564
     - 820.1 ps
     - under 775.3 ps (not among the eight latest endpoints)

The top builds of f76d564 without and with the far-leaf buffers of 20 um (``top-r14`` and ``top-r15``,
runs/clock_trees.rst) met setup after the repair at global route in the flow's own timing, at +0.2 ps
on the test enable of a clock gate and on ``u_steer/smallest_size[0]``, where ``top-r13`` read
-33.9 ps on the ready loop.
