Runs
====

One row per run that decided something. Setup slack is at the slow corner (1.08 V, 125 C) against
8.680 ns unless a row says otherwise, hold at the fast corner (1.32 V, -40 C). Ideal clocks before the
clock tree. Area is standard-cell area without the 1,250,308 um2 of SRAM.

+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| Run         | Commit  | Stage reached   | WNS, ns | TNS, ns | Hold    | Overflow | DRC  | Area, um2 |
|             |         |                 |         |         | WNS, ns |          |      |           |
+=============+=========+=================+=========+=========+=========+==========+======+===========+
| section     | 757b476 | msr_section     | 2.14    | 0       | not run | -        | -    | 13,785    |
|             |         | placed alone    | (8.333) |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| synth-s3    | 757b476 | synthesis       | -       | -       | -       | -        | -    | 715,063   |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| place-p1    | 757b476 | placement       | -1.024  | -48.316 | -0.205  | not run  | -    | 844,355   |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| synth-s2    | 473f23e | synthesis       | -       | -       | -       | -        | -    | 676,618   |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| place-p2    | 1cf94a6 | placement       | 0.443   | 0       | -0.198  | not run  | -    | 850,640   |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| cts-1       | e4da3d4 | clock tree and  | 0.289   | 0       | 0.065   | not run  | -    | 53.5% of  |
|             |         | repair          |         |         |         |          |      | the core  |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| grt-1       | e4da3d4 | global route,   | -       | -       | -       | 22,749   | -    | -         |
|             |         | stopped         |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| place-p3    | 261fd0c | placement, bank | 0.507   | 0       | -0.218  | 3 (trial | -    | 851,759   |
|             |         | columns at the  |         |         |         | pass)    |      |           |
|             |         | core edges      |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| cts-2       | 261fd0c | clock tree and  | 0.449   | 0       | 0.071   | -        | -    | 935,497   |
|             |         | repair          |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| grt-2       | e92cc64 | global route    | 0.006   | 0       | -0.033  | 0        | -    | -         |
|             |         | and repair,     |         |         |         |          |      |           |
|             |         | on cts-2        |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| route-1     | e92cc64 | detailed route  | 0.782   | 0       | -0.174  | 0        | 0    | -         |
|             |         | on grt-2,       | (extr.) |         | (extr.) |          | (44  |           |
|             |         | clean checkout  |         |         |         |          | ant.)|           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| cts-3       | 3bd12d2 | clock tree with | 0.449   | 0       | 0.061   | -        | -    | 930,941   |
|             |         | balanced gated  |         |         |         |          |      |           |
|             |         | branches        |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| grt-3       | 3bd12d2 | global route    | -0.149  | -       | 0.031   | 0        | -    | -         |
|             |         | and repair, on  |         |         |         |          |      |           |
|             |         | cts-3           |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| route-2     | 3bd12d2 | detailed route  | 0.563   | 0       | -0.157  | 0        | 0    | -         |
|             |         | on grt-3        | (extr.) |         | (extr.) |          | (33  |           |
|             |         |                 |         |         |         |          | ant.)|           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| repair-1    | c0adfed | post-route      | -       | -       | -       | -        | -    | -         |
|             |         | repair, failed: |         |         |         |          |      |           |
|             |         | 2 antenna nets  |         |         |         |          |      |           |
|             |         | left unrouted   |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| cts-4       | bc96921 | clock tree, in  | 0.449   | 0       | 0.061   | -        | -    | 930,941   |
|             |         | a clean clone   |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| grt-4       | bc96921 | global route    | -0.149  | -       | 0.031   | 0        | -    | -         |
|             |         | and repair      |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| route-3     | bc96921 | detailed route  | 0.563   | 0       | -0.157  | 0        | 0    | -         |
|             |         |                 | (extr.) |         | (extr.) |          | (33  |           |
|             |         |                 |         |         |         |          | ant.)|           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| repair-2    | d240143 | post-route      | 0.311   | 0       | 0.013   | -        | 0    | -         |
|             |         | repair (sign-   | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | off parasitics) |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| eco-1       | 8dc3c04 | ECO: clock trim | 0.651   | 0       | 0.046   | -        | 0    | 936,613   |
|             |         | round, then     | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | hold and slew   |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| cts-5       | 5f8d943 | tree with gate  | 0.447   | 0       | 0.058   | -        | -    | 935,614   |
|             |         | buffers, scaled |         |         |         |          |      |           |
|             |         | estimate, SRAM  |         |         |         |          |      |           |
|             |         | input buffers   |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| grt-5       | 5f8d943 | global route    | 0.006   | 0       | 0.031   | 0        | -    | 938,355   |
|             |         | and repair      |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| route-4     | 5f8d943 | detailed route  | 0.715   | 0       | -0.146  | 0        | 0    | -         |
|             |         |                 | (extr.) |         | (extr.) |          | (26  |           |
|             |         |                 |         |         |         |          | ant.)|           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| repair-3    | 5f8d943 | post-route      | 0.444   | 0       | -0.044  | -        | 0    | 941,267   |
|             |         | repair          | (s.o.)  |         | (s.o.)  |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| eco-2       | 02245ac | ECO: one trim   | -0.166  | -0.883  | 0.051   | -        | 0    | 941,385   |
|             |         | round, then     | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | hold and slew   |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| eco120-base | b7fd9ae | routed base     | 0.304   | 0       | 0.046   | -        | -    | 936,613   |
|             |         | timed at 8.333  | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | ns, no change   |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| eco120-r1   | b7fd9ae | 120 MHz ECO     | 0.466   | 0       | 0.046   | -        | 0    | -         |
|             |         | round 1, at     | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | 8.333 ns        |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| rebuild-1   | 51623d2 | synthesis to    | -0.299  | -2.876  | 0.022   | 0        | 0    | 941,385   |
|             |         | route-eco in an | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | empty build at  |         |         |         |          |      |           |
|             |         | 8 threads;      |         |         |         |          |      |           |
|             |         | every stage     |         |         |         |          |      |           |
|             |         | repeats cts-5,  |         |         |         |          |      |           |
|             |         | grt-5, route-4, |         |         |         |          |      |           |
|             |         | repair-3 and    |         |         |         |          |      |           |
|             |         | eco-2 figure    |         |         |         |          |      |           |
|             |         | for figure;     |         |         |         |          |      |           |
|             |         | measured by     |         |         |         |          |      |           |
|             |         | trim-2          |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| trim-2      | cccaeba | route-trim on   | -0.299  | -2.879  | -0.041  | -        | 0    | -         |
|             |         | rebuild-1: the  | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | changes and     |         |         |         |          |      |           |
|             |         | clock figures   |         |         |         |          |      |           |
|             |         | of trim-1;      |         |         |         |          |      |           |
|             |         | measured by     |         |         |         |          |      |           |
|             |         | hold-2          |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| hold-2      | cccaeba | route-hold; its | -0.669  | -11.934 | 0.050   | -        | 0    | 942,447   |
|             |         | repair_design   | (s.o.)  |         | (s.o.)  |          |      |           |
|             |         | put a buf_1     |         |         |         |          |      |           |
|             |         | (fanout20531)   |         |         |         |          |      |           |
|             |         | on a section's  |         |         |         |          |      |           |
|             |         | y register;     |         |         |         |          |      |           |
|             |         | measured by     |         |         |         |          |      |           |
|             |         | drv-1           |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+
| drv-1       | cccaeba | route-drv and   | -       | -       | -       | -        | 0    | 942,506   |
|             |         | finish: 5       |         |         |         |          |      |           |
|             |         | drivers         |         |         |         |          |      |           |
|             |         | upsized, 1      |         |         |         |          |      |           |
|             |         | split, setup by |         |         |         |          |      |           |
|             |         | sizing; flow's  |         |         |         |          |      |           |
|             |         | own extraction  |         |         |         |          |      |           |
|             |         | 0.717 / 0.012;  |         |         |         |          |      |           |
|             |         | sign-off        |         |         |         |          |      |           |
|             |         | figures in      |         |         |         |          |      |           |
|             |         | signoff-4       |         |         |         |          |      |           |
+-------------+---------+-----------------+---------+---------+---------+----------+------+-----------+

