# Quayside-MSR

Quayside-MSR is the multi-scale retinex enhancer of a low-light surveillance camera SoC. It sits
between the demosaic and the scaler, takes 36-bit RGB video at one pixel per clock over AXI4-Stream,
enhances it against three surrounds of log luma computed from the previous frame, restores color
from the previous frame's percentiles, and sends 12-bit linear RGB on after exactly 24 clocks. The
block `msr` is one flat level in IHP SG13G2 with nine SRAMs, in two revisions: the base at a
115.2 MHz pixel clock (8.680 ns) and a 120.0 MHz revision (8.333 ns) made by timing ECO on the base's
routed database.

## Release 1.2

**Both revisions are signed off, the project's own clock report passes every target, and one
`make signoff` from an empty build passes every part, the kit's extra DRC rules on both GDS
included (run clean-2).**
Release 1.2 was rebuilt from nothing in a clean clone at commit f63fd9b, with an empty build
folder, by one command, `make -j 3 signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record` (run clean-2):
synthesis, every flow stage to GDS (111 minutes at 8 threads), the ECO, both sign-off runs with the
own checks, the tests, the views of both revisions and the kit's extra DRC rules on both GDS. In it
`signoff run signoff/msr.toml` gave SIGNOFF PASS on the base (run signoff-7, 28 checks) and
`signoff run signoff/msr_eco120.toml` gave SIGNOFF PASS on the 120 MHz database (run eco120-so-4, 29
checks, its frozen keeps among them); the own checks, the ECO rule check, the tests and the views
passed (runs own-4, own-eco-4, eco-check-5, tests-3, views-8, views-9). Every figure that the two
runs wrote to `runs/signoff.csv` equals the committed one from release12-1 (the clone's copy was left
unchanged by --record), as do the figures of the own checks that release 1.2's records give (register
band, spread, insertion, SRAM leads, the ECO's count, the views' worst difference), so the rebuild from an empty folder reproduced
release12-1's databases in every figure that was read; release12-1's GDS no longer exists on this
machine, so the two GDS were not compared byte for byte. The lock check is not applicable in a clone
that has no specification lock folder beside it.

The same command had first given release 1.2 in a clone at commit 5283861 (run release12-1), in a
build that began with the stages up to route-repair of release 1.1's clean run (clean-1), found
current by their content: signoff-6 (28 checks) and eco120-so-3 (29 checks) gave SIGNOFF PASS and
renewed `runs/signoff.csv`. The release runs in the project checkout, `signoff run --release` on each
configuration, gave SIGNOFF PASS with the lock and the record checks (run release-5 at commit 56f4111,
30 checks, record 17 of 17; run release-6 at commit 90e67bd, 31 checks, record 17 of 17).

Release 1.1 (databases from commit bc62035, release runs at 6338fc1, runs clean-1 to ci-4) and
release 1.0 (commit 7ea37ab) are recorded in runs/runs.rst.

Release 1.2 differs from release 1.1 in the routed clock trim only: route-eco's placement of a new
SRAM chain, route-trim and the new route-retrim (commit 5283861, runs/clock_closure.rst, attempt 6). The trim that feeds late gates one level up no longer sizes the
SRAM clock chains in the same session: a new stage, route-retrim, measures the database again on its
own sign-off parasitics and then judges each SRAM clock pin against the specification's window. A new
SRAM chain stands in front of the pin's strong source buffer instead of at the SRAM's origin, and a
late register leaf loses the tree builder's dummy loads and takes its best buffer size. On the final
database the project's clock report passes at both corners (run own-3; own-eco-3 on the 120 MHz
database): registers -0.208 to +0.248 ns around the mean at the slow corner, the nine SRAM clock pins
0.169 to 0.323 ns ahead (slow) and 0.076 to 0.155 ns (fast), all clk sinks within 0.572 ns.

The kit's extra DRC rules, which a release run leaves out above 10,000 cells, passed on the release
1.1 GDS of both revisions: 862 rules, no marker (runs extra-5 and extra-6, 12,849 s and 12,695 s).
Release 1.2 reran the flow from route-eco on, so its GDS is not the one that extra-5 judged. On the
release 1.2 GDS of both revisions they gave drc PASS inside clean-2: 862 rules, no marker, with the
GDS's wires and cells matching the database (run extra-9 on the base, 12,864 s, and extra-10 on the
120 MHz GDS, 12,896 s). The command does not check inside the kit's SRAMs, and does not check
density (see the integration notes). The runs started inside release12-1 (extra-7, extra-8) were ended by
a stop of the machine's session before they gave a verdict.

