# Quayside-MSR

Quayside-MSR is the multi-scale retinex enhancer of a low-light surveillance camera SoC. It sits
between the demosaic and the scaler, takes 36-bit RGB video at one pixel per clock over AXI4-Stream,
enhances it against three surrounds of log luma computed from the previous frame, restores color
from the previous frame's percentiles, and sends 12-bit linear RGB on after exactly 24 clocks. The
block `msr` is one flat level in IHP SG13G2 with nine SRAMs, in two revisions: the base at a
115.2 MHz pixel clock (8.680 ns) and a 120.0 MHz revision (8.333 ns) made by timing ECO on the base's
routed database.

## Release 1.1

**Both revisions are signed off.** Release 1.1 rebuilt both databases in a clean clone from an empty
build with one command, `make -j 3 signoff SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`, at commit
bc62035 (run clean-1, about 3 hours for the flow, the ECO, both sign-off runs, the own scripts and
the tests). In it `signoff run signoff/msr.toml` gave SIGNOFF PASS on the base (run signoff-5, 28
checks) and `signoff run signoff/msr_eco120.toml` gave SIGNOFF PASS on the 120 MHz database (run
eco120-so-2, 29 checks, its frozen keeps among them); both renewed `runs/signoff.csv`. The lock check
is not applicable in a clone that has no specification lock folder beside it. The release runs in the
project checkout, `signoff run --release` on each configuration at commit 6338fc1, gave SIGNOFF PASS
with the lock and the record checks (runs release-3, 30 checks, and release-4, 31 checks).

Release 1.1 differs from release 1.0 (commit 7ea37ab) in the tree stage only: each SRAM clock is fed
from a tree net near it, and the two north-east bank-port leaves, which a 780 um wire over the east
bank column made the latest registers, are fed one buffer earlier (runs/clock_closure.rst, attempt
5). The clean run also found that the views' sign-off extraction, given its database as
`build/msr/../../build/msr/6_final`, left a symlinked build folder and read another checkout's
database; commit 6338fc1 fixed the path, and the views of both revisions were built and checked again
in the same build (runs views-4 and views-5). The flow and the ECO that built both databases are
unchanged since bc62035; later commits change the views' extraction path, the Makefile's sign-off
target, the pending list and documents. `make finish` and `make eco120` rebuild both databases.

Not in this release's verdict yet: the kit's extra DRC rules, which a release run leaves out above
10,000 cells, on the release 1.1 GDS of both revisions (signoff/msr_extra.toml and
signoff/msr_eco120_extra.toml, runs extra-3 and extra-4). They run for over three hours and had not
ended when this was written: on both GDS the front, back and well decks and five of the six tiles had
ended with no marker in the command's tile reports, and tile 4 (3 h 19 min on release 1.0) was still
running, so there is no verdict. Their first start in clean-1 ran the deck flat on one thread (at two
cores) and was stopped after 90 minutes; they were started again at four cores, where the command
runs six tiles. On release 1.0's base GDS the same rules gave drc PASS with no marker (run extra-2).

Still open, in `signoff/pending` with its figure:

- two targets of the project's own clock report (run own-2 on the base, own-eco-2 on the 120 MHz
  database, which has the same clock): at the slow corner the registers lie -0.211 to +0.251 ns around
  the mean clock arrival against 0.25 ns (1 ps over), and three SRAM clock pins (banks 0, 2 and 7) lie
  outside the slow window of 0.15 to 0.35 ns ahead of the mean, bank 7 outside the fast window too.
  Register skew (0.461 ns), insertion (2.487 ns) and the spread of all clk sinks (0.576 ns against
  0.6 ns) pass, and the fast corner's band and spread pass. Both misses come from the routed trim
  stage, traced in run clock-n2: a new chain cell for bank 7 was put at the SRAM's origin instead of
  its clock pin, and bank 4's gate was fed one level up after the SRAM pins had been measured, which
  delayed the source buffers of banks 0 and 2. The sign-off command's timing and clock checks pass
  with them. A trial of the first fix outside the repository (run trim-try-1) raised bank 7's lead
  from 0.038 to 0.149 ns, still 1 ps short, and left banks 0 and 2 as they were; the fixes need a
  rebuild from route-trim, the ECO and the extra DRC rules again.
- `make signoff` did not pass as one command: in clean-1 the views part failed on the extraction path
  above, and the own checks fail on the clock report. Its other parts passed.

![Routed msr, run signoff-5](runs/final.png)

The picture shows the routed base database of release 1.1 (run picture-2) over a dimmed supply grid:
the eight 512x64 node banks (grey) in two columns of four at the core's west and east edges, each pair
of bank rows facing a channel with the bank ports' registers and hold buffers (olive and orange), and
the column-sum SRAM below the west column. The spine between the columns holds the surround engine
(red), the upsampler (green), the retinex stage (pink) and the histogram (grey). The south band
carries the pixel path from the west pins to the east pins: video input (purple), luma (blue),
decimator (cyan), restore (brown) and statistics (navy). Clock tree cells are black.

