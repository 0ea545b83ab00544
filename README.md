# Quayside-MSR

Quayside-MSR is the multi-scale retinex enhancer of a low-light surveillance camera SoC. It sits
between the demosaic and the scaler, takes 36-bit RGB video at one pixel per clock over AXI4-Stream,
enhances it against three surrounds of log luma computed from the previous frame, restores color
from the previous frame's percentiles, and sends 12-bit linear RGB on after exactly 24 clocks. The
block `msr` is one flat level in IHP SG13G2 with nine SRAMs, in two revisions: the base at a
115.2 MHz pixel clock (8.680 ns) and a 120.0 MHz revision (8.333 ns) made by timing ECO on the base's
routed database.

## Release 1.4

**Release 1.4 is signed off by one whole run of `make signoff` in a clean clone with an empty build
(run clean-5, commit 0feba72), with every part passing.** Both revisions give SIGNOFF PASS from the
sign-off command (base signoff-11, 120 MHz eco120-so-7, and round 1's database eco-r1-so-3 with
equiv and frozen), the kit's extra DRC rules pass on both GDS (extra-15, extra-16), the project's
clock report passes at both corners on both revisions (own-8, own-eco-8), and the tests and views
pass (tests-6, views-13). `signoff/pending` holds no row.

Release 1.4 mends the clock tree of release 1.3, whose layout missed the project's clock report at
seven bank-port registers. A register leaf of the north-east bank-port channel hung 766 um above its
driver below the bank block, and its registers came 0.483 ns after the mean. The tree stage's rule
for such leaves passed over it, because its net also held one of the tree builder's dummy loads.
route-retrim now feeds a late leaf whose input wire is longer than 600 um from its driver's input
net, one buffer earlier (commit 4396186; runs/clock_closure.rst, attempt 8). route-drv hands a
driver's loads on once only, which leaves one sg13g2_buf_8 on each of the three bank-port nets that
had four, and sizes up the driver of any SRAM input above 0.8 of the SRAM's slew limit, since the
stage's own routing lays the SRAM nets afresh after it has measured them (commit e05c482: without it
bank 3's A_WEN came out at 0.685 ns against 0.5952 ns and the base failed sign-off's electrical
check, run signoff-9). Every stage before route-retrim has the same inputs as in release 1.3, and
the RTL is frozen at commit 15cc362 with the three pixel-side mends of release 1.3:

- A tuser in the clock of the engine's done pulse or in the two clocks after it is an overrun. The
  upsampler fetches the first line's window columns on that pulse, and a tuser that early had its
  line 0 enhanced with the previous frame's last nodes.
- A done pulse in the clock after a stream error or an overrun does not set SURR_VALID, so the first
  two good frames after the error are passed through.
- The reload request after rst_n crosses from a flop that rst_n clears. BUSY reads 0 and a COMMIT is
  taken while rst_n alone is held low, and that commit serves as the reload.

The bench's overrun, stream_errors and pixel_reset runs end with the trials that show each fault.
They fail on the RTL before the mends and pass on it after (runs bench-t1 and bench-t2,
runs/bench_trials.rst).

Run clean-5 is `make -k -j 4 signoff SIGNOFF_CORES=4 EXTRA_DRC_CORES=6 SIGNOFF_ARGS=--record` in a
clean clone with an empty build at commit 0feba72. It laid out both revisions from synthesis (the
base GDS after 2 h 57 min at 8 threads, the 120 MHz GDS 27 minutes later), every database equal byte
for byte to that of the earlier run clean-4b (runs/runs.rst), and its parts gave:

| Part | Result |
|---|---|
| base | `signoff run signoff/msr.toml`: SIGNOFF PASS, 28 checks (signoff-11); own checks: floorplan check, clock report at both corners and slack at 8.333 ns pass (own-8) |
| eco120 | `signoff run signoff/msr_eco120.toml` on the 120 MHz database (round 2 finished): SIGNOFF PASS, 29 checks (eco120-so-7); ECO rules and clock report pass (own-eco-8) |
| eco120_round1 | the same configuration on round 1's finished database: SIGNOFF PASS, 30 checks, equiv and frozen among them (eco-r1-so-3) |
| tests | four-state on the RTL and the netlist, scan shift through 8 chains, full-size frames: pass (tests-6) |
| views | views of both revisions within 20 ps of flat timing, worst -18.9 and +19.9 ps, 24 of 24 items (views-13) |
| extra, eco120_extra | the kit's extra DRC rules (`--only drc` on signoff/msr_extra.toml and signoff/msr_eco120_extra.toml): drc PASS on both GDS, 862 rules, no marker (extra-15, extra-16) |

The extra DRC rules took 12,872 s on the base GDS and 12,810 s on the 120 MHz GDS, most of it in one
part of the kit's deck that runs flat on one thread, and `make signoff` ended with exit status 0,
6 h 58 min after its start.

