# Quayside-MSR

Quayside-MSR is the multi-scale retinex enhancer of a low-light surveillance camera SoC. It sits
between the demosaic and the scaler, takes 36-bit RGB video at one pixel per clock over AXI4-Stream,
enhances it against three surrounds of log luma computed from the previous frame, restores color
from the previous frame's percentiles, and sends 12-bit linear RGB on after exactly 24 clocks. The
block `msr` is one flat level in IHP SG13G2 with nine SRAMs, closed at a 115.2 MHz pixel clock and
planned for 120 MHz by timing ECO.

![Routed msr, run signoff-2](runs/final.png)

The eight 512x64 node banks stand in two columns of four at the core's west and east edges, facing
two channels whose halves open into the spine between the columns. The spine holds the surround
engine and the bank ports. The column-sum SRAM sits below the west column, and the pixel path runs
along the south band from the west pins to the east pins.

**The block is not signed off.** The last full run (signoff-2) rebuilt every stage in a clean clone,
ran the post-route ECO and the sign-off command. Setup and hold pass in both modes at the slow,
typical and fast corners, and DRC (main and back-end rules), LVS, IR drop, antennas, routing and the
function checks pass. The verdict of the recorded run (signoff-3) is SIGNOFF OPEN. Still open: 7 slew and 4 capacitance limits at the slow corner, the register
band and five SRAM clock offsets on the routed database, and the kit's extra DRC rules, which run
apart from the main run. Each miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 8.680 ns (115.2 MHz) | setup WNS +0.651 ns (func) and +1.041 ns (shift) at the slow corner, TNS 0; hold WNS +0.229 ns slow, +0.120 ns typical, +0.046 ns fast in both modes | signoff-2 |
| Pixel clock after ECO | 8.333 ns (120.0 MHz) | round 1: setup WNS +0.466 ns (slow), TNS 0; hold +0.229 / +0.125 / +0.046 ns (slow, typical, fast); slew and capacitance met; equivalent to the synthesized netlist; 25 instances (0.04%) changed. Hold at the fast corner is 4 ps under the 0.05 ns margin, and no whole sign-off run has been made | eco120-r1 |
| APB clock | 20 ns, asynchronous | passes | signoff-2 |
| Scan shift | 40 ns, 8 chains | shift mode passes; own shift simulation passes on the final netlist (886 to 887 flops, 330 on pclk) | signoff-2 |
| Latency | at most 28 clocks, fixed | 24 clocks for every beat | bench-s2 |
| Throughput | one pixel per clock | pixels_per_clock = 1.0 | signoff-2 |
| Outline | 1.6:1 at 52% utilization | 2,612.0 x 1,632.5 um die (1.600:1), 51.5% placed, 53.6% routed | place-p3, signoff-2 |
| Pins | video west and east, APB and test south, clk south-west | floorplan check passes | signoff-2 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | floorplan check and routing check pass | signoff-2 |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns, registers within 0.25 ns of the mean | 2.431 ns insertion, 0.585 ns register skew; registers -0.209 to +0.376 ns of the mean (missed) | signoff-2 |
| SRAM clock offset | 0.25 to 0.30 ns ahead of the mean | four of nine inside; 0.233 to 0.244 ns on four, 0.502 ns on bank 5 (missed) | signoff-2 |
| Electrical | Liberty's slew, capacitance and fanout | fanout met; 7 slew misses (worst 0.727 ns against 0.595 ns at an SRAM data pin) and 4 capacitance misses (worst 344 fF against 300 fF) at the slow corner | signoff-2 |
| DRC and LVS | no marker, every pin on its net | DRC 0 markers (main and back-end rules), LVS passes | signoff-2 |
| Static IR drop | at most 3% per rail | 0.13% (1.58 mV), fed at the 544 TopMetal2 crossings of each rail | signoff-2 |
| Power | workload at 8.680 ns | 47.4 mW, 21.2 mW of it in the clock network | signoff-2 |
| Size | about 33,000 cells | 44,734 logic cells at SECTIONS = 2; 58,356 placed cells routed | signoff-2 |

Each run is listed in [runs/runs.rst](runs/runs.rst) with its commit, and the records beside it give
the reports' own lines.

## What is closed and what is open