Whole sign-off runs:

+-------------+---------+------------------------------------------------------------------------+
| Run         | Commit  | Result                                                                 |
+=============+=========+========================================================================+
| signoff-1   | bc0383a | working build; hold -2.6 ps fast and -9.0 ps typical, 46 electrical    |
|             |         | misses, skew 0.807 ns; DRC without a verdict after two hours           |
+-------------+---------+------------------------------------------------------------------------+
| signoff-2   | 24ab231 | clean clone through ECO and `make signoff`: FAIL on the stale slack    |
|             |         | row and the missing record row; every other check passes but           |
|             |         | electrical (7 slew, 4 capacitance, listed); DRC 0 markers, LVS         |
|             |         | passes, 47.4 mW, IR 0.13%; skew 0.585 ns, band -0.209 to +0.376 ns     |
+-------------+---------+------------------------------------------------------------------------+
| signoff-3   | e6b078b | the same database with the slack row removed, run with --record:       |
|             |         | SIGNOFF OPEN, 27 checks pass, electrical open; lock N/A in the clone   |
|             |         | (it passed in the working tree); runs/signoff.csv is this run's output |
+-------------+---------+------------------------------------------------------------------------+
| signoff-4   | 9bfde36 | the rebuilt closing database (drv-1), run with --record from the       |
|             |         | working tree of 9bfde36: SIGNOFF PASS, 29 checks pass (frozen,         |
|             |         | rebuilt, levels, faults and record not applicable); setup +0.682 ns    |
|             |         | (func, slow), hold +0.080 ns (fast), electrical 19 of 19, DRC 0        |
|             |         | markers without the extra rules, LVS passes, IR 0.12%, 47.3 mW; about  |
|             |         | 16 minutes at -j 7                                                     |
+-------------+---------+------------------------------------------------------------------------+
| eco120-so-1 | fee723f | signoff/msr_eco120.toml on the 120 MHz database of rounds 1 and 2 (-D  |
|             |         | base=build/msr/6_final.odb, --record): SIGNOFF PASS, 30 checks pass,   |
|             |         | frozen keeps 0 changes, goal period_ns 8.333; setup +0.508 ns (func,   |
|             |         | slow), hold +0.094 ns (fast), electrical 19 of 19, DRC 0 markers       |
|             |         | without the extra rules, LVS passes, IR 0.12%, 49.2 mW                 |
+-------------+---------+------------------------------------------------------------------------+
| release-1   | 7ea37ab | signoff run signoff/msr.toml --release on the signoff-4 database:      |
|             |         | SIGNOFF PASS, 30 checks pass (record: 17 of 17 figures within 2% of    |
|             |         | runs/signoff.csv), the kit's extra DRC rules left out as the release   |
|             |         | bars do above 10,000 cells                                             |
+-------------+---------+------------------------------------------------------------------------+
| release-2   | 7ea37ab | signoff run signoff/msr_eco120.toml --release on the 120 MHz database: |
|             |         | SIGNOFF PASS, 31 checks pass (record 17 of 17, frozen, goals 3 of 3)   |
+-------------+---------+------------------------------------------------------------------------+