A stricter antenna probe, outside sign-off, ran on the GDS of both revisions from clean-2: the kit's
antenna deck, copied at run time with a diode counted for a layer only once that layer joins it
(`scripts/strict_antenna.sh`, which `make strict-antenna` runs on both). It found no marker on
either (runs antenna-1, 988 s, and antenna-2, 926 s). The kit's own deck counts a
driver's diffusion that only a higher metal joins as protecting the lower metals too; the probe
does not. `make strict-antenna-cases` shows the probe flagging a gate with no diode and one whose diode joins only on Metal2 (which the kit's deck passes),
and passing one whose diode joins on Metal1 (run ant-cases-1).

Nothing of the specification's targets is open, and `signoff/pending` is empty. Left as they are:
the thin clock margins that runs/clock_closure.rst names (the slow register band 2 ps inside 0.25 ns,
bank 5's SRAM lead 19 ps above 0.15 ns). A weakness that a probe found: the block's GDS carries no
fill, and neither sign-off run checks density. The kit's density deck on the base GDS (run
density-1, outside sign-off) finds every global minimum missed: Activ 28.5% (35%), Metal1 25.1%,
Metal2 15.2%, Metal3 18.4%, Metal4 16.5%, Metal5 9.4% (35% each), TopMetal1 5.6% and TopMetal2 0%
(25% each), and 82 markers of the 800 um window rule (25%) on Metal1 to Metal5; GatPoly (18.8%, 15%) and
every maximum pass. The block is handed over unfilled; a fill stage of its own, or the SoC's fill
over the block, is still to be done (doc/integration.rst).

![Routed msr, run signoff-6](runs/final.png)

The picture shows the routed base database of release 1.2 (run picture-3) over a dimmed supply grid:
the eight 512x64 node banks (grey) in two columns of four at the core's west and east edges, each pair
of bank rows facing a channel with the bank ports' registers and hold buffers (olive and orange), and
the column-sum SRAM below the west column. The spine between the columns holds the surround engine
(red), the upsampler (green), the retinex stage (pink) and the histogram (grey). The south band
carries the pixel path from the west pins to the east pins: video input (purple), luma (blue),
decimator (cyan), restore (brown) and statistics (navy). Clock tree cells are black.

## Targets and results

Figures of the base come from run signoff-6 and of the 120 MHz revision from run eco120-so-3 (both
in release12-1, commit 5283861) unless another run is named; the rebuild from an empty build at
commit f63fd9b gave the same figures (signoff-7, eco120-so-4, own-4, own-eco-4, eco-check-5, views-8
and views-9 in run clean-2). Slack is the worst over both modes.

| Target | Specification | Base, 8.680 ns | 120 MHz revision, 8.333 ns |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 8.680 ns and, after ECO, 8.333 ns | setup +0.735 ns (func) and +6.066 ns (shift), TNS 0 | setup +0.452 ns (func), TNS 0; goal period_ns 8.333 met |
| Hold at slow, typical, fast | no negative slack; the specification's 50 ps ECO margin | +0.176, +0.130, +0.076 ns | +0.182, +0.134, +0.076 ns |
| APB clock | 20 ns, asynchronous | passes | passes |
| Scan shift | 40 ns, 8 chains | shift mode passes; own shift simulation passes (886 to 887 flops, 330 on pclk; run tests-2) | shift mode passes |
| Latency | at most 28 clocks, fixed | 24 clocks for every beat (bench) | the same netlist logic (equiv, frozen logic) |
| Throughput | one pixel per clock | pixels_per_clock = 1.0 | 1.0 |
| Outline | 1.6:1 at 52% utilization, die at most 4,270,000 um2 | 2,612.0 x 1,632.5 um (4,264,090 um2, 1.600:1), 51.5% placed (run own-3), 53.6% routed | the same die, 53.7% |
| Pins and layers | video west and east, APB and test south, clk south-west; signals Metal1 to Metal5 | floorplan check passes (run own-3); routing check passes | pins, pin order and outline frozen |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns | 2.484 ns insertion, 0.456 ns register skew (own-3); sign-off clock checks pass, port skew 0.127 ns | 2.485 ns, 0.457 ns (own-eco-3) |
| Register band and clk spread | registers within 0.25 ns of the mean, all clk sinks within 0.6 ns | -0.208 to +0.248 ns, 0.572 ns at the slow corner; -0.103 to +0.174 ns, 0.329 ns at the fast (own-3) | -0.209 to +0.248 ns, 0.572 ns (own-eco-3) |
| SRAM clock offset | the specification's window, 0.15 to 0.35 ns (slow) and 0.06 to 0.35 ns (fast) ahead of the mean | nine of nine inside at both corners: 0.169 to 0.323 ns (slow), 0.076 to 0.155 ns (fast) (own-3) | nine of nine (own-eco-3) |
| Electrical | Liberty's slew, capacitance and fanout | 0 misses in both modes at every corner (19 of 19 items) | 0 misses |
| DRC and LVS | no marker, every pin on its net | DRC 0 markers with the main rules, and with the extra rules (run extra-9); LVS passes | DRC 0 markers with the main rules, and with the extra rules (run extra-10); LVS passes |
| Static IR drop | at most 3% per rail | 0.12% (1.44 mV on VSS, 1.33 mV on VDD) at the 544 TopMetal2 crossings of each rail | 0.13% (1.50 mV on VSS, 1.39 mV on VDD) |
| Power | workload at the signed-off period | 47.1 mW, 20.8 mW of it in the clock network | 48.9 mW, 21.6 mW in the clock network |
| ECO size | at most 4% of the instances changed or moved, no flop added, clock topology kept | - | 87 of 58,533 (0.15%), 0 registers added, clock topology unchanged (run eco-check-4) |
| Size | about 33,000 cells (an estimate); the limits' ceiling of 66,000 | 44,734 logic cells at SECTIONS = 2; 58,533 instances | 58,580 instances |
| Hand-off views | Liberty within the notes' tolerance of flat timing | PASS at every corner within 20 ps, worst +19.9 ps (run views-6) | PASS at every corner within 20 ps, worst +19.9 ps (run views-7) |

Each run is listed in [runs/runs.rst](runs/runs.rst) with its commit, and the records beside it give
the reports' own lines: runs/electrical_closure.rst (slew, capacitance and fanout),
runs/clock_closure.rst (the clock tree), runs/eco120_round1.rst and runs/eco120_round2.rst (the 120 MHz
ECO of release 1.0), runs/eco120_release11.rst and runs/eco120_release12.rst (the same rounds on the
release 1.1 and 1.2 bases) and
runs/views.rst (the hand-off views).

## What is closed and what is open

Closed: the specification and interface notes, the reference model, the full RTL, the testbench,
constraints for both modes, the flow from synthesis to GDS with the post-route rounds, the 120 MHz ECO
with its rule check, the hand-off views of both revisions with their check, scan with its own shift
simulation, the four-state reset simulation, the full-size frame test, the integration notes and,
since release 1.2, every target of the project's clock report on both revisions. Both sign-off
configurations pass with every check of the command.

Since run clean-2 the kit's extra DRC rules pass on the release 1.2 GDS of both revisions, and one
`make signoff` from an empty build passes every part. Open: nothing of the specification's targets;
the thin clock margins and the density rules above. The RTL is
frozen at commit 36449a4. The cell count is above the requirement's estimate of 33,000, as the
specification's sizing section explains; the specification's limits set a ceiling of 66,000, which
both revisions meet.

The flow's stages on the routed database each open their own session: route-repair, route-eco (clock
trim and repair on the sign-off command's parasitics), route-trim (a second clock trim of the gated branches), route-retrim (the SRAM clock pins and late leaves, measured again after that trim), route-hold
(setup by sizing, hold and design rules) and route-drv (each slew, capacitance or fanout miss mended
at its driver on the sign-off command's parasitics), then finish. Each stage's database is kept under
`build/msr/`, and a stage reruns only when the content of its inputs changes.

## 120 MHz ECO

The 120 MHz revision is a timing ECO of the routed 115.2 MHz database, and the frozen design's RTL,
constraints and flow stay as they are. `make eco120` copies `build/msr/6_final.odb` (make variable
`BASE_DB`) into `build/msr_eco120/`, runs the rounds `eco/round1.tcl` and `eco/round2.tcl`, each on the
sign-off command's parasitics of the database before it, and finishes with the flow's own finish step
at 8.333 ns (`eco/finish.tcl`, on the last round copied as `5_6_drv.odb`), which writes
`build/msr_eco120/6_final.{odb,def,v,gds,spef}`. A round may only resize and buffer, and legalization
moves only the cells that it changed and those beside them. No register is added, and the clock tree
is left alone. Round 1 repairs setup with a 0.1 ns margin and hold with 0.05 ns; round 2 repairs hold
with 0.07 ns, since the flow's copy of the cell Liberty reads fast-corner hold a few ps better than
sign-off's. The ECO needs no RTL or test change, so `eco/` holds no patch.

`signoff/msr_eco120.toml` includes the same limits as the base and times the functional mode at
8.333 ns (`clk_period` in the mode's vars, read by `constraints/msr_clocks.sdc`). Its `[frozen]` table
starts from the base database and keeps the ports, the logic apart from sizes and buffers, the clock
tree, the pins and the outline. Its goal holds `period_ns` at 8.333 ns at most.

`scripts/check_eco.tcl` checks the rules that `[frozen]` can't express: at most 4% of the base's
instances changed or moved over all rounds together, no register added or removed, and the clock tree
with the same nets, drivers and sinks, its cells changed in drive strength only. `make eco120-check`
runs it on every round and on the final database. `make eco120-check-fault` builds a database from
the base that splits a clock net with a new buffer, turns a clock buffer into a delay cell, adds a
flop and moves 5% of the cells, and requires all four items to fail (they do on the release 1.2
base, run eco-fault-4: 2,929 instances or 5.00%, one register added, two clock net differences, one
clock cell of another function).

| Command | What it does |
|---|---|
| `make eco120` | the rounds and the finish step into `build/msr_eco120/` |
| `make eco120-signoff-round1`, `-round2` | equiv, frozen, slack and electrical on a round's database |
| `make eco120-check`, `make eco120-check-fault` | the ECO rules on every round, and that check on a bad database |
| `make eco120-own-checks` | the clock report, the slack at 8.333 ns and the ECO rules on the ECO database |
| `make eco120-signoff` | the whole sign-off run on the ECO database |
| `make eco120-views` | the hand-off views of the ECO database and their check |

The rounds are described in runs/eco120_round1.rst and runs/eco120_round2.rst.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks and the floorplan and scan check, the early sign-off run, and the four-state reset simulation |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/msr/` |
| `make finish` | every stage of the base to `build/msr/6_final.{odb,def,v,gds,spef}` (about 110 minutes at 8 threads, run clean-1) |
| `make eco120` | the 120 MHz rounds on the base database into `build/msr_eco120/` |
| `make handoff`, `make check-views` | the hand-off views of the routed database (`VIEW_DB`, `VIEW_OUT`) and their comparison with flat timing, as the integration notes describe |
| `make own-checks` | floorplan check, clock report at the slow and fast corners on sign-off's parasitics, slack at 8.333 ns |
| `make fullframe` | three 2,688 x 1,520 frames through the RTL against the model |
| `make fourstate`, `make fourstate-netlist`, `make scan-sim` | the project's own reset and scan shift simulations |
| `make picture` | the layout picture of the routed base (`build/msr/reports/layout.png`, copied to runs/final.png) |
| `make -j 3 signoff` | both revisions to GDS with their views, the sign-off command on both, the extra DRC rules on both GDS, the own scripts and the tests, each part with its own status under `build/verdicts/`; it fails while any part fails (6 h 04 min from an empty build: 3 h 15 min to the last part but the extra DRC rules, which take about three and a half hours from each GDS, run clean-2) |
| `make strict-antenna`, `make strict-antenna-cases` | the stricter antenna probe (not a sign-off check) on both revisions' GDS, and on three small layouts where it must flag two and pass one |
| `make signoff-report` | the verdict of each part's last run, also after a part was run again alone (`make signoff-views`, `make signoff-extra` and the like) |

Deliverables of each revision: GDS (`6_final.gds`), netlist (`6_final.v`), DEF and database in
`build/msr/` and `build/msr_eco120/`; abstract LEF, Liberty and SPEF at the slow, typical and fast
corners and the SDC of each mode in `build/msr/views/` and `build/msr_eco120/views/`.

Stages rerun when the content of their inputs changes. `build/` holds everything generated.

## Tools

The project needs the machine's `signoff` command (version 1.6d here), which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/msr.toml` and `signoff run signoff/msr_eco120.toml` signs a
revision off. It also uses Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with Python 3, numpy and pytest. `.ci/run`
installs what is missing and runs `make test`. The project's own scripts (the floorplan check, the
clock report, the ECO rule check, the view check and the simulations) check what the sign-off command
does not judge, and none of them stands in for one of its checks.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, memories, clocking, floorplan and timing plan
- `doc/interface.rst`: ports, registers and the behaviour at them
- `doc/units.rst`: the units and the signals between them
- `doc/integration.rst`: notes for the SoC's integration
- `doc/design_review.rst`: the design review's cases and what covers each
- `doc/verification.rst`: the bench, its results and known weaknesses
