120 MHz ECO on the release 1.1 base
===================================

Release 1.1 rebuilt the base from the tree stage on (commit bc62035), so the ECO ran again on its
routed database, unchanged: ``make eco120`` with eco/round1.tcl and eco/round2.tcl, inside the clean
run of ``make -j 3 signoff`` (run clean-1). Each round times the database before it on the sign-off
command's parasitics. Figures are the rounds' own lines (``build/msr_eco120/reports/round*_figures.txt``),
at 8.333 ns, with the kit's cell Liberty that the flow reads.

Paths taken on
--------------

At 8.333 ns the base already met setup: +0.056 ns at the slow corner, on the section recursion loops
of the surround engine (``u_engine.g_lane[0].u_lane.g_section[1].u_section.sum_stage[17]_reg/D`` and
the same path in lane 2, 0.06 ns), two endpoints under 0.1 ns. One capacitance miss stood on
``fanout11447/X`` (0.30 pF at its limit). Round 1 resized that buffer and one more
(sg13g2_buf_1 to sg13g2_buf_2), upsized the launching y register of lane 2 section 1
(sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2) and added one hold delay cell. Round 2 found no setup endpoint
under 0.1 ns and one fast-corner hold endpoint under 0.05 ns, and repaired hold with its 0.07 ns
margin: 55 sg13g2_dlygate4sd3_1 cells, most on scan data inputs (SCD) of the histogram bins and the
upsampler.

Slack before and after, ns (setup WNS, hold WNS; TNS 0.000 at every corner before and after)
-----------------------------------------------------------------------------------------------

+----------------------+----------------+----------------+----------------+
| Database             | Slow           | Typical        | Fast           |
+======================+================+================+================+
| base (round0.odb)    | +0.056, +0.163 | +2.568, +0.103 | +3.095, +0.050 |
+----------------------+----------------+----------------+----------------+
| after round 1        | +0.112, +0.163 | +2.568, +0.100 | +3.095, +0.049 |
+----------------------+----------------+----------------+----------------+
| after round 2, before| +0.112, +0.163 | +2.244, +0.126 | +2.806, +0.070 |
| its reroute          |                |                |                |
+----------------------+----------------+----------------+----------------+

Round 1 ended with 0 router violations and 0 antenna breaks; round 2 with 0 router violations and
0 antenna breaks after one diode round.

Instances changed or moved
--------------------------

``make eco120-check`` (run eco-check-3)::

    check_eco: build/msr_eco120/6_final.odb against build/msr/6_final.odb
    PASS  changes        60 of 58591 instances changed or moved (0.10%, at most 4.0%): 57 added, 0 removed, 3 resized, 0 moved
    PASS  registers      6538 registers, 0 added (), 0 removed ()
    PASS  clock_topology 1577 clock nets, 1998 clock cells, 0 differences
    PASS  clock_cells    0 clock cells resized, 0 given another function

Sign-off
--------

``signoff run signoff/msr_eco120.toml -j 5 --record`` on the final database (run eco120-so-2, in
clean-1): SIGNOFF PASS, 29 checks (the lock check is not applicable in a clone without the
specification's lock folder), frozen 6 of 6, setup +0.405 ns (func, slow), hold +0.211, +0.149 and
+0.087 ns at the slow, typical and fast corners, 49.1 mW, static drop 0.13%. The sign-off hold at
the fast corner stays above the specification's 0.05 ns ECO margin.

eco/round2.tcl's comment on its 0.07 ns margin names the endpoint that round 1 left at +0.046 ns on
the release 1.0 base (run eco120-r1); on this base round 1 left +0.049 ns by the flow's own timing.