Hand-off views, on the signoff-2 database:

+-------------+---------+------------------------------------------------------------------------+
| Run         | Commit  | Result                                                                 |
+=============+=========+========================================================================+
| views-0     | 5edc89b | the views of signoff-2 (nominal RC, kit cell library) against flat     |
|             | (check) | timing: FAIL at every corner, worst +235.5 ps (fast input setup)       |
+-------------+---------+------------------------------------------------------------------------+
| views-1     | a35b516 | make handoff and make check-views: PASS at every corner within 20 ps,  |
|             |         | worst +20.0 ps (slow input hold); view sessions repeat signoff-2's     |
|             |         | slacks                                                                 |
+-------------+---------+------------------------------------------------------------------------+
| views-fault | 5edc89b | the slow view compared at the fast corner: FAIL, +3.82 ns input setup, |
|             |         | +1.75 ns output late                                                   |
+-------------+---------+------------------------------------------------------------------------+
| views-edge  | before  | a copy of the check at the slow corner with an ideal edge on the       |
|             | 5edc89b | inputs on both sides: input differences 0.0 ps                         |
+-------------+---------+------------------------------------------------------------------------+
| views-copy  | 5edc89b | the same targets on a copy of the database under build/msr_copy        |
|             |         | (VIEW_DB, VIEW_OUT): PASS, views identical to views-1                  |
+-------------+---------+------------------------------------------------------------------------+
| views-2     | 9bfde36 | make check-views on the signoff-4 database: PASS at every corner       |
|             |         | within 20 ps, worst +19.9 ps (slow input hold); view sessions repeat   |
|             |         | signoff-4's slacks                                                     |
+-------------+---------+------------------------------------------------------------------------+
| views-3     | 7ea37ab | make eco120-views on the 120 MHz database: PASS at every corner within |
|             |         | 20 ps, worst -19.7 ps (slow input setup) and +19.9 ps (slow input      |
|             |         | hold); view sessions repeat eco120-so-1's slacks                       |
+-------------+---------+------------------------------------------------------------------------+

