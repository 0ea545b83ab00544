120 MHz ECO, round 1
====================

Round 1 starts from a copy of the routed 115.2 MHz database (build/msr/6_final.odb) and times it at
8.333 ns on the parasitics that the sign-off command extracts from it. The base holds 8.333 ns with
room to spare on sign-off's own terms, so the round takes on what the 120 MHz sign-off would fail or
leave thin: the slew and capacitance misses inherited from the base, the one path that the kit's
Liberty reads as failing, and hold under the 0.05 ns margin.

Worst paths of the base at 8.333 ns
-----------------------------------

On sign-off's parasitics (run eco120-base, ``signoff run signoff/msr_eco120.toml --only
slack,electrical -D database=build/msr/6_final``) the functional mode reads setup +0.304 ns at the
slow corner, on the statistics unit's remaining-count adder (u_stats.tiles[4] to
u_stats.remaining_high[20]), followed by the section recursion loops of lane 0, section 1 at +0.43 to
+0.47 ns. The round's own report (build/msr_eco120/reports/round1_before_timing.txt) times the same
database with the kit's Liberty and the flow's constraints::

    BANK READ        g_bank[6] macro to read_data[25]_reg             slack  1.069 ns
    RECURSION LOOP   lane 0 section 1 y[3]_reg to sum_stage[17]_reg   slack  0.156 ns
    WORST clk        u_stats.tiles[4]_reg to remaining_high[20]_reg   slack -0.036 ns

The recursion loops bind as planned, 0.16 ns clear. The bank reads keep 1.07 ns, because the SRAM
clock pins run ahead of the registers. The remaining-count adder is a ripple of 35 small gates behind
a flop with a weak output and a buf_2 that fans out to eight loads.

The kit's Liberty (revision 0.1.4, the flow's) reads these paths about 0.34 ns slower than the copy in
the flow platform (revision 0.1.3), which sign-off reads. The round repairs to the kit's figures, so
the ECO holds under both.

Changes
-------

- Slew and capacitance: every driver of a net that breaks a limit on sign-off's parasitics takes the
  next size of its own function, and the check is read again on the same parasitics. Four sg13g2_buf_4
  drivers of the bank write data and write enable nets became sg13g2_buf_8 (A_DIN[40] of banks 0 and 2
  fell from 0.727 ns to 0.488 ns against 0.595 ns), three sg13g2_inv_1 became sg13g2_inv_2, one
  sg13g2_buf_1 became sg13g2_buf_2, and the section register lane 0 section 1 y[11]_reg became
  sg13g2_sdfrbpq_2. repair_design is not used, since it sizes on estimated wires for the nets it
  changes and left these misses in the base.
- Setup: repair_timing with a 0.1 ns margin, without pin swaps, gate clones or buffer removal. It
  resized fanout19396 (the buf_2 after u_stats.tiles[4]) to sg13g2_buf_8, which took the path from
  -0.036 to +0.125 ns on the kit's Liberty.
- Hold: repair_timing with a 0.05 ns margin at every corner inserted 15 sg13g2_dlygate4sd3_1, all on
  scan and statistics paths that read under 0.05 ns at the fast corner.

Unchanged cells were locked while the changed ones were legalized, 44 nets were routed again, and
detailed routing ended with 0 violations and no antenna violation, so no diode was needed. The clock
tree was left as it is.

Against the base, 25 of 58,365 instances (0.04%, limit 4%) are changed: 15 added, 10 resized, 7 of
them moved by legalization (scripts/check_eco.tcl, which also finds the registers and the clock tree
unchanged). The command's frozen check counts cells_added 15, cells_resized 10, cells_moved 7 and
nets_rerouted 185.

Result
------

Run eco120-r1, ``make eco120-signoff-round1`` (equiv, frozen, slack and electrical on
build/msr_eco120/round1.odb, folder build/signoff/msr_eco120_round1): all four pass, SIGNOFF PARTIAL
as expected for a partial run. Figures at 8.333 ns in the functional mode, both runs on sign-off's
own parasitics and Liberty:

+----------------------------------+------------------------+------------------------+
| Figure                           | base (eco120-base)     | round 1 (eco120-r1)    |
+==================================+========================+========================+
| Setup WNS, slow / typ / fast     | +0.304 / +2.660 /      | +0.466 / +2.660 /      |
|                                  | +3.192 ns              | +3.192 ns              |
+----------------------------------+------------------------+------------------------+
| Setup TNS, every corner          | 0                      | 0                      |
+----------------------------------+------------------------+------------------------+
| Hold WNS, slow / typ / fast      | +0.229 / +0.120 /      | +0.229 / +0.125 /      |
|                                  | +0.046 ns              | +0.046 ns              |
+----------------------------------+------------------------+------------------------+
| Hold TNS, every corner           | 0                      | 0                      |
+----------------------------------+------------------------+------------------------+
| Setup WNS, shift mode, slow      | +1.041 ns              | +1.048 ns              |
+----------------------------------+------------------------+------------------------+
| Slew / capacitance misses (slow) | 7 / 4                  | 0 / 0                  |
+----------------------------------+------------------------+------------------------+
| Equivalence with the synthesized | not run                | passes (6,538          |
| netlist                          |                        | registers, 73 outputs) |
+----------------------------------+------------------------+------------------------+

The round's own lines, on the kit's Liberty and the flow's constraints::

    eco120_round1: before, on round0.odb, slow setup -0.036 ns TNS -0.036 ns hold 0.175 ns ..., fast ... hold 0.027 ns, 7 slew and 5 capacitance misses
    eco120_round1: after hold repair, new nets without parasitics, slow setup 0.125 ns ... hold 0.184 ns, typ ... hold 0.101 ns, fast ... hold 0.051 ns, 0 slew and 0 capacitance misses
    eco120_round1: 0 router violations, 0 nets break the antenna rules after 0 diode rounds

The round took 1,533 s (make eco120-round1, with the sign-off extraction and detailed routing on 4
threads), and its four sign-off checks about 8 minutes on 3 workers.

Still open after round 1
------------------------

Hold at the fast corner stays at +0.046 ns on scan_in[6] to u_engine.write_address_delay[38]_reg/SCD,
4 ps under the 0.05 ns margin. The round's own timing read that endpoint at 0.05 ns, so hold repair
left it, because the kit's Liberty reads fast-corner hold a few ps better than sign-off's copy. Round 2
repairs hold with a 0.07 ns margin to cover that.