No ECO script or metal patch of an earlier release lost its use in this layout: the post-route
stages and both 120 MHz rounds run unchanged on it, so none is kept outside the build.

Earlier releases are recorded in runs/runs.rst: release 1.3 (databases from commit 3c74b19, run
clean-3, not signed off: the clock report's band, skew and spread), release 1.2 (f63fd9b, run
clean-2), release 1.1 (bc62035) and release 1.0 (7ea37ab). The stricter antenna probe (`make
strict-antenna`, not a sign-off check) finds no marker on the release 1.2 GDS (runs antenna-1,
antenna-2) and 22 on the release 1.4 GDS of both revisions (antenna-3, antenna-4, on clean-4b's GDS,
whose layout clean-5's equals):
all are the cumulative rule Ant.b, limit 200, at two gates, an input of the sg13g2_a21oi_1 _37582_
at 200.2 and bank 5's A_DIN[8] inside the SRAM at 202.9 (203.9 at 120 MHz), while sign-off's antenna
check passes (0 nets). The block's GDS carries no fill, and neither sign-off run checks density; on
release 1.4 the kit's density deck finds every global minimum missed (density-2, as density-1 on
release 1.2), and a fill stage of the
block, or the SoC's fill over it, is still to be done (doc/integration.rst).

![Routed msr, release 1.4, run picture-5](runs/final.png)

The picture shows the routed base database of release 1.4 (run picture-5, in clean-4b) over a dimmed supply grid:
the eight 512x64 node banks (grey) in two columns of four at the core's west and east edges, each pair
of bank rows facing a channel with the bank ports' registers and hold buffers (olive and orange), and
the column-sum SRAM below the west column. The spine between the columns holds the surround engine
(red), the upsampler (green), the retinex stage (pink) and the histogram (grey). The south band
carries the pixel path from the west pins to the east pins: video input (purple), luma (blue),
decimator (cyan), restore (brown) and statistics (navy). Clock tree cells are black.

## Targets and results

Figures of the base come from the sign-off run signoff-11 and the own checks own-8, and of the 120
MHz revision from eco120-so-7 and own-eco-8, all in run clean-5, unless another run is named. Slack
is the worst over both modes.

