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

Sign-off run (signoff-1)
------------------------

The post-route repair at commit bc0383a converged in four rounds (35, 1, then 0 antenna nets) and left
setup +0.563 ns (slow), hold +0.017 ns (fast) and +0.076 ns (slow), with 27 slew, capacitance or fanout
faults. `make signoff` then wrote the GDS and the views, and the own scripts passed (four-state on RTL
and netlist, scan shift through all eight chains of the final netlist, three full-size frames).

The sign-off command passed lock, design, size, structure, bench, equiv, crossings, coverage,
placement, antenna, parasitics, grid, corners, constrained, exceptions, clocks, sdc, macros, routing,
gatesim, power, mutants, rtl, ir (0.13% VDD, 0.12% VSS) and lvs. It failed slack (hold -2.6 ps fast,
-9.0 ps typical; setup passes everywhere) and electrical (28 slew, 13 capacitance, 5 fanout misses at
the slow corner, worst A_DIN[20] of banks 4 and 6 at 2.14 ns against 0.595 ns). DRC did not finish
within the session: the main and back-end decks' reports and four of the six extra-rule tiles held no
marker when the session ended, and tiles 0 and 4 were still running after about two hours, so drc has
no verdict and the run has no final verdict.

The project's own scripts on the routed database: insertion 2.473 ns (passes), register skew 0.807 ns
and seven SRAM offsets outside the window (missed), and at 8.333 ns setup WNS +0.216 ns with no
failing endpoint and hold -0.048 ns at the fast corner.
