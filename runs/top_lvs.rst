======================
Top LVS shorts (top-n)
======================

The sign-off of run ``top-n`` found two shorts that the detailed router and the routing check did not
report:

::

   fail shorts: 2 shorts: lane_desc_ready[3] to lane_rec_data[593] to lane_rec_data[595] to
        lane_rec_data[596], net16590 to the inside of u_lane0

Neither lies at ``u_lane3``'s pins. Both are top wires over the 1.08 um margin between a lane's core and
its outline. ``top-n`` was routed on the lane's abstract of the global route, whose M1 to M5 obstruction
is the bounding box of the shapes that existed then (1.08, 0 to 99.36, 50.237 um in the lane). The lane's
detailed router later put M2 to M5 wires in that margin, on the west side (x 0.169 to 1.08 um) and along
the north edge (y 50.237 to 51.293 um), and the merged GDS brings them in under the top's wires:

- ``lane_rec_data[593]``, ``[595]`` and ``[596]`` cross the north margin of ``u_lane1`` on M2 (lane y
  50.29 to 50.92 um) over its wires of ``u_ctx_lookup`` and ``u_compress``, and ``lane_desc_ready[3]``
  meets one of them on M4. The check treats a lane copy's inner metal as one terminal and names the first
  four nets. In all, 26 top nets overlap ``u_lane1``'s wires and 16 more stand closer than the minimum
  spacing.
- ``net16590`` (to ``u_lane2/scan_in[6]``) runs on M5 at die x 2.604 um through the west margin of
  ``u_lane0`` and overlaps a lane M5 wire over 11.7 um.

76 top nets use the margins of ``u_lane0`` and 83 those of ``u_lane1``. The abstract of the routed lane
reaches further (0.169, 0 to 99.36, 51.293 um) but is still a bounding box, so any later change of the
lane's route could bring the fault back. ``flow/scripts/block_abstract.tcl`` now blocks M1 to M5 over the
lane's whole outline before it writes the LEF, so the early and the final abstracts are the same for
routing. The pins, on M5 at the south edge from y = 0, keep their access from below. The top's wires
move from the margins to the band, the channels and M6 and M7.

``top-s`` was routed on the new abstract. Its sign-off LVS on the merged GDS finds no short and no
open (every LVS item passes, and the check asks for the old pending row to be removed), and the
detailed router ended with no marker.