| Target | Specification | Base, 8.680 ns | 120 MHz revision, 8.333 ns |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 8.680 ns and, after ECO, 8.333 ns | setup +0.954 ns (func) and +6.180 ns (shift), TNS 0 | setup +0.607 ns (func), TNS 0; goal period_ns 8.333 met |
| Hold at slow, typical, fast | no negative slack | +0.247, +0.145, +0.080 ns | +0.268, +0.172, +0.093 ns |
| APB clock | 20 ns, asynchronous | passes | passes |
| Scan shift | 40 ns, 8 chains | shift mode passes; own shift simulation passes (chains of 887 and 888 flops, 330 on pclk; run tests-6) | passes |
| Latency | at most 28 clocks, fixed | 24 clocks for every beat (bench) | the same netlist logic (equiv, frozen logic) |
| Throughput | one pixel per clock | pixels_per_clock = 1.0 | 1.0 |
| Outline | 1.6:1 at 52% utilization | 2,612.3 x 1,632.7 um (4,265,130 um2, 1.600:1), 51.5% placed (own-8) | the same die |
| Pins and layers | video west and east, APB and test south, clk south-west; signals Metal1 to Metal5 | floorplan check passes (own-8); routing check passes | pins, pin order and outline frozen |
| Clock insertion | at most 2.7 ns, every clk sink, slow corner with the late derate | latest clk sink 2.417 ns, a register (own-8); mean register arrival 2.189 ns | latest clk sink 2.417 ns (own-eco-8) |
| Clock skew | at most 0.6 ns | register arrivals over 0.431 ns, all clk sinks (SRAM clock pins among them) over 0.544 ns (own-8); the sign-off command's clock checks pass, port skew 0.131 ns (clk) and 0.134 ns (pclk) | register arrivals over 0.432 ns, all clk sinks over 0.544 ns (own-eco-8); sign-off clock checks pass, port skew 0.131 ns |
| Register band | registers within 0.25 ns of the mean (the specification's port budgets) | -0.203 to +0.228 ns at the slow corner, -0.106 to +0.197 ns at the fast (own-8) | -0.203 to +0.229 ns at the slow corner, -0.106 to +0.197 ns at the fast (own-eco-8) |
| SRAM clock offset | 0.15 to 0.35 ns (slow) and 0.06 to 0.35 ns (fast) ahead of the mean | nine of nine inside at both corners, 0.175 to 0.315 ns at the slow (own-8) | nine of nine inside at both corners, 0.175 to 0.315 ns at the slow (own-eco-8) |
| Electrical | Liberty's slew, capacitance and fanout | 0 misses in both modes at every corner (19 of 19 items); worst slew bank 3's A_WEN, 0.502 ns against 0.5952 | 0 misses (19 of 19); bank 3's A_WEN 0.483 ns |
| DRC and LVS | no marker, every pin on its net | DRC 0 markers with the main rules and with the kit's extra rules (extra-15); LVS passes | DRC 0 markers with the main rules and with the extra rules (extra-16); LVS passes |
| Static IR drop | at most 3% per rail | 0.11% (1.27 mV on VDD, 1.36 mV on VSS) | 0.12% (1.32 mV on VDD, 1.42 mV on VSS) |
| Power | workload at the signed-off period | 46.7 mW | 48.6 mW |
| ECO size | at most 4% of the instances changed or moved, no flop added, clock topology kept | - | 125 of 58,519 (0.21%): 125 added; 0 registers added, clock topology unchanged (own-eco-8) |
| ECO rounds | each proved equivalent to the frozen netlist and signed off at 120 MHz | - | round 1: SIGNOFF PASS, 30 checks, setup +0.607 ns, hold +0.080 ns at the fast corner (eco-r1-so-3); round 2, the final database: SIGNOFF PASS, 29 checks (eco120-so-7); equiv and frozen pass in both |
| Size | about 33,000 cells (an estimate); the limits' ceiling of 66,000 | 44,860 logic cells at SECTIONS = 2 | the same logic |
| Hand-off views | Liberty within the notes' tolerance of flat timing | PASS at every corner within 20 ps (views-13) | PASS at every corner within 20 ps (views-13) |

Each run is listed in [runs/runs.rst](runs/runs.rst) with its commit, and the records beside it give
the reports' own lines: runs/electrical_closure.rst (slew, capacitance and fanout),
runs/clock_closure.rst (the clock tree), runs/eco120_round1.rst and runs/eco120_round2.rst (the 120 MHz
ECO of release 1.0), runs/eco120_release11.rst and runs/eco120_release12.rst (the same rounds on the
release 1.1 and 1.2 bases) and
runs/views.rst (the hand-off views).

## What is closed and what is open

Closed: the specification and interface notes, the reference model, the full RTL with the three
mends of release 1.3, the testbench with the trials that show them, constraints for both modes, the
flow from synthesis to GDS with the post-route rounds, the 120 MHz ECO with its rule check and a
sign-off run for each round, the hand-off views of both revisions with their check, scan with its
own shift simulation, the four-state reset simulation, the full-size frame test and the integration
notes. Both revisions and round 1 pass every check of the sign-off command (signoff-11,
eco120-so-7, eco-r1-so-3), both GDS pass the kit's extra DRC rules (extra-15, extra-16), and the
project's clock report passes every target (own-8, own-eco-8), all in one `make signoff` (clean-5).

Open: the density rules (the GDS carries no fill). Known weaknesses: the tree stage's
long-leaf rule passes over a leaf whose net holds a dummy load, and route-retrim catches such a leaf
only once it is measured more than 0.20 ns late; route-drv's SRAM margin (0.8 of the limit) rests on
one net's growth of 21% in a reroute (clean-4), not on a bound for every net, and the 120 MHz rounds,
which route again after their repairs, lay the SRAM nets afresh without measuring them again before
sign-off does. The stricter antenna probe marks two gates up to 3.9 over the cumulative limit of 200
on the release 1.4 GDS (antenna-3, antenna-4); sign-off's antenna check passes them (0 nets), and
the flow has put no diode on either net. The RTL
is frozen at commit 15cc362. The cell count is above the requirement's estimate of 33,000, as the
specification's sizing section explains; the specification's limits set a ceiling of 66,000, which
both revisions meet.

The flow's stages on the routed database each open their own session: route-repair, route-eco (clock
trim and repair on the sign-off command's parasitics), route-trim (a second clock trim of the gated branches), route-retrim (the SRAM clock pins and late leaves, measured again after that trim), route-hold
(setup by sizing, hold and design rules) and route-drv (each slew, capacitance or fanout miss mended
at its driver on the sign-off command's parasitics, and the drivers of SRAM inputs within 0.8 of their
slew limit sized up), then finish. Each stage's database is kept under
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

Each round is proved equivalent to the frozen netlist and signed off at 8.333 ns on its own. Round 1's
database gets the flow's finish step in `build/msr_eco120/round1/` for its GDS, and `make signoff`
runs the whole sign-off command on it (part `eco120_round1`); round 2 goes on from `round1.odb`, and its
finished database is the ECO's final one, which the part `eco120` signs off.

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
| `make eco120-signoff-round1` | round 1's database through the finish step into `build/msr_eco120/round1/`, then the whole sign-off run at 8.333 ns on it |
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
| `make -j 4 signoff` | both revisions to GDS with their views, the sign-off command on the base, on each 120 MHz round and on the 120 MHz database, the extra DRC rules on both GDS, the own scripts and the tests, each part with its own status under `build/verdicts/`; it fails while any part fails (the extra DRC rules take about three and a half hours from each GDS) |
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
