===================================
Gate-level runs from a random start
===================================

The final top netlist of ``top-s`` failed every gate-level run from one of the four starts that
sign-off uses (random seed 1), at the 1.5 ns edge:

::

   [2000] %Error: hcp_lane_in.sv:141: Assertion failed in hcp_tb.dut.u_u_lane0.u_lane_in: 'assert' failed.

Cause
=====

The lane's own reset register powers up at 0 while the rest of the reset pipeline powers up at 1. The
first edge resets the lane's input stage, clears ``ready_previous`` and arms the assertions' ``checking``
flag, and the next edge takes the lane out of reset while the top's steering logic still holds its
start values. ``desc_valid`` is then 1 from a random ``select`` and ``lane_ready``, and the assertion
fires before any reset has reached the top logic. Values at lane 0 in a rebuilt copy of the simulation
(seed 1, final netlist):

.. list-table::
   :header-rows: 1

   * - edge (ns)
     - ``rst_n``
     - ``core_reset_n``
     - ``lane_reset_n``
     - lane ``reset_n``
     - ``checking``
     - ``desc_valid``
     - ``ready_previous``
   * - 0.5
     - 0
     - 1
     - 1
     - 0
     - 0
     - 1
     - 0
   * - 1.5
     - 0
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0 (fires)
   * - 2.5
     - 0
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
   * - 4.5
     - 0
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1

The synthesized netlist passed from the same seed only because the simulator draws each register's
start value from its name, and the top's registers are named differently there. Over seeds 1 to 30 on
``test=clear``, the final netlist failed from seeds 1, 5, 16, 27 and 30, and the synthesized one from
seeds 7, 8 and 10. With the error limit raised, nothing else failed and each run ended in BENCH PASS, so
the checker fired, not the design. The steering, ingress, packer and frame-buffer assertions have the
same arming and were not seen to fail in 60 runs.

Fix
===

The testbench turns the design's assertions off at time 0 (``$assertoff``) and on at the eighth edge of
the first core reset (``$asserton``), the minimum length of ``rst_n`` in the specification (Resets).
Verilator 5.046 was first checked on a small case to suppress and restore an ``assert property``
inside a submodule with these calls. The RTL's ``checking`` flags stay as they are, since a change to
them renames the synthesized cells and would have meant new layouts.

Runs in a copy of the sign-off's gate-level builds with the new bench, seeds 1 to 30:

.. list-table::
   :header-rows: 1

   * - netlist
     - ``test=clear``
     - ``test=reset_both``
   * - final (``top-s``)
     - 30 of 30 pass
     - 30 of 30 pass
   * - synthesized
     - 30 of 30 pass
     - 30 of 30 pass

Negative case: ``tests/cases/gatesim_late_valid_probe.sv``, bound into the same builds, waits 200
edges after the first reset and raises ``desc_valid`` on lane 0 for one cycle while ``ready_previous``
is 0. On both netlists, for both tests and seeds 1 and 7, the assertion at ``hcp_lane_in.sv`` line 141
fired at the next edge and the run stopped. The RTL bench builds with the change and gives the same
results in its twelve runs as before (eleven pass, ``soak,burst`` fails as listed).

The gate-level runs of the sign-off tool itself have not yet been run with the new bench.
