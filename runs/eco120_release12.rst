120 MHz ECO on the release 1.2 base
===================================

Release 1.2 rebuilt the base from the route-eco stage on (commit 5283861), so the ECO ran again on its
routed database, unchanged: ``make eco120`` with eco/round1.tcl and eco/round2.tcl, inside
``make -j 3 signoff`` (run release12-1). Each round times the database before it on the sign-off
command's parasitics. Figures are the rounds' own lines (``build/msr_eco120/reports/round*_figures.txt``),
at 8.333 ns, with the kit's cell Liberty that the flow reads; the last row is the sign-off run.

Paths taken on
--------------

At 8.333 ns the base met setup by +0.064 ns at the slow corner, on the section recursion loop of the
surround engine (``u_engine.g_lane[2].u_lane.g_section[1].u_section.sum_stage[17]_reg/D``), as on the
earlier bases; the bank reads had 0.861 ns and the bank inputs 3.900 ns (``round1_before_timing.txt``).
Round 1 upsized the launching y register of that path (``y[2]_reg``, sg13g2_sdfrbpq_1 to
sg13g2_sdfrbpq_2) and added one hold delay cell (``hold20440``, sg13g2_dlygate4sd3_1) for the hold
that the upsizing took at the fast corner. Round 2 measured +0.080 ns of setup and +0.039 ns of
fast-corner hold, resized one buffer (``fanout20302``, sg13g2_buf_1 to sg13g2_buf_2) and repaired
hold with its 0.07 ns margin: 42 sg13g2_dlygate4sd3_1 cells; legalization moved 38 cells beside them.

Slack before and after, ns (setup WNS, hold WNS; TNS 0.000 at every corner before and after)
-----------------------------------------------------------------------------------------------

+----------------------+----------------+----------------+----------------+
| Database             | Slow           | Typical        | Fast           |
+======================+================+================+================+
| base (round0.odb)    | +0.064, +0.118 | +2.619, +0.084 | +3.131, +0.038 |
+----------------------+----------------+----------------+----------------+
| after round 1, before| +0.136, +0.163 | +2.619, +0.108 | +3.131, +0.052 |
| its reroute          |                |                |                |
+----------------------+----------------+----------------+----------------+
| round1.odb, measured | +0.080, +0.120 | +2.616, +0.085 | +3.129, +0.039 |
+----------------------+----------------+----------------+----------------+
| after round 2, before| +0.159, +0.163 | +2.244, +0.134 | +2.806, +0.070 |
| its reroute          |                |                |                |
+----------------------+----------------+----------------+----------------+
| final, sign-off      | +0.452, +0.182 | +2.677, +0.134 | +3.187, +0.076 |
| (eco120-so-3)        |                |                |                |
+----------------------+----------------+----------------+----------------+

The rounds' rows and the last differ by the cell Liberty (the kit's revision 0.1.4 in the flow, the
platform's 0.1.3 in sign-off) and by the reroute after round 2, which the last row includes. Round 1 ended
with 0 router violations and 0 antenna breaks; round 2 with 0 router violations and 0 antenna breaks
after two diode rounds.

Instances changed or moved
--------------------------

``make eco120-check`` (run eco-check-4, inside release12-1)::

    check_eco: build/msr_eco120/6_final.odb against build/msr/6_final.odb
    PASS  changes        87 of 58533 instances changed or moved (0.15%, at most 4.0%): 47 added, 0 removed, 2 resized, 38 moved
    PASS  registers      6538 registers, 0 added (), 0 removed ()
    PASS  clock_topology 1573 clock nets, 1991 clock cells, 0 differences
    PASS  clock_cells    0 clock cells resized, 0 given another function

The 47 added instances are the 43 delay cells of both rounds and four sg13g2_antennanp diodes of round
2's diode rounds (a comparison of the two databases' instance names, fill cells apart).
``make eco120-check-fault`` on this base fails all four items, as it must (run eco-fault-4: 2,929
instances or 5.00%, one register added, two clock net differences, one clock cell of another
function).

Sign-off
--------

``signoff run signoff/msr_eco120.toml -j 4 --record`` on the final database (run eco120-so-3, in
release12-1): SIGNOFF PASS, 29 checks (the lock check is not applicable in a clone without the
specification's lock folder), frozen 6 of 6 with 0 changes to ports, logic, clock tree, pins, pin order
and outline, setup +0.452 ns (func, slow), hold +0.182, +0.134 and +0.076 ns at the slow, typical and
fast corners, 48.9 mW, static drop 0.13%. The sign-off hold at the fast corner stays above the
specification's 0.05 ns ECO margin. The project's clock report passes every check on this database at
both corners (run own-eco-3).

eco/round2.tcl's comment on its 0.07 ns margin names the endpoint that round 1 left at +0.046 ns on
the release 1.0 base (run eco120-r1); on this base round 1 left +0.039 ns at the fast corner by the
flow's own timing, measured on round1.odb.