Checks of the sign-off command on the sources:

+-------------+---------+------------------------------------------------------------------------+
| Run         | Commit  | Result                                                                 |
+=============+=========+========================================================================+
| bench-s2    | 473f23e | lock, design and bench pass; 12 runs in 26 s; pixels_per_clock = 1     |
+-------------+---------+------------------------------------------------------------------------+
| covmut-2    | d119a8d | coverage passes; mutants fail at 25 of 30 (a histogram bin above the   |
|             |         | scenes' percentiles)                                                   |
+-------------+---------+------------------------------------------------------------------------+
| mut-3       | 473f23e | mutants pass with the spread scene (26 or more of 30, and of control   |
|             |         | 20), five survivors listed in the verification notes                   |
+-------------+---------+------------------------------------------------------------------------+
| bench-s3    | 74dc89c | bench passes with the rst_n trials in pixel_reset; 12 runs in 14.7 s   |
+-------------+---------+------------------------------------------------------------------------+
| mut-4       | 74dc89c | coverage passes (lines 98.2%, branches 95.8%); mutants 28 of 30 and    |
|             |         | 20 of 20 on the same draw, survivors 1 and 9 in the verification notes |
+-------------+---------+------------------------------------------------------------------------+
| early-1     | 1cf94a6 | early run on place-p2: lock, sdc, constrained and exceptions pass      |
+-------------+---------+------------------------------------------------------------------------+
| ci-1        | 18407c6 | .ci/run in a clean clone with an empty HOME: exit 0 in about 17 min    |
+-------------+---------+------------------------------------------------------------------------+
| ci-2        | 8275d1f | the same on the last code commit: exit 0 in about 13 min               |
+-------------+---------+------------------------------------------------------------------------+
| ci-3        | 8e9ea73 | .ci/run in a clean clone with an empty HOME: exit 0 in about 12 min    |
|             |         | (model tests 28 passed; function, ci-flow with the floorplan check,    |
|             |         | early run and four-state simulation pass; lock not applicable in the   |
|             |         | clone)                                                                 |
+-------------+---------+------------------------------------------------------------------------+
| fullframe-2 | 18407c6 | three 2,688 x 1,520 frames; 4,085,760 enhanced pixels match the model  |
+-------------+---------+------------------------------------------------------------------------+
| struct-1    | 8097545 | size, structure and crossings pass on the place-p2 netlist             |
+-------------+---------+------------------------------------------------------------------------+
| equiv-1     | 8097545 | equiv passes on the place-p2 netlist against the synthesized one, in   |
|             |         | functional mode (scan_en and test_mode at 0)                           |
+-------------+---------+------------------------------------------------------------------------+
| gate-1      | 8097545 | gatesim passes on the synthesized and place-p2 netlists (24 items);    |
|             |         | rtl fails: 12 differences in 64 random runs at u_restore.chroma_offset |
|             |         | bits 16 to 19 of each channel, from cycle 0                            |
+-------------+---------+------------------------------------------------------------------------+
| rtl-2       | ae86694 | rtl passes on the floorplan netlist once P1 and P99 are held in 16     |
|             |         | flops each (the RTL comparison's random runs rest on 17 of 22,206      |
|             |         | points)                                                                |
+-------------+---------+------------------------------------------------------------------------+
| gate-2      | 02245ac | gatesim passes with the rst_n trials on the synthesized netlist and on |
|             |         | the signoff-2 database's netlist, 24 of 24 items in 942 s              |
+-------------+---------+------------------------------------------------------------------------+
| clock-s2    | 02245ac | clock report on the signoff-2 database with sign-off's parasitics:     |
|             |         | insertion 2.481 ns slow, 1.143 ns fast; registers -0.223 to +0.407 ns  |
|             |         | (slow) and -0.108 to +0.267 ns (fast) of the mean; all clk sinks over  |
|             |         | 0.886 ns (slow); bank 5 leads by 0.478 ns (slow)                       |
+-------------+---------+------------------------------------------------------------------------+
| sram-win-1  | 02245ac | scripts/sram_window.tcl on the signoff-2 database at 8.333 ns with     |
|             |         | sign-off's parasitics: read setup 1.069 ns (slow), SRAM input hold     |
|             |         | 0.072 ns (fast) at the worst SRAM; the spec's window comes from it     |
+-------------+---------+------------------------------------------------------------------------+
| crash-1     | 02245ac | trim round 2 with repair_design and global_route -end_incremental in a |
|             |         | fresh session on the saved 5_3_eco_round1.odb and its sign-off         |
|             |         | parasitics: 11 clock changes, no crash                                 |
+-------------+---------+------------------------------------------------------------------------+
| fp-bad-1    | 02245ac | floorplan check with the target set to 53% in a scratch copy of the    |
|             |         | block's settings: utilization fails (51.5% against 53% within 1 point) |
+-------------+---------+------------------------------------------------------------------------+
| function-2  | 51623d2 | lock, design, bench, coverage and mutants pass (sign-off command       |
|             |         | 1.6d); mutants 2 of 2 items, survivors 1 and 9 as in the verification  |
|             |         | notes                                                                  |
+-------------+---------+------------------------------------------------------------------------+
| fourstate-3 | 51623d2 | make fourstate on the RTL: FOURSTATE PASS, no control output unknown   |
|             |         | or floating from the first clock in reset to 3,000 ns                  |
+-------------+---------+------------------------------------------------------------------------+
| fullframe-3 | 51623d2 | make fullframe: BENCH PASS, 4,085,760 enhanced and 8,171,520 passed    |
|             |         | beats match the model, 4,560 output lines                              |
+-------------+---------+------------------------------------------------------------------------+
| clock-t2    | cccaeba | clock report on the route-trim database of trim-2 with its sign-off    |
|             |         | parasitics: the figures of trim-1 to the picosecond at both corners    |
|             |         | (runs/clock_closure.rst)                                               |
+-------------+---------+------------------------------------------------------------------------+
| path-t2     | cccaeba | worst setup path of the route-eco database on sign-off's parasitics:   |
|             |         | lane 0 section 1, y[2]_reg through fanout20504 (sg13g2_buf_1, 10       |
|             |         | loads, 1.305 ns, 1.52 ns slew), launch clock 2.600 ns against capture  |
|             |         | 2.265 ns, -0.299 ns                                                    |
+-------------+---------+------------------------------------------------------------------------+
| own-1       | 9bfde36 | make own-checks on the signoff-4 database with its parasitics:         |
|             |         | floorplan check passes (51.5%, 1.600:1); clock report fails at both    |
|             |         | corners: slow band -0.217 to +0.348 ns, spread 0.657 ns, SRAM leads of |
|             |         | banks 4 and 6 and the column-sum SRAM 0.119, 0.105, -0.147 ns; fast    |
|             |         | band, skew and spread pass, five SRAM leads outside 0.06 to 0.35 ns;   |
|             |         | slack at 8.333 ns +0.370 ns (flow extraction, kit Liberty)             |
+-------------+---------+------------------------------------------------------------------------+
| clock-f1    | 9bfde36 | clock paths of the SRAM pins and of the latest and earliest sinks      |
|             |         | traced on the signoff-4 database with its slow parasitics              |
|             |         | (runs/clock_closure.rst)                                               |
+-------------+---------+------------------------------------------------------------------------+
| scan-2      | 9bfde36 | make scan-sim on the signoff-4 database: SCAN PASS, chains of 886, 887 |
|             |         | (six) and 330 flops, none inverting                                    |
+-------------+---------+------------------------------------------------------------------------+
| extra-1     | 2377a0a | kit's extra DRC rules on the signoff-2 GDS (msr_extra.toml, -j 4):     |
|             |         | front, back and well decks and tiles 0, 1, 2, 3 and 5 ended with no    |
|             |         | marker (tile 0 after about 3 h 14 min); tile 4 still running after 4 h |
|             |         | 20 min when the session ended; no verdict; its logs were lost with     |
|             |         | that machine                                                           |
+-------------+---------+------------------------------------------------------------------------+
| extra-2     | 9bfde36 | signoff run signoff/msr_extra.toml --only drc -j 4 on the signoff-4    |
|             |         | GDS, the kit's main and extra rules: drc PASS, 3 of 3 items, 0         |
|             |         | markers, in 12,231 s (front, back and well decks and tiles 1, 2, 3 and |
|             |         | 5 by 05:23, tile 0 at 06:39, tile 4 last); density not checked, the    |
|             |         | kit's SRAMs black boxes                                                |
+-------------+---------+------------------------------------------------------------------------+
| eco-check-2 | 7ea37ab | make eco120-check on round1.odb, round2.odb and the final 120 MHz      |
|             |         | database against the signoff-4 base: PASS, 4 and then 84 of 58,685     |
|             |         | instances changed or moved (0.14%), 0 registers added, 1,583 clock     |
|             |         | nets with 0 differences, 0 clock cells of another function             |
+-------------+---------+------------------------------------------------------------------------+
| eco-fault-2 | 7ea37ab | make eco120-check-fault on the signoff-4 base: the bad database fails  |
|             |         | all four items (2,937 instances or 5.00%, one register added, two      |
|             |         | clock net differences, one clock cell of another function)             |
+-------------+---------+------------------------------------------------------------------------+
| own-eco-1   | 7ea37ab | make eco120-own-checks: clock report fails as own-1 does (slow band    |
|             |         | -0.216 to +0.349 ns, spread 0.653 ns, three SRAM leads outside the     |
|             |         | slow window, five outside the fast one); ECO rules pass; slack at      |
|             |         | 8.333 ns +0.455 ns (flow extraction, kit Liberty)                      |
+-------------+---------+------------------------------------------------------------------------+
| fourstate-  | 7ea37ab | make fourstate-netlist on the synthesized netlist: FOURSTATE PASS      |
| n3          |         |                                                                        |
+-------------+---------+------------------------------------------------------------------------+
| clock-r5    | 7ea37ab | project's clock report on the rebuilt 5_route.odb, extracted with the  |
|             |         | kit's nominal rules, before any trim: band -0.221 to +0.375 ns, SRAM   |
|             |         | leads -0.048 to +0.212 ns, five of nine outside the slow window; the   |
|             |         | reference for run tree-try-1                                           |
+-------------+---------+------------------------------------------------------------------------+
| tree-try-1  | 8e9ea73 | trial in a scratch copy outside the repository with the tree stage's   |
|             |         | least SRAM chain at 0 (flow/msr/clock.tcl), on the same placement,     |
|             |         | through route-trim: at 5_route (nominal RC) nine of nine SRAM leads in |
|             |         | the slow window against four; after route-trim with its sign-off       |
|             |         | parasitics, SRAM leads 0.213 to 0.326 ns (slow) and 0.083 to 0.156 ns  |
|             |         | (fast), all inside; fast targets all pass; slow band -0.213 to +0.314  |
|             |         | ns and spread 0.640 ns still miss; not the release                     |
|             |         | (runs/clock_closure.rst)                                               |
+-------------+---------+------------------------------------------------------------------------+
| tree-try-2  | 8e9ea73 | the same trial through route-hold, route-drv and finish, then signoff  |
|             |         | run signoff/msr.toml on it in the scratch copy: SIGNOFF PASS, 29       |
|             |         | checks (lock not applicable there), setup +0.689 ns, hold +0.079 ns,   |
|             |         | record 17 of 17 within 2%; clock report on its final database with     |
|             |         | those parasitics: slow band -0.213 to +0.307 ns and spread 0.633 ns    |
|             |         | miss, every other slow and fast target passes                          |
+-------------+---------+------------------------------------------------------------------------+
| clean-1     | bc62035 | make -j 3 signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--record in a clean     |
|             |         | clone with an empty build: every stage from synthesis (flow about 110  |
|             |         | min at 8 threads), the ECO, both sign-off runs with their own checks,  |
|             |         | the tests; base and 120 MHz SIGNOFF PASS (signoff-5, eco120-so-2),     |
|             |         | tests pass (tests-1), views fail on the extraction path (views-4a),    |
|             |         | own checks fail on the clock report (own-2, own-eco-2); stopped by     |
|             |         | hand after that, with the extra DRC rules still running flat (extra-   |
|             |         | stop-1)                                                                |
+-------------+---------+------------------------------------------------------------------------+
| clock-n1    | bc62035 | project's clock report on clean-1's 5_route.odb, extracted with the    |
|             |         | kit's nominal rules, before any trim: band -0.222 to +0.354 ns (the    |
|             |         | gated capture branches of banks 4 and 5), the north-east bank-port     |
|             |         | leaves no longer among the registers 0.2 ns late, SRAM leads 0.173 to  |
|             |         | 0.353 ns, spread 0.707 ns                                              |
+-------------+---------+------------------------------------------------------------------------+
| signoff-5   | bc62035 | signoff run signoff/msr.toml -j 5 --record in clean-1: SIGNOFF PASS,   |
|             |         | 28 checks (lock not applicable in the clone), setup +0.694 ns, hold    |
|             |         | +0.211/+0.143/+0.084 ns, electrical 19 of 19, DRC 0 markers, LVS pass, |
|             |         | IR 0.12%, 47.2 mW; renewed runs/signoff.csv                            |
+-------------+---------+------------------------------------------------------------------------+
| own-2       | bc62035 | make own-checks in clean-1 on the signoff-5 parasitics: floorplan      |
|             |         | check pass (51.5% placed); clock report slow: insertion 2.487 ns, skew |
|             |         | 0.461 ns, spread 0.576 ns pass, band -0.211 to +0.251 ns and SRAM      |
|             |         | banks 0, 2, 7 (0.137, 0.127, 0.038 ns) fail; fast: bank 7 (0.044 ns)   |
|             |         | fails, the rest pass; slack at 8.333 ns +0.337 ns                      |
+-------------+---------+------------------------------------------------------------------------+
| clock-n2    | bc62035 | clock paths of banks 0, 2 and 7 on clean-1's 5_3_eco.odb and           |
|             |         | 5_4_trim.odb, each with its own sign-off parasitics: bank 7's new      |
|             |         | sg13g2_buf_2 at the SRAM origin (1795, 582) um, 0.438 ns slew at       |
|             |         | A_CLK; clkbuf_leaf_1 input slew 0.160 to 0.289 ns after bank 4's gate  |
|             |         | joined delaynet_10_clk, banks 0 and 2 0.126 ns later                   |
|             |         | (runs/clock_closure.rst)                                               |
+-------------+---------+------------------------------------------------------------------------+
| eco120-so-2 | bc62035 | signoff run signoff/msr_eco120.toml -j 5 --record in clean-1 on the    |
|             |         | ECO of the release 1.1 base: SIGNOFF PASS, 29 checks (lock not         |
|             |         | applicable), frozen 6 of 6, setup +0.405 ns, hold +0.211/+0.149/+0.087 |
|             |         | ns, 49.1 mW, IR 0.13%                                                  |
+-------------+---------+------------------------------------------------------------------------+
| eco-check-3 | bc62035 | make eco120-check in clean-1: round 1, round 2 and the final database  |
|             |         | pass all four items; 60 of 58,591 instances (0.10%), 0 registers       |
|             |         | added, 0 clock differences (runs/eco120_release11.rst)                 |
+-------------+---------+------------------------------------------------------------------------+
| own-eco-2   | bc62035 | make eco120-own-checks in clean-1: clock report as own-2 (band +0.251  |
|             |         | ns, skew 0.462 ns, SRAM banks 0, 2, 7 slow and 7 fast miss), slack at  |
|             |         | 8.333 ns +0.402 ns, ECO rules pass                                     |
+-------------+---------+------------------------------------------------------------------------+
| tests-1     | bc62035 | in clean-1: make fourstate, fourstate-netlist, scan-sim (8 chains, 886 |
|             |         | to 887 flops and 330 on pclk) and fullframe all pass                   |
+-------------+---------+------------------------------------------------------------------------+
| views-4a    | bc62035 | make handoff in clean-1: FLOW-FAIL, the view parasitics did not fit    |
|             |         | the database (1,432 drivers partly annotated); the extraction was      |
|             |         | given build/msr/../../build/msr/6_final, which left the symlinked      |
|             |         | build folder and read the project checkout's release 1.0 database;     |
|             |         | fixed in 6338fc1                                                       |
+-------------+---------+------------------------------------------------------------------------+
| views-4     | 6338fc1 | make signoff-views in the clean-1 build: base views PASS at every      |
|             |         | corner within 20 ps, worst +19.9 ps (slow input hold, s_axis_tdata[4]) |
|             |         | and -18.9 ps (slow input setup, pwdata[5]); view sessions repeat       |
|             |         | signoff-5's slacks                                                     |
+-------------+---------+------------------------------------------------------------------------+
| views-5     | 6338fc1 | the same for the 120 MHz database (make eco120-views): PASS at every   |
|             |         | corner, worst +19.9 and -18.9 ps at the slow corner                    |
+-------------+---------+------------------------------------------------------------------------+
| extra-      | bc62035 | the extra DRC rules in clean-1 at two cores: the command ran the deck  |
| stop-1      |         | flat on one thread; stopped after about 90 minutes with no verdict,    |
|             |         | restarted as extra-3 and extra-4                                       |
+-------------+---------+------------------------------------------------------------------------+
| extra-3     | 6338fc1 | signoff run signoff/msr_extra.toml --only drc -j 4 on the release 1.1  |
|             |         | base GDS (make signoff-extra): six tiles; at landing the front, back   |
|             |         | and well decks and tiles 0, 1, 2, 3 and 5 had ended with no marker in  |
|             |         | the command's tile reports, tile 4 still running: no verdict yet       |
+-------------+---------+------------------------------------------------------------------------+
| extra-4     | 6338fc1 | signoff run signoff/msr_eco120_extra.toml --only drc -j 4 on the       |
|             |         | release 1.1 120 MHz GDS (make signoff-eco120-extra): as extra-3, five  |
|             |         | tiles and the decks with no marker, tile 4 still running at landing:   |
|             |         | no verdict yet                                                         |
+-------------+---------+------------------------------------------------------------------------+
| release-3   | 6338fc1 | signoff run signoff/msr.toml --release -j 4 on the release 1.1 base:   |
|             |         | SIGNOFF PASS, 30 checks (lock 2 of 2, record 17 of 17 within 2% of     |
|             |         | runs/signoff.csv)                                                      |
+-------------+---------+------------------------------------------------------------------------+
| release-4   | 6338fc1 | signoff run signoff/msr_eco120.toml --release -j 4 on the release 1.1  |
|             |         | 120 MHz database: SIGNOFF PASS, 31 checks (lock, frozen, goals 3 of 3, |
|             |         | record 17 of 17)                                                       |
+-------------+---------+------------------------------------------------------------------------+
| picture-2   | 6338fc1 | make picture on the release 1.1 base: runs/final.png                   |
+-------------+---------+------------------------------------------------------------------------+
| ci-4        | ccf08d5 | .ci/run in a clean clone with an empty HOME: exit 0, make test passes  |
+-------------+---------+------------------------------------------------------------------------+
| eco-fault-3 | 6338fc1 | make eco120-check-fault on the release 1.1 base: all four items fail   |
|             |         | as they must (2,932 instances or 5.00%, one register added, two clock  |
|             |         | net differences, one clock cell of another function)                   |
+-------------+---------+------------------------------------------------------------------------+
| trim-try-1  | 6338fc1 | trial in a scratch copy outside the repository, from clean-1's         |
|             |         | 5_3_eco.odb: route-trim with a new SRAM chain placed at the clock pin  |
|             |         | outside the halo rather than at the SRAM origin; on its database with  |
|             |         | its sign-off parasitics bank 7 leads 0.149 ns (slow) and 0.057 ns      |
|             |         | (fast) against 0.038 and 0.044, banks 0 and 2 unchanged (0.140,        |
|             |         | 0.130), band +0.251 ns; a second trim session on that database stopped |
|             |         | on a name clash of the trial script (trim round tags reused) after     |
|             |         | listing 13 gates late again by 0.08 to 0.17 ns; not the release        |
+-------------+---------+------------------------------------------------------------------------+

The records beside this table describe the runs: the section trial, the sizing from the first
synthesis, the first placements, the clock tree with the first global route, the floorplan with the
bank columns at the core edges (floorplan_route.rst), the clock balancing (clock_balance.rst), the
routing and repair runs (route_repair.rst), the clock trim and ECO on the routed database
(route_eco.rst) and the hand-off views with their check against flat timing (views.rst). "extr." marks slack on parasitics extracted with the kit's
rules and "s.o." slack on the sign-off command's parasitics (capacitance at 1.12 and 0.88 of nominal,
via resistance set), with the flow's constraints for repair-2 and the functional mode for eco-1,
whose figures are signoff-2's; the DRC column of routing rows gives the router's own markers and, in brackets, the nets that
break the antenna rules before repair. The clock figures of
cts-1 (2.668 ns insertion, 0.676 ns skew) rest on estimated parasitics.
