Clock trim and ECO on the routed database
=========================================

The clean clone of this session (runs cts-4 to signoff-2) rebuilt every stage from the committed
files. Placement, the tree, global and detailed routing and the post-route repair gave the same figures
as cts-3, grt-3, route-2 and the repair of signoff-1, so the flow repeats at its fixed thread counts::

    cts: after repair, setup WNS 0.449 ns TNS 0.000 ns (slow), hold WNS 0.061 ns TNS 0.000 ns (fast), hold WNS 0.131 ns (slow)
    route: after incremental repair, setup WNS -0.149 ns (slow), hold WNS 0.031 ns (fast), 0.116 ns (slow)
    route: 0 router violations after detailed routing
    route: 33 nets, 46 pins break the antenna rules after detailed routing
    route_repair: after repair, setup WNS 0.563 ns TNS 0.000 ns (slow), hold WNS 0.017 ns (fast), 0.076 ns (slow), 27 slew, capacitance or fanout faults

The repair stage's figures rest on the flow's own extraction, with nominal capacitance and no via
resistance. Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one and sets
the kit's via resistances, and on its parasitics the same database read setup +0.311 ns, hold
+0.047 ns (slow), +0.018 ns (typical) and +0.013 ns (fast), with 48 slew, capacitance or fanout faults.

Clock skew after routing
------------------------

signoff-1 measured 0.807 ns of register skew on the routed database against 0.299 ns before routing.
Arrivals at the slow corner, grouped by the gated branch above each register, on the cts-4 tree with
estimated parasitics and on the route-3 database with sign-off's parasitics:

+--------------------------------------+---------------------+---------------------+
| Branch (registers)                   | cts-4, estimated    | route-3, extracted  |
+======================================+=====================+=====================+
| bank 5 capture (64)                  | within +0.10 ns     | +0.58 to +0.62 ns   |
+--------------------------------------+---------------------+---------------------+
| bank 4 capture (64)                  | within +0.10 ns     | +0.51 to +0.52 ns   |
+--------------------------------------+---------------------+---------------------+
| banks 0 to 3, 6, 7 capture (64 each) | within +0.11 ns     | +0.25 to +0.44 ns   |
+--------------------------------------+---------------------+---------------------+
| upsampler column (105)               | +0.07 to +0.09 ns   | +0.30 to +0.34 ns   |
+--------------------------------------+---------------------+---------------------+
| every other register                 | -0.16 to +0.14 ns   | -0.26 to +0.37 ns   |
+--------------------------------------+---------------------+---------------------+

The clock path of a bank 5 capture register shows where the time goes. Each capture gate
(sg13g2_slgcp_1) drives the two roots of its branch, 100 to 400 um apart along the bank's pin edge,
and the nets before it were routed longer than estimated::

    estimated                                   extracted
    Cap    Slew   Delay  Time                   Cap    Slew   Delay  Time
    0.107  0.059  0.126  1.412 delaybuf_2_clk/X 0.319  0.115  0.133  1.570
    0.006  0.039  0.150  1.578 clock_gate_delay 0.007  0.052  0.263  1.980
    0.055  0.352  0.384  1.962 u_capture_gate   0.097  0.617  0.574  2.555
    0.170  0.097  0.275  2.237 clkbuf_0_...     0.229  0.132  0.344  2.909
    0.027  0.035  0.146  2.407 clkbuf_4_4__f    0.032  0.040  0.175  3.140

The trunk nets, with their double-width rule, came out within 30% of the estimate. The tree's leaf
and branch nets carried 1.3 to 3 times the estimated capacitance, and the gates' weak outputs turned
that into 0.2 to 0.35 ns of extra delay each. The gate delays of the nine late branches were 0.40 to
0.72 ns, against 0.38 to 0.43 ns estimated. The SRAM clock pins, fed over long wires from their strong
source buffers, lost lead in the same way: -0.08 to 0.23 ns against 0.25 to 0.30.

Fix
---

An estimate cannot foresee which clock nets the router will lengthen, so the tree is trimmed on the
routed database from sign-off's own parasitics, in the ECO stage (flow/lib/clock_trim.tcl,
flow/lib/route_eco.tcl):

- A clock gate whose own delay exceeds 0.30 ns and whose branch is late gets an sg13g2_buf_16 beside
  it, which takes over the gate's loads, so the gate drives one short wire.
- The delay chains in front of the gates and the SRAM clock pins are resized from the measured error,
  with the same table of chain cells as the tree stage.
