=====================================
Lane ECO with extracted parasitics
=====================================

The first full sign-off of the routed lane (``lane-route-6``, commit 0c6af04) left three misses, all
from wires that the flow had only estimated when it repaired: setup at SS (-43.0 ps, 169 endpoints,
-1.855 ns in all, from ``u_compress`` stage 5 to ``u_rec_fifo``), 58 data pins over the 0.32 ns slew
limit at SS, and 48 clock pins over the 60 ps clock slew limit at TT. Hold passed by 0.96 ps.

``flow/scripts/route_eco.tcl`` reads the filled database, extracts its parasitics with the platform's
rules, and repairs clock nets, slew and capacitance, setup and then hold. Its first form routed only
the nets of added, moved or resized cells on top of the old wires; the detailed router then found
broken nets and crashed in its first pass, twice:

::

   Error: checkConnectivity break, net scan_in[13]
   bash: line 1: 20031 Segmentation fault      /opt/orfs/tools/install/OpenROAD/bin/openroad ...

It now removes every signal wire and routes the lane again (global route with the lane's reserves,
then the detailed router, at most 24 passes). The run on a copy of the ``lane-route-6`` database, by
the flow's own timing before and after:

::

   route_eco: before: worst slack max -43.0 tns max -1631.8 worst slack min -2.5
   route_eco: 12207 wires removed
   route_eco: after: worst slack max -19.2 tns max -124.1 worst slack min -10.6

The router ended its 24 passes with two markers, both between ``net2541`` and the M4 pin field of
``u_ctx_load``. Slew misses remained (worst 403 ps at ``u_compress/_2629_/A2``), on other pins than
before, because the new wires are not the ones the repair saw. The flow's figures before the ECO read
setup as sign-off did (-43.0 ps against -43.04 ps) and hold 3.5 ps worse.

So one round traded the setup misses for hold and slew misses on a new route. The ECO stays out of the
sign-off chain (``make lane-eco`` runs it in ``build/lane-eco``) until a second round of repair on the
new wires, or a route that keeps the untouched wires without breaking nets, has been tried.
