# Quayside-MSR

Quayside-MSR is the multi-scale retinex enhancer of a low-light surveillance camera SoC. It sits
between the demosaic and the scaler, takes 36-bit RGB video at one pixel per clock over AXI4-Stream,
enhances it against three surrounds of log luma computed from the previous frame, restores color
from the previous frame's percentiles, and sends 12-bit linear RGB on after exactly 24 clocks. The
block `msr` is one flat level in IHP SG13G2 with nine SRAMs, closed at a 115.2 MHz pixel clock and
planned for 120 MHz by timing ECO.

![Routed msr, run signoff-1](runs/final.png)

The eight 512x64 node banks stand in two columns of four at the core's west and east edges, facing
two channels whose halves open into the spine between the columns. The spine holds the surround
engine and the bank ports. The column-sum SRAM sits below the west column, and the pixel path runs
along the south band from the west pins to the east pins.

**The block is not signed off.** The first full pass reached the GDS and ran the sign-off command
(run signoff-1, commit bc0383a): setup passes in both modes at all corners, LVS, IR drop, antennas,
routing and the function checks pass, but hold misses by 9 ps at the typical corner, 46 slew,
capacitance and fanout limits are broken, and the clock skew and SRAM clock offset are missed on the
routed database. Each miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Pixel clock, slow corner with OCV | 8.680 ns (115.2 MHz) | setup passes in both modes at all corners (WNS +0.563 ns at the slow corner); hold -2.6 ps fast, -9.0 ps typical (missed) | signoff-1 |
| Pixel clock after ECO | 8.333 ns (120.0 MHz) | ECO not started; the routed base has setup WNS +0.216 ns and hold -0.048 ns (fast) at 8.333 ns | signoff-1 |
| APB clock | 20 ns, asynchronous | passes | signoff-1 |
| Scan shift | 40 ns, 8 chains | shift mode passes setup; own shift simulation passes on the final netlist (886 to 887 flops, 330 on pclk) | signoff-1 |
| Latency | at most 28 clocks, fixed | 24 clocks for every beat | bench-s2 |
| Throughput | one pixel per clock | pixels_per_clock = 1.0 | signoff-1 |
| Outline | 1.6:1 at 52% utilization | 2,612.0 x 1,632.5 um die (1.600:1), 51.5% placed, 53.5% routed | place-p3, signoff-1 |
| Pins | video west and east, APB and test south, clk south-west | floorplan check passes | signoff-1 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | floorplan check and routing check pass | signoff-1 |
| Clock insertion and skew | at most 2.7 ns and 0.6 ns | 2.473 ns insertion; 0.807 ns skew on the routed database (missed; 0.299 ns before routing, cts-3) | signoff-1 |
| Static IR drop | at most 3% per rail | 0.13% VDD, 0.12% VSS, fed at the 544 TopMetal2 crossings of each rail | signoff-1 |
| Size | about 33,000 cells | 44,692 logic cells at SECTIONS = 2; 58,310 placed cells routed | synth-s2, signoff-1 |

Each run is listed in [runs/runs.rst](runs/runs.rst) with its commit, and the records beside it give
the reports' own lines.

## What is closed and what is open

Closed: the specification and interface notes, the reference model, the full RTL, the testbench,
constraints for both modes, the flow from synthesis to GDS and the hand-off views, scan with its own
shift simulation, the four-state reset simulation, and the full-size frame test. In the sign-off run
the lock, design, size, structure, bench, coverage, mutants, equiv, rtl, gatesim, crossings,
placement, macros, grid, antenna, routing, parasitics, power, IR and LVS checks pass.

Open, with their figures in `signoff/pending`: hold at the fast and typical corners, the slew,
capacitance and fanout limits, the clock skew and SRAM clock offset after routing, and the 120 MHz
ECO. The cell count is above the plan's estimate, as the sizing record explains. The DRC result of
signoff-1 is given in runs/route_repair.rst.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks and the floorplan and scan check, the early sign-off run, and the four-state reset simulation |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/msr/` |
| `make fullframe` | three 2,688 x 1,520 frames through the RTL against the model |
| `make fourstate`, `make scan-sim` | the project's own reset and scan shift simulations |
| `make signoff` | every stage to GDS and the hand-off views, then the sign-off command and the own scripts |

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
