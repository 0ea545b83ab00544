Slew, capacitance and fanout
============================

Run signoff-2 left 7 slew and 4 capacitance misses at the slow corner and 2 and 2 at the typical
one. Most sat on the shared write data of the banks: one buffer in the logic drove the A_DIN pins of
two banks across a channel (A_DIN[40] of banks 0 and 2 reached 0.727 ns against the pins' 0.595 ns).
The others were two high-fanout logic nets (_37698_/Y at 344 fF and lane 0 section 1 y[11]_reg/Q at
342 fF against 300 fF). repair_design had sized all of them on the router's estimate, which reads
below sign-off's extraction (1.12 times the capacitance at the slow corner).

Attempt 1: repair_design on sign-off's parasitics
-------------------------------------------------

The ECO stage of run eco-1 ran repair_design with 10% slew and capacitance margin on sign-off's
parasitics. repair_design estimates the wires of every net that it changes, so its view of those nets
stayed low, and the misses above remained (signoff-2).

Attempt 2: channel buffers and margins before routing
-----------------------------------------------------

The tree stage of cts-5 puts a sg13g2_buf_4 at the centre of the SRAM pins of each of the 292 nets
that two SRAMs share, and repair keeps 20% of slew and capacitance in hand in the tree stage and
after routing::

    cts: 292 nets shared by SRAMs buffered at their channels
    route_repair: routed, setup WNS 0.715 ns TNS 0.000 ns (slow), ..., 8 slew, capacitance or fanout faults
    route_repair: after repair, setup WNS 0.718 ns TNS 0.000 ns (slow), ..., 5 slew, capacitance or fanout faults

On the flow's extraction the routed misses fell from 22 (route-3) to 8 (route-4). On sign-off's
parasitics 8 remained after the ECO and hold rounds (route-hold, first measurement): six SRAM pin
slews of 0.63 to 0.78 ns, one buffer with 10 loads and one output at 320 fF.

Attempt 3: drivers sized on sign-off's parasitics
-------------------------------------------------

Stage route-drv reads the check on sign-off's parasitics, gives each offending driver the next size
of its own function while the wires stay, and hands the farthest loads of an overloaded driver to a
new buffer. It then mends setup by sizing only, because the fanout buffer that route-hold had put on
a section's y register (a sg13g2_buf_1 with 10 loads) took 1.26 ns once routed and left lane 0
section 1 0.669 ns over.

On the route-hold database of run hold-2 (rebuilt in an empty build, commit cccaeba), sign-off's
parasitics at the slow corner gave these misses (build/msr/reports/route_drv_before.txt)::

    g_bank[3].u_bank.u_sram.u_macro/A_WEN        0.60    0.78   -0.19 (VIOLATED)
    g_bank[1].u_bank.u_sram.u_macro/A_ADDR[8]    0.60    0.74   -0.14 (VIOLATED)
    g_bank[4].u_bank.u_sram.u_macro/A_DIN[48]    0.60    0.64   -0.04 (VIOLATED)
    g_bank[6].u_bank.u_sram.u_macro/A_DIN[48]    0.60    0.64   -0.04 (VIOLATED)
    g_bank[2].u_bank.u_sram.u_macro/A_DIN[48]    0.60    0.63   -0.03 (VIOLATED)
    g_bank[0].u_bank.u_sram.u_macro/A_DIN[48]    0.60    0.63   -0.03 (VIOLATED)
    fanout20531/X                                   8     10     -2 (VIOLATED)
    _37374_/Y                                    0.30    0.32   -0.02 (VIOLATED)

The buffer fanout20531 on lane 0 section 1's y[2] register came from route-hold's repair_design
(a fanout repair), not from its setup repair: route-hold's setup repair was made sizing-only in
commit cccaeba, and the measurement on its database stayed the same to the picosecond (-0.669 ns,
TNS -11.934 ns). Stage route-drv of run drv-1 then printed::

    route_drv: pass 1, place19144 sg13g2_buf_4 becomes sg13g2_buf_8 (slew)
    route_drv: pass 1, place19182 sg13g2_buf_4 becomes sg13g2_buf_8 (slew)
    route_drv: pass 1, sram_input_buffer_5119583 sg13g2_buf_4 becomes sg13g2_buf_8 (slew)
    route_drv: pass 1, fanout20531 sg13g2_buf_1 becomes sg13g2_buf_2 (fanout)
    route_drv: fanout20531/X hands 4 loads to sg13g2_buf_4 at (1985.5, 1206.8)
    route_drv: pass 1, _37374_ sg13g2_inv_1 becomes sg13g2_inv_2 (capacitance)
    route_drv: after the driver repair, 0 misses left, setup WNS 0.039 ns ...
    route_drv: after setup sizing, setup WNS 0.419 ns TNS 0.000 ns (slow), ... hold 0.050 ns (fast), 0 slew, capacitance or fanout faults

Result
------

+-------------------------------+----------------------------+----------------------------+
| Figure                        | signoff-2 (before)         | signoff-4 (after)          |
+===============================+============================+============================+
| Slew misses, slow / typical   | 7 / 2                      | 0 / 0                      |
+-------------------------------+----------------------------+----------------------------+
| Capacitance misses, slow /    | 4 / 2                      | 0 / 0                      |
| typical                       |                            |                            |
+-------------------------------+----------------------------+----------------------------+
| Fanout misses                 | 0                          | 0                          |
+-------------------------------+----------------------------+----------------------------+
| Sign-off's electrical check   | fail (open)                | PASS, 19 of 19 items       |
+-------------------------------+----------------------------+----------------------------+

The sign-off command's electrical check passes on the closing database in run signoff-4, in both
modes at every corner.