## Targets and results

Figures of the base come from run signoff-5 and of the 120 MHz revision from run eco120-so-2 (both
in clean-1) unless another run is named. Slack is the worst over both modes.

| Target | Specification | Base, 8.680 ns | 120 MHz revision, 8.333 ns |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 8.680 ns and, after ECO, 8.333 ns | setup +0.694 ns (func) and +6.066 ns (shift), TNS 0 | setup +0.405 ns (func), TNS 0; goal period_ns 8.333 met |
| Hold at slow, typical, fast | no negative slack; the specification's 50 ps ECO margin | +0.211, +0.143, +0.084 ns | +0.211, +0.149, +0.087 ns |
| APB clock | 20 ns, asynchronous | passes | passes |
| Scan shift | 40 ns, 8 chains | shift mode passes; own shift simulation passes (886 to 887 flops, 330 on pclk; run tests-1) | shift mode passes |
| Latency | at most 28 clocks, fixed | 24 clocks for every beat (bench) | the same netlist logic (equiv, frozen logic) |
| Throughput | one pixel per clock | pixels_per_clock = 1.0 | 1.0 |
| Outline | 1.6:1 at 52% utilization, die at most 4,270,000 um2 | 2,612.0 x 1,632.5 um (4,264,090 um2, 1.600:1), 51.5% placed (run own-2), 53.7% routed | the same die, 53.7% |
| Pins and layers | video west and east, APB and test south, clk south-west; signals Metal1 to Metal5 | floorplan check passes (run own-2); routing check passes | pins, pin order and outline frozen |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns | 2.487 ns insertion, 0.461 ns register skew (own-2); sign-off clock checks pass, port skew 0.087 ns | 2.487 ns, 0.462 ns (own-eco-2) |
| Register band and clk spread | registers within 0.25 ns of the mean, all clk sinks within 0.6 ns | -0.211 to +0.251 ns (missed by 1 ps), 0.576 ns at the slow corner; fast corner passes (own-2) | the same (own-eco-2) |
| SRAM clock offset | the specification's window, 0.15 to 0.35 ns (slow) and 0.06 to 0.35 ns (fast) ahead of the mean | six of nine inside at the slow corner, eight at the fast (missed, own-2) | the same |
| Electrical | Liberty's slew, capacitance and fanout | 0 misses in both modes at every corner (19 of 19 items) | 0 misses |
| DRC and LVS | no marker, every pin on its net | DRC 0 markers with the main rules (extra rules running, extra-3); LVS passes | DRC 0 markers with the main rules (extra rules running, extra-4); LVS passes |
| Static IR drop | at most 3% per rail | 0.12% (1.45 mV on VSS, 1.33 mV on VDD) at the 544 TopMetal2 crossings of each rail | 0.13% (1.51 mV) |
| Power | workload at the signed-off period | 47.2 mW, 20.9 mW of it in the clock network | 49.1 mW, 21.7 mW in the clock network |
| ECO size | at most 4% of the instances changed or moved, no flop added, clock topology kept | - | 60 of 58,591 (0.10%), 0 registers added, clock topology unchanged (run eco-check-3) |
| Size | about 33,000 cells (an estimate); the limits' ceiling of 66,000 | 44,734 logic cells at SECTIONS = 2; 58,591 instances | 58,648 instances |
| Hand-off views | Liberty within the notes' tolerance of flat timing | PASS at every corner within 20 ps, worst +19.9 ps (run views-4) | PASS at every corner within 20 ps, worst +19.9 ps (run views-5) |

Each run is listed in [runs/runs.rst](runs/runs.rst) with its commit, and the records beside it give
the reports' own lines: runs/electrical_closure.rst (slew, capacitance and fanout),
runs/clock_closure.rst (the clock tree), runs/eco120_round1.rst and runs/eco120_round2.rst (the 120 MHz
ECO of release 1.0), runs/eco120_release11.rst (the same rounds on the release 1.1 base) and
runs/views.rst (the hand-off views).

## What is closed and what is open

Closed: the specification and interface notes, the reference model, the full RTL, the testbench,
constraints for both modes, the flow from synthesis to GDS with the post-route rounds, the 120 MHz ECO
with its rule check, the hand-off views of both revisions with their check, scan with its own shift
simulation, the four-state reset simulation, the full-size frame test and the integration notes.
Both sign-off configurations pass with every check of the command.

Open: the two clock report targets above, the extra DRC rules' verdict on the release 1.1 GDS of
both revisions, and a passing `make signoff` as one command. The RTL is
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
flop and moves 5% of the cells, and requires all four items to fail (they do on the release 1.1
base, run eco-fault-3: 2,932 instances or 5.00%, one register added, two clock net differences, one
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
| `make -j 3 signoff` | both revisions to GDS with their views, the sign-off command on both, the extra DRC rules on both GDS, the own scripts and the tests, each part with its own status under `build/verdicts/`; it fails while any part fails (about 3 hours, and the extra DRC rules over three more) |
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
