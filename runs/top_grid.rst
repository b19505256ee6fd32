=====================================
Top grid: M8 straps, drop and DRC
=====================================

The full sign-off of ``top-route-6`` failed static IR drop (2.21% on VDD, 2.51% on VSS, against the
top's 1.75%) and DRC, with 458 markers of M6.W.2 and 144 of V7.M7.EN.1 among others. Both trace to
the M8 straps of the mesh, which were 2.0 um wide, one strap of each net every 8 um.

Cause
=====

Every stack from an M5 strap up to M8 leaves an M6 pad and an M7 pad as tall as the M8 strap it
meets. The deck allows at most 640 nm of vertical width on M6 (M6.W.2), so each 2.0 um stack broke
the rule, in the band and over the lanes alike, not only near the H-tree trunk as first listed. The
V7.M7.EN.1 markers are the V7 cuts in the end rows of the same M7 pads, which have no enclosure at the
ends of the pad.

The worst drop sat in the lanes (15.4 mV at the centre of ``u_lane3``), while the band stayed under
1.3%. The lane's supply pins are its M5 straps, 0.12 um wide, and they join the top only where an M8
strap of their net crosses them, every 8 um. The current then runs along thin M5 to the nearest stack.
More crossings shorten that path.

Trials
======

A scratch script took the signed-off database, removed its grid, built it again with
``flow/scripts/top_pdn.tcl`` at other strap settings, and solved the drop with sign-off's layer
resistances, instance powers and bump points. The scratch solve of the unchanged grid reads 1.97% and
2.19% where sign-off read 2.21% and 2.51%, so the figures below compare settings and are not sign-off
figures. The divisions are the number of strap steps in half a bump pitch (20 um).

.. list-table::
   :header-rows: 1

   * - M8 width, divisions
     - M9 width, divisions
     - VDD drop
     - VSS drop
     - M8 spacing
   * - 2.0 um, 5 (as routed)
     - 2.0 um, 5
     - 1.97%
     - 2.19%
     - 2.0 um
   * - 0.6 um, 9
     - 2.0 um, 5
     - 1.87%
     -
     - 1.62 um
   * - 0.6 um, 11
     - 2.0 um, 5
     - 1.69%
     - 1.75%
     - 1.22 um
   * - 0.6 um, 13
     - 0.6 um, 13
     - 1.54%
     -
     - 0.94 um
   * - 0.6 um, 17
     - 2.0 um, 5
     - 1.27%
     -
     - 0.58 um
   * - 0.6 um, 17
     - 0.6 um, 17
     - 1.26%
     - 1.19%
     - 0.58 um
   * - 0.6 um, 21
     - 0.6 um, 21
     - 1.09%
     -
     - 0.35 um

The width of M9 hardly matters, so M9 stays at 2.0 um. The deck's checks on a 55 by 35 um window of
the band (x 105 to 160 um, y 60 to 95 um), with the grid alone streamed from the database:

.. list-table::
   :header-rows: 1

   * - M8 width, divisions
     - M6.W.2
     - M8.S.8
     - other classes
   * - 2.0 um, 5
     - 90
     - 0
     - stock classes only
   * - 0.6 um, 21
     - 0
     - 37
     - stock classes, and cut widths at the window's edge
   * - 0.6 um, 11
     - 0
     - 0
     - stock classes only

M8.S.8 asks for 1 um between long M8 wires, which rules out the denser settings. 0.6 um straps at 11
divisions (a strap every 1.82 um, each net every 3.64 um) are the densest legal choice at that width,
and ``flow/top/config.mk`` now sets them.

Lane straps
===========

With the M8 straps at 0.6 um and 11 divisions, the same scratch solve was run with the lanes' M5
supply pins widened in the lane's abstract, centred on the old straps:

.. list-table::
   :header-rows: 1

   * - lane M5 strap width
     - VDD drop
     - VSS drop
   * - 0.12 um (as built)
     - 1.69%
     - 1.75%
   * - 0.216 um
     - 0.83%
     - 1.25%
   * - 0.264 um
     -
     - 1.25%

So the drop that the top measures is mostly along the lanes' own straps. Widths below 0.48 um must be
an odd multiple of the 24 nm minimum (M5.W.3), so the lane was rebuilt with 0.216 um straps (nine times
the minimum; run ``lane-n2``). Its sign-off then failed DRC on a class that stock blocks do not break:

::

   fail rule/V4.M4.EN.1: 30 of 'Min. enclosure of V4 by M4 on at least two opposite sides : 11nm'
        at (55.38, 17.67) in hcp_lane, (55.67, 17.40) in hcp_lane, (55.67, 22.80) in hcp_lane and 27 more

pdngen joins each M4 strap to a crossing M5 strap with one V4 cut as wide as the strap. The M4 straps
east of ``u_ctx_store`` start at the first M5 strap past its halo (x = 55.27 um), so the cut there has
no M4 beyond its west end, and the 24 nm strap gives none above or below it. With 0.12 um straps the
same joints passed.

pdngen trims each strap back to its last via, which is why the M4 straps ended exactly at the edge of
the M5 strap. ``pdngen -skip_trim`` keeps them to the SRAM halo, so every V4 joint has M4 on both sides
along the strap. On the floorplan of run ``lane-s`` a query of the V4 cuts within 11 nm of an M4 strap
end found 0, against 68 cut ends in ``lane-n2``. The lane is built with 0.216 um straps again. At the
first global route of ``lane-s`` the wider straps left four gcells of vertical overflow beside the SRAM
row (capacity 22, demand 23) while M5 was 15% used, so M4 and M5 now keep 0.05 of their tracks in
reserve instead of 0.1.

Result
======

With the M8 mesh alone the scratch solve reads 1.69% and 1.75%, which with the difference seen on the
old grid (0.24 and 0.32 points) puts the top near 1.9% and 2.1% at sign-off, still over its 1.75%. The
wider lane straps would bring it to about 1.1% and 1.6%. These are estimates until a rebuilt top is
signed off.
