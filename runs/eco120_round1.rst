120 MHz ECO, round 1
====================

Round 1 of the release starts from the signed-off base database (run signoff-4, copied by
``make eco120`` as build/msr_eco120/round0.odb) and reads the sign-off command's parasitics of it.
Its figures below are the round's own timing with the flow's constraints (the test pins left free)
on those parasitics, at 8.333 ns; sign-off's functional-mode figures follow in round 2's record.

Worst paths at 8.333 ns
-----------------------

The base reads +0.072 ns of setup at the slow corner, on the section recursion loops that the
specification expects to bind, and three endpoints lie under the round's 0.1 ns setup margin
(build/msr_eco120/reports/round1_before.txt)::

    endpoints with setup slack under 0.1 ns (slow): 3
    u_engine.g_lane[0].u_lane.g_section[1].u_section.sum_stage[20]_reg/D   10.30   10.22    0.07 (MET)
    u_engine.g_lane[0].u_lane.g_section[1].u_section.sum_stage[17]_reg/D   10.31   10.22    0.08 (MET)
    u_engine.g_lane[1].u_lane.g_section[1].u_section.sum_stage[23]_reg/D   10.18   10.08    0.10 (MET)

The bank reads are not among them: the worst bank paths at the slow corner are hold paths into the
SRAM inputs, at +0.22 ns or more. No endpoint is under the 0.05 ns hold margin at any corner, and no
slew or capacitance limit is missed.

Changes
-------

The round repaired setup on those paths by sizing and buffering only, then hold with 0.05 ns of margin::

    resized u_engine.g_lane\[1\].u_lane.g_section\[1\].u_section.y\[2\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    added hold20591 sg13g2_dlygate4sd3_1
    resized load_slew20349 sg13g2_buf_1 sg13g2_buf_2

The project's ECO rule check on round1.odb against the base (``make eco120-check``)::

    PASS  changes        4 of 58685 instances changed or moved (0.01%, at most 4.0%): 2 added, 0 removed, 2 resized, 1 moved
    PASS  registers      6538 registers, 0 added (), 0 removed ()
    PASS  clock_topology 1583 clock nets, 2004 clock cells, 0 differences

The second added instance and the moved one are the diode and the cell beside it from the round's
antenna pass. The route ended with 0 router violations and no net over the antenna ratio.

Figures
-------

Before: the round's reading of round0.odb. After: round 2's reading of round1.odb, both on the
sign-off command's parasitics of that database. Slack in ns; TNS was 0 in every cell.

+--------+---------------+---------------+---------------+---------------+
| Corner | Setup before  | Setup after   | Hold before   | Hold after    |
+========+===============+===============+===============+===============+
| slow   | +0.072        | +0.113        | +0.169        | +0.169        |
+--------+---------------+---------------+---------------+---------------+
| typ    | +2.533        | +2.533        | +0.104        | +0.104        |
+--------+---------------+---------------+---------------+---------------+
| fast   | +3.094        | +3.094        | +0.051        | +0.051        |
+--------+---------------+---------------+---------------+---------------+

The round took 865 s at 8 threads. An earlier trial of the same script on the signoff-2 database
(run eco120-r1) changed 25 instances; that database is no longer the base.
