# Quayside-MSR

Quayside-MSR is the multi-scale retinex enhancer of a low-light surveillance camera SoC. It sits
between the demosaic and the scaler, takes 36-bit RGB video at one pixel per clock over AXI4-Stream,
enhances it against three surrounds of log luma computed from the previous frame, restores color
from the previous frame's percentiles, and sends 12-bit linear RGB on after exactly 24 clocks. The
block `msr` is one flat level in IHP SG13G2 with nine SRAMs, in two revisions: the base at a
115.2 MHz pixel clock (8.680 ns) and a 120.0 MHz revision (8.333 ns) made by timing ECO on the base's
routed database.

## Release 1.3

**Release 1.3 is not signed off.** It mends three pixel-side faults of the RTL, judges the clock
insertion cap on the latest clk sink, and signs off each 120 MHz ECO round on its own. Both
revisions were laid out again from an empty build in a clean clone (run clean-3). The insertion cap
now holds on the latest sink, but the project's clock report misses the register band, the register
skew and the spread of all clk sinks at seven bank-port registers, and the kit's extra DRC rules have
not run on the new GDS. Both stand in `signoff/pending`, and the section below gives the state of
each part.

The RTL mends (commit 15cc362, RTL frozen there):

- A tuser in the clock of the engine's done pulse or in the two clocks after it is now an overrun. The
  upsampler fetches the first line's window columns on that pulse, and a tuser that early had its
  line 0 enhanced with the previous frame's last nodes.
- A done pulse in the clock after a stream error or an overrun no longer sets SURR_VALID, so the first
  two good frames after the error are passed through.
- The reload request after rst_n crosses from a flop that rst_n clears. BUSY reads 0 and a COMMIT is
  taken while rst_n alone is held low, and that commit serves as the reload.

The bench's overrun, stream_errors and pixel_reset runs end with the trials that show each fault.
They fail on the RTL before the mends and pass on it after (runs bench-t1 and bench-t2,
runs/bench_trials.rst). The specification and the interface notes state the overrun threshold, the
reload timing and the bounds that verification needs.

Run clean-3 is `make -j 4 signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record` in a clean clone with an
empty build, started at commit 595c6e7 and fast-forwarded to 3c74b19 (the route-drv change) before
that stage began. No stage that had run has an input that the fast-forward changed. The flow took
about 2 h 25 min to the base GDS. These parts were run and gave:

| Part | Result |
|---|---|
| base | `signoff run signoff/msr.toml`: SIGNOFF PASS, 28 checks (signoff-8); own checks: floorplan check and slack at 8.333 ns pass, clock report fails (own-5, below) |
| eco120 | `signoff run signoff/msr_eco120.toml` on the 120 MHz database (round 2 finished): SIGNOFF PASS, 29 checks (eco120-so-5); ECO rules pass (eco-check-6); clock report fails as on the base (own-eco-5) |
| eco120_round1 | the same configuration on round 1's finished database: SIGNOFF PASS, 30 checks, equiv and frozen among them (eco-r1-so-1) |
| tests | four-state on the RTL and the netlist, scan shift through 8 chains, full-size frames: pass (tests-4) |
| views | views of both revisions within 20 ps of flat timing, worst -18.9 and +19.8 ps, 24 of 24 items (views-10) |
| extra, eco120_extra | the kit's extra DRC rules: stopped on the base GDS (extra-11), not started on the 120 MHz GDS |

The extra DRC run was stopped by hand, which ended that `make` with the base and tests parts done;
the eco120, eco120_round1 and views parts were then run in the same clone by `make signoff-eco120
signoff-eco120-round1` and `make signoff-views`, from the stages that the first command had built.

Open in release 1.3 (`signoff/pending`):

- `clock_report`: at the slow corner the registers lie -0.202 to +0.483 ns around their mean, their
  arrivals spread over 0.685 ns against the specification's 0.6 ns skew, and all clk sinks over
  0.798 ns, all from seven `u_bank_ports.bank_address` registers on one leaf at 2.671 ns (own-5,
  runs/clock_closure.rst, attempt 7). The sign-off command's own clock checks pass on both
  revisions. The fix is a tree-stage or ECO lift of that leaf, then the ECO and both sign-off runs
  again.
- `extra_drc`: the kit's extra DRC rules have no verdict on either release 1.3 GDS (about three and a
  half hours each: `make signoff-extra`, `make signoff-eco120-extra`).

No ECO script or metal patch of release 1.2 lost its use in the new layout: the post-route stages
and both 120 MHz rounds run unchanged on it, so none is kept outside the build.

Earlier releases are recorded in runs/runs.rst: release 1.2 (databases from commit f63fd9b, run
clean-2, both revisions signed off with every part of `make signoff` passing, the clock report
judging the mean register arrival), release 1.1 (bc62035) and release 1.0 (7ea37ab). The stricter
antenna probe (`make strict-antenna`) and the density probe ran on the release 1.2 GDS only (runs
antenna-1, antenna-2 and density-1). The block's GDS carries no fill, and neither sign-off run checks
density; on release 1.2 the kit's density deck found every global minimum missed (density-1), and a
fill stage of the block, or the SoC's fill over it, is still to be done (doc/integration.rst).

![Routed msr, release 1.3, run picture-4](runs/final.png)

