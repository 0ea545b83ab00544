120 MHz ECO, round 2
====================

Round 2 starts from round1.odb and reads the sign-off command's parasitics of it. Fast-corner hold
stood at +0.051 ns, 1 ps over the 0.05 ns margin, and the flow's copy of the kit's cell Liberty
(revision 0.1.4) reads a few ps better on such paths than the copy that sign-off times with (revision
0.1.3). The round therefore repairs hold with a 0.07 ns margin; every other setting is round 1's::

    eco120_round2: before, on round1.odb, slow setup 0.113 ns ... fast ... hold 0.051 ns, 0 slew and 0 capacitance misses
    eco120_round2: after hold repair, new nets without parasitics, slow setup 0.222 ns ... typ ... hold 0.147 ns, fast ... hold 0.070 ns, 0 slew and 0 capacitance misses
    eco120_round2: instances against round1.odb: added 39 resized 0 moved 36 removed 0
    eco120_round2: 0 router violations, 0 nets break the antenna rules after 1 diode rounds

The 0.07 ns margin brought 39 sg13g2_dlygate4sd3_1 delay cells (build/msr_eco120/reports/round2_changes.txt),
and legalization moved 36 cells beside them. No setup path was under the 0.1 ns margin and no slew or capacitance limit was
missed, so nothing else changed. Over both rounds (``make eco120-check`` on round2.odb and on the
finished database)::

    PASS  changes        84 of 58685 instances changed or moved (0.14%, at most 4.0%): 46 added, 0 removed, 2 resized, 37 moved
    PASS  registers      6538 registers, 0 added (), 0 removed ()
    PASS  clock_topology 1583 clock nets, 2004 clock cells, 0 differences
    PASS  clock_cells    0 clock cells resized, 0 given another function

Sign-off
--------

The finish step wrote build/msr_eco120/6_final at 8.333 ns, and the whole sign-off run of
signoff/msr_eco120.toml on it (run eco120-so-1) gave SIGNOFF PASS with 30 checks, frozen among
them (ports, logic, clock tree, pins, pin order and outline: 0 changes), and the goal period_ns of
8.333 at most. Its functional-mode slacks, against the base's in signoff-4 at 8.680 ns:

+--------+---------------------+---------------------+---------------------+---------------------+
| Corner | Setup, base at      | Setup, ECO at       | Hold, base          | Hold, ECO           |
|        | 8.680 ns            | 8.333 ns            |                     |                     |
+========+=====================+=====================+=====================+=====================+
| slow   | +0.682              | +0.508              | +0.219              | +0.264              |
+--------+---------------------+---------------------+---------------------+---------------------+
| typ    | +2.899              | +2.551              | +0.138              | +0.176              |
+--------+---------------------+---------------------+---------------------+---------------------+
| fast   | +3.463              | +3.115              | +0.080              | +0.094              |
+--------+---------------------+---------------------+---------------------+---------------------+

TNS is 0 in both modes at every corner. The worst setup path at the slow corner is lane 0 section 1's
recursion loop (y[2]_reg to sum_stage[20]_reg), and the worst hold at the fast corner is lane 2
section 1's y[14]_reg into bank 6's A_DIN[62]. Slew, capacitance and fanout pass (19 of 19), DRC
without the extra rules and LVS pass, IR drop is 0.12% and power 49.2 mW on the workload at 8.333 ns.
