Detailed routing and post-route repair
======================================

Detailed routing (route-1, route-2)
-----------------------------------

Both detailed routes ended without a router marker. route-1 ran in a clean clone at commit e92cc64 on
the cts-2 tree, route-2 in the working build on the cts-3 tree::

    route: 0 router violations after detailed routing
    route: 44 nets, 60 pins break the antenna rules after detailed routing      (route-1, 1,520 s)
    route: 0 router violations after detailed routing
    route: 33 nets, 46 pins break the antenna rules after detailed routing      (route-2, 1,289 s)

The first attempt at route-1 stopped at once on DRT-0509, because detailed_route no longer takes layer
flags. The stage now sets the routing layers before it.

On parasitics extracted with the kit's rules the routed databases read:

+-----------------------------------+-------------------+-------------------+
| Figure                            | route-1           | route-2           |
+===================================+===================+===================+
| Setup WNS, slow                   | +0.782 ns         | +0.563 ns         |
+-----------------------------------+-------------------+-------------------+
| Hold WNS, fast                    | -0.174 ns         | -0.157 ns         |
+-----------------------------------+-------------------+-------------------+
| Hold WNS, slow                    | -0.288 ns         | -0.148 ns         |
+-----------------------------------+-------------------+-------------------+
| Slew, capacitance, fanout faults  | 24                | 22                |
+-----------------------------------+-------------------+-------------------+

Setup reads better than at global route, as expected, and hold worse. The slew faults are SRAM data
pins on the shared write data bus (up to 0.65 ns against 0.38 ns at global route).

Post-route repair
-----------------

The repair stage reads the routed database with extracted parasitics, repairs slew, setup and hold,
legalizes only the new and resized cells, and routes again the nets whose pins changed or moved. Its
first runs failed on the router's own wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(24.48, 1302.53) end=(27.84, 1316.28), layer Metal2 on net net4540

The router refused 41 to 43 nets, each with a Metal2 path that ends on an SRAM or tie pin with an
extended point beside a perpendicular jog on the same layer, which it reads back as one diagonal
wire. A scan for that pattern found 1,588 such nets on the route-2 database, all 41 refused ones among
them. The stage's own scan then found only 71, because extraction had ordered every wire afresh
before it ran, so the router refused again and the fallback routed the whole design from its guides.
Extraction now runs on the written database in a session of its own.

The diode rounds converged from 37 to 3 to 2 nets, but the loop repaired the last two and left them
unrouted, and the stage failed. Each round now ends in a detailed route (at most five rounds), and what
is left goes to the sign-off's antenna check.