- The stage runs in two rounds, each on sign-off's parasitics of the database before it. The first
  trims the clock and repairs slew, capacitance and fanout. The second leaves the clock, repairs hold
  at the slow, typical and fast corners (margin 0.02 ns, setup margin 0.1 ns) and the electrical
  limits again, and only it inserts diodes, because each diode round routes the 1,500 nets with
  unreadable wires again (about nine minutes).

A first version ran three rounds, two of them trimming. Its second trim took out the chains in front
of five gates, and global_route -end_incremental then stopped with signal 11 after legalization::

    route_eco: clock round 2, mean register arrival 2.481 ns, 13 branches late and 0 early by more than 0.08 ns, 11 changes
    route_eco: 58312 cells held while legalizing
    Signal 11 received

That run's second measurement shows what one trim round gained: the late branches fell from +0.61 ns
(bank 5) to +0.30 ns, the column branch from +0.32 to +0.22 ns, 48 slew, capacitance and fanout
faults fell to 15, and hold at the fast corner stood at +0.006 ns. The stage now trims once, so the
second trim round's gain is not taken, and the crash is not diagnosed further.

Result
------

The ECO stage (eco-1, commit 8dc3c04) took 2,608 s. Its own lines::

    route_eco: round 1, measured on 5_2_repair.odb, setup WNS 0.311 ns TNS 0.000 ns (slow), hold 0.047 ns (slow), hold 0.018 ns (typ), hold 0.013 ns (fast), 48 slew, capacitance or fanout faults
    route_eco: clock round 1, mean register arrival 2.527 ns, 11 branches late and 0 early by more than 0.08 ns, 17 changes
    route_eco: round 2, measured on 5_3_eco_round1.odb, setup WNS 0.311 ns TNS 0.000 ns (slow), hold 0.175 ns (slow), hold 0.078 ns (typ), hold 0.006 ns (fast), 15 slew, capacitance or fanout faults
    route_eco: round 1, 0 router violations, 0 nets break the antenna rules

Nine gates got a buffer of their own, and seven SRAM chains and the engine gate's chain were resized.
`make signoff` then ran in the same clone (signoff-2, commit 24ab231). The project's clock report
and the sign-off command, before and after the ECO:

+---------------------------------------+----------------------------+----------------------------+
| Figure                                | signoff-1 (no ECO)         | signoff-2                  |
+=======================================+============================+============================+
| Hold WNS, fast / typical / slow       | -0.003 / -0.009 / -        | +0.046 / +0.120 / +0.229   |
+---------------------------------------+----------------------------+----------------------------+
| Setup WNS, slow, func / shift         | passes                     | +0.651 / +1.041 ns         |
+---------------------------------------+----------------------------+----------------------------+
| Slew, capacitance, fanout misses      | 28, 13, 5                  | 7, 4, 0                    |
+---------------------------------------+----------------------------+----------------------------+
| Register skew                         | 0.807 ns                   | 0.585 ns                   |
+---------------------------------------+----------------------------+----------------------------+
| Registers around the mean             | -0.247 to +0.559 ns        | -0.209 to +0.376 ns        |
+---------------------------------------+----------------------------+----------------------------+
| SRAM pins ahead of the mean           | -0.037 to 0.268 ns, 7 out  | 0.233 to 0.502 ns, 5 out   |
+---------------------------------------+----------------------------+----------------------------+
| Insertion delay                       | 2.473 ns                   | 2.431 ns                   |
+---------------------------------------+----------------------------+----------------------------+
| Standard cells, area                  | 58,310, 935,969 um2        | 58,356, 936,613 um2        |
+---------------------------------------+----------------------------+----------------------------+

Still open after signoff-2:

- 7 slew and 4 capacitance misses at the slow corner. The worst are the shared write data nets of
  banks 0 and 2 (A_DIN[40] at 0.727 ns against 0.595 ns) and an engine register's output at 342 fF.
  repair_design ran in both rounds on sign-off's parasitics and left them. It sizes its buffers on
  the global router's estimate of the changed nets, which reads lower than extraction. An explicit
  buffer at each such driver, sized from the extracted load, has not been tried.
- The register band and five SRAM offsets. One trim round took the late branches from +0.61 to about
  +0.3 ns, and the second round that would have taken the rest crashed the router. Bank 5's SRAM
  chain was taken out in the first round (lead -0.08 ns) and is now 0.50 ns ahead.
- The main run left out the kit's extra DRC rules. Their run on the same GDS had four of its six tiles
  still running when this record was written; tiles 1 and 2 ended with no marker.
- The record check had no row in runs/signoff.csv. signoff-3 ran the command again on the same
  database with --record, after the stale slack row was taken out, and gave SIGNOFF OPEN with only
  electrical open.
