120 MHz ECO, round 2
====================

Round 2 takes on one path. After round 1 the sign-off command read hold at the fast corner as
+0.046 ns on scan_in[6] to u_engine.write_address_delay[38]_reg/SCD, in both modes, 4 ps under the
0.05 ns margin. Round 1's hold repair left that endpoint because its own timing read it at 0.05 ns.
The flow times with the kit's Liberty (revision 0.1.4) and sign-off times with the flow platform's
copy (revision 0.1.3), and at the fast corner the kit's figures for this path read a few ps better. Round 2
therefore repairs hold with a 0.07 ns margin. Every other setting is as in round 1.

The round read sign-off's parasitics of round1.odb (build/msr_eco120/parasitics_2)::

    eco120_round2: before, on round1.odb, slow setup 0.131 ns ... hold 0.185 ns, typ ... hold 0.101 ns, fast ... hold 0.049 ns, 0 slew and 0 capacitance misses
    eco120_round2: after hold repair, new nets without parasitics, slow setup 0.131 ns ... hold 0.185 ns, typ ... hold 0.132 ns, fast ... hold 0.070 ns, 0 slew and 0 capacitance misses
    eco120_round2: instances against round1.odb: added 66 resized 0 moved 0 removed 0

No slew or capacitance miss and no setup path below the 0.1 ns margin was left, so only hold changed.
The 0.07 ns margin reaches 66 endpoints at the fast corner, each of which got an
sg13g2_dlygate4sd3_1. The round's own timing read 0.049 ns on the endpoint above, so a margin of 0.05 ns
would have repaired only that one. With round 1, 91 of 58,365 instances (0.16%) differ from the base.

The first detailed route after the edits ended with 0 violations and one net over the antenna ratio
(the net on ANTENNA_310/A). A diode round added a diode there and routed again, and that pass also ended
with 0 violations and one net over the ratio::

    eco120_round2: route pass 0, 0 router violations, 1 nets break the antenna rules
    eco120_round2: route pass 1, 0 router violations, 1 nets break the antenna rules

Not yet known
-------------

This record was written while the round was in its third route pass. Each pass routes again the
1,517 nets whose wires the router can't read back, which took about 10 minutes on a loaded machine.
The round gives up after five diode rounds, and a net still over the ratio then remains for
the antenna check. Still to be measured: the round's run time, its database, its sign-off run
(`make eco120-signoff-round2`: equiv, frozen, slack, electrical) and the finish step on it. Until then
round 1 is the last ECO database with sign-off figures (runs/eco120_round1.rst).