Closed: the specification and interface notes, the reference model, the full RTL, the testbench,
constraints for both modes, the flow from synthesis to GDS with a post-route ECO stage and the
hand-off views, scan with its own shift simulation, the four-state reset simulation, and the
full-size frame test. In run signoff-3 every check of the sign-off command passes but electrical,
which is listed; runs/signoff.csv holds that run's recorded figures.

Open, with their figures in `signoff/pending`: the slew and capacitance limits, the register band and
SRAM clock offsets after routing. The 120 MHz ECO has passed equiv, frozen, slack and electrical in
round 1, but has had no whole sign-off run. The main sign-off run leaves out the kit's
extra DRC rules, as a release run does above 10,000 cells, because they took over two hours on this
die; `make signoff` runs them beside it from `signoff/msr_extra.toml`, and runs/route_eco.rst gives
their result. The cell count is above the plan's estimate, as the sizing record explains.

## 120 MHz ECO

The 120 MHz revision is a timing ECO of the routed 115.2 MHz database, and the frozen design's RTL,
constraints and flow stay as they are. `make eco120` copies `build/msr/6_final.odb` (make variable
`BASE_DB`) into `build/msr_eco120/`, runs the rounds `eco/round1.tcl` and `eco/round2.tcl`, each on the
sign-off command's parasitics of the database before it, and finishes with the flow's own finish step
at 8.333 ns (`eco/finish.tcl`), which writes `build/msr_eco120/6_final.{odb,def,v,gds,spef}`. A round
may only resize and buffer, and legalization moves only the cells that it changed. No register is
added, and the clock tree is left alone. The ECO needs no RTL or test change, so `eco/` holds no patch.

`signoff/msr_eco120.toml` includes the same limits as the base and times the functional mode at
8.333 ns (`clk_period` in the mode's vars, read by `constraints/msr_clocks.sdc`). Its `[frozen]` table
starts from the base database and keeps the ports, the logic apart from sizes and buffers, the clock
tree, the pins and the outline. Its goal holds `period_ns` at 8.333 ns at most.

`scripts/check_eco.tcl` checks the rules that `[frozen]` can't express: at most 4% of the base's
instances changed or moved over all rounds together, no register added or removed, and the clock tree
with the same nets, drivers and sinks, its cells changed in drive strength only. `make eco120-check`
runs it on every round and on the final database. `make eco120-check-fault` builds a database from
the base that splits a clock net with a new buffer, turns a clock buffer into a delay cell, adds a
flop and moves 5% of the cells, and requires all four items to fail (they do: 2,921 instances or
5.00%, one register added, two clock net differences, one clock cell of another function).

| Command | What it does |
|---|---|
| `make eco120` | the rounds and the finish step into `build/msr_eco120/` |
| `make eco120-signoff-round1`, `-round2` | equiv, frozen, slack and electrical on a round's database |
| `make eco120-check`, `make eco120-check-fault` | the ECO rules on every round, and that check on a bad database |
| `make eco120-own-checks` | the clock report, the slack at 8.333 ns and the ECO rules on the ECO database |
| `make eco120-signoff` | the whole sign-off run on the ECO database |

The rounds are described in runs/eco120_round1.rst and runs/eco120_round2.rst.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks and the floorplan and scan check, the early sign-off run, and the four-state reset simulation |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/msr/` |
| `make fullframe` | three 2,688 x 1,520 frames through the RTL against the model |
| `make fourstate`, `make scan-sim` | the project's own reset and scan shift simulations |
| `make handoff`, `make check-views` | the hand-off views of the routed database (`VIEW_DB`, `VIEW_OUT`) and their comparison with flat timing, as the integration notes describe |
| `make signoff` | every stage to GDS, the post-route ECO and the hand-off views, then the sign-off command, its extra DRC rules beside it, and the own scripts |

Stages rerun when the content of their inputs changes. `build/` holds everything generated.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS from
`signoff run signoff/msr.toml` signs the block off. It also uses Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit under `$PDK_ROOT`, with Python 3,
numpy and pytest. `.ci/run` installs what is missing and runs `make test`.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, memories, clocking, floorplan and timing plan
- `doc/interface.rst`: ports, registers and the behaviour at them
- `doc/units.rst`: the units and the signals between them
- `doc/integration.rst`: notes for the SoC's integration
- `doc/design_review.rst`: the design review's cases and what covers each
- `doc/verification.rst`: the bench, its results and known weaknesses