The picture shows the routed base database of release 1.3 (run picture-4, in clean-3) over a dimmed supply grid:
the eight 512x64 node banks (grey) in two columns of four at the core's west and east edges, each pair
of bank rows facing a channel with the bank ports' registers and hold buffers (olive and orange), and
the column-sum SRAM below the west column. The spine between the columns holds the surround engine
(red), the upsampler (green), the retinex stage (pink) and the histogram (grey). The south band
carries the pixel path from the west pins to the east pins: video input (purple), luma (blue),
decimator (cyan), restore (brown) and statistics (navy). Clock tree cells are black.

## Targets and results

Figures of the base come from the sign-off run signoff-8 and the own checks own-5, and of the 120 MHz
revision from eco120-so-5 and own-eco-5, all in run clean-3, unless another run is named. Slack is the
worst over both modes.

| Target | Specification | Base, 8.680 ns | 120 MHz revision, 8.333 ns |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 8.680 ns and, after ECO, 8.333 ns | setup +0.954 ns (func) and +6.180 ns (shift), TNS 0 | setup +0.610 ns (func), TNS 0; goal period_ns 8.333 met |
| Hold at slow, typical, fast | no negative slack | +0.254, +0.145, +0.075 ns | +0.280, +0.177, +0.093 ns |
| APB clock | 20 ns, asynchronous | passes | passes |
| Scan shift | 40 ns, 8 chains | shift mode passes; own shift simulation passes (chains of 887 and 888 flops, 330 on pclk; run tests-4) | passes |
| Latency | at most 28 clocks, fixed | 24 clocks for every beat (bench) | the same netlist logic (equiv, frozen logic) |
| Throughput | one pixel per clock | pixels_per_clock = 1.0 | 1.0 |
| Outline | 1.6:1 at 52% utilization | 2,612.3 x 1,632.7 um (4,265,130 um2, 1.600:1), 51.5% placed (own-5) | the same die |
| Pins and layers | video west and east, APB and test south, clk south-west; signals Metal1 to Metal5 | floorplan check passes (own-5); routing check passes | pins, pin order and outline frozen |
| Clock insertion | at most 2.7 ns, every clk sink, slow corner with the late derate | latest clk sink 2.671 ns, a register (own-5); mean register arrival 2.188 ns | latest clk sink 2.671 ns (own-eco-5) |
| Clock skew | at most 0.6 ns | **missed by the project's clock report**: register arrivals over 0.685 ns, all clk sinks over 0.798 ns, at seven bank-port registers (own-5, in `signoff/pending`); the sign-off command's clock checks pass, port skew 0.131 ns | the same miss as the base (own-eco-5); sign-off clock checks pass |
| Register band | registers within 0.25 ns of the mean (the specification's port budgets) | **missed**: -0.202 to +0.483 ns at the slow corner, -0.105 to +0.305 ns at the fast (own-5) | the same miss, -0.202 to +0.483 ns (own-eco-5) |
| SRAM clock offset | 0.15 to 0.35 ns (slow) and 0.06 to 0.35 ns (fast) ahead of the mean | nine of nine inside at the slow corner, 0.178 to 0.315 ns (own-5) | nine of nine inside at the slow corner (own-eco-5) |
| Electrical | Liberty's slew, capacitance and fanout | 0 misses in both modes at every corner (19 of 19 items) | 0 misses (19 of 19) |
| DRC and LVS | no marker, every pin on its net | DRC 0 markers with the main rules (the extra rules not run, `signoff/pending`); LVS passes | DRC 0 markers with the main rules (extra rules not run); LVS passes |
| Static IR drop | at most 3% per rail | 0.11% (1.27 mV on VDD, 1.36 mV on VSS) | 0.12% (1.32 mV on VDD, 1.42 mV on VSS) |
| Power | workload at the signed-off period | 46.8 mW | 48.7 mW |
| ECO size | at most 4% of the instances changed or moved, no flop added, clock topology kept | - | 171 of 58,561 (0.29%): 140 added, 31 moved; 0 registers added, clock topology unchanged (eco-check-6) |
| ECO rounds | each proved equivalent to the frozen netlist and signed off at 120 MHz | - | round 1: SIGNOFF PASS, 30 checks, setup +0.607 ns, hold +0.081 ns (eco-r1-so-1); round 2, the final database: SIGNOFF PASS, 29 checks (eco120-so-5); equiv and frozen pass in both |
| Size | about 33,000 cells (an estimate); the limits' ceiling of 66,000 | 44,860 logic cells at SECTIONS = 2 | the same logic |
| Hand-off views | Liberty within the notes' tolerance of flat timing | PASS at every corner within 20 ps (views-10) | PASS at every corner within 20 ps (views-10) |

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
notes. The base passes every check of the sign-off command (signoff-8).

Open: the register band, register skew and clk spread of the project's clock report on the release
1.3 tree, the kit's extra DRC rules on the release 1.3 GDS, and the density rules (the GDS carries no
fill). route-drv hands a far load of a driver that has no larger size to a sg13g2_buf_8 beside it in
each of its passes, because the old net keeps the sign-off parasitics of its long wire until the
next extraction, so each of the three bank-port nets that needed it now has four such buffers in a
row where one would do (clean-3). The RTL is frozen at commit 15cc362. The cell count is above the
requirement's estimate of 33,000, as the specification's sizing section explains; the
specification's limits set a ceiling of 66,000, which both revisions meet.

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
