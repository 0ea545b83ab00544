Clock tree closure
==================

The routed database of run signoff-2 missed three of the clock targets on sign-off's parasitics
(run clock-s2): the registers lay from -0.223 to +0.407 ns around their mean at the slow corner, all
clk sinks spread over 0.886 ns, and bank 5's SRAM clock led the mean by 0.478 ns. The late registers
were the bank capture branches and the upsampler's column branch, whose weak sg13g2_slgcp_1 gates
drove long routed nets.

Attempt 1: trim on the routed database
--------------------------------------

Run eco-1 trimmed the chains in front of the gates and the SRAM pins from sign-off's parasitics and
gave the nine late gates a sg13g2_buf_16 each. Register skew fell from 0.807 to 0.585 ns, but the band
and the SRAM offsets stayed outside (signoff-2, runs/route_eco.rst).

Attempt 2: gate buffers and a calibrated estimate in the tree stage
-------------------------------------------------------------------

Run cts-5 builds the same buffers in the tree stage for the 16 gates with 32 or more registers, and
balances on the placement estimate with the clock capacitance scaled by 1.13, the ratio of sign-off's
extraction to the tree stage's estimate summed over the 1,594 tree nets of signoff-2. Giving all 83
gates a buffer made 33 of the histogram's small branches late by up to 0.15 ns with no way back up
their full leaf nets, so the bins keep the bare gate. The tree stage then balanced every branch but
one within 0.06 ns::

    clock: 16 clock gates drive their branches through sg13g2_buf_16
    clock: gated branch pass 3, 1 of 83 branches more than 0.06 ns off the ungated mean 2.444 ns

After routing the gates of banks 4 and 5 and the upsampler's column gate were still 0.32 to 0.41 ns
late (route-eco, first measurement). The clock path of a bank 4 capture register and of its SRAM
clock at the slow corner, on the scaled estimate of cts-5 and on sign-off's parasitics of the
repair-3 database, shows why::

    estimated                                        extracted
    Cap    Delay  Time                               Cap    Delay  Time
    0.327  0.286  1.558 clkbuf_leaf_1_clock_trunk_net_3  0.503  0.302  1.583
    0.007  0.229  1.786 clock_gate_delay_4_0         0.008  0.568  2.151
    0.109  0.170  1.552 sram_clock_source_4          0.298  0.229  1.633
    0.004  0.161  1.712 sram_clock_4_0               0.005  0.374  2.007

The leaf net clkbuf_leaf_1 feeds gates and SRAM source buffers across the bank block, and its wires
and those from the SRAM source buffers run over the SRAMs on Metal5, where they carried 1.5 to 2.7
times their estimated capacitance. The gate buffers removed the weak-gate part of the error, and the
wire part stayed.

Attempt 3: a second trim in a session of its own
------------------------------------------------

Run trim-1 (stage route-trim) measures the trimmed database again and feeds each gate that is still
late with an empty chain from the input of its driving buffer, one level up the tree. It moved four
gates (banks 4 and 6 and two histogram bins) and resized six SRAM chains. On its database, with
sign-off's parasitics:

+---------------------------------+---------------------+---------------------+
| Figure                          | clock-s2 (signoff-2)| trim-1              |
+=================================+=====================+=====================+
| Insertion, slow / fast          | 2.481 / 1.143 ns    | 2.488 / 1.147 ns    |
+---------------------------------+---------------------+---------------------+
| Registers around the mean, slow | -0.223 to +0.407 ns | -0.217 to +0.349 ns |
+---------------------------------+---------------------+---------------------+
| Registers around the mean, fast | -0.108 to +0.267 ns | -0.107 to +0.225 ns |
+---------------------------------+---------------------+---------------------+
| Register skew, slow             | 0.630 ns            | 0.566 ns            |
+---------------------------------+---------------------+---------------------+
| All clk sinks, slow             | 0.886 ns            | 0.659 ns            |
+---------------------------------+---------------------+---------------------+
| SRAM leads inside the window,   | 8 of 9              | 6 of 9              |
| slow                            |                     |                     |
+---------------------------------+---------------------+---------------------+

The fast corner now meets every register target. At the slow corner the register skew passes, one
branch is still 0.099 ns beyond the band, and the SRAM chains overshot: the column-sum SRAM went
from a lead of 0.497 ns to -0.151 ns for a chain that the table puts at 0.23 ns. A chain cell at the
end of a long wire from its source buffer is much slower than the table, which was measured on short
nets at the tree stage.

The closing database
--------------------

The rebuild in an empty build (runs rebuild-1 to drv-1) repeated trim-1's clock to the picosecond
(run clock-t2), and route-hold and route-drv left the tree alone. The project's clock report on the
closing database with the parasitics of run signoff-4 (make own-checks)::

    PASS  clk insertion      2.488 ns from the clk pin to the mean register arrival (at most 2.7)
    FAIL  clk register band  registers from -0.217 to +0.348 ns of the mean (within 0.25)
    PASS  clk skew           register arrivals spread over 0.565 ns, 2.272 to 2.837 (at most 0.6)
    FAIL  SRAM offset        g_bank[4].u_bank.u_sram.u_macro/A_CLK at 2.369 ns, 0.119 ns ahead of the mean (0.15 to 0.35)
    FAIL  SRAM offset        g_bank[6].u_bank.u_sram.u_macro/A_CLK at 2.384 ns, 0.105 ns ahead of the mean (0.15 to 0.35)
    FAIL  SRAM offset        u_colsum.u_macro/A_CLK at 2.635 ns, -0.147 ns ahead of the mean (0.15 to 0.35)
    FAIL  clk spread         SRAM pins and registers spread over 0.657 ns (at most 0.6)

At the fast corner the register band (-0.107 to +0.225 ns), skew (0.332 ns) and spread (0.379 ns)
pass, and banks 0, 2, 4 and 6 and the column-sum SRAM lead by 0.057, 0.056, 0.017, 0.005 and -0.136
ns against the fast window's 0.06 to 0.35 ns. The sign-off command's own clock check passes on the
same database (run signoff-4: port skew 0.114 ns at the slow corner, clock skew 0.535 ns).

Where the late arrivals come from
---------------------------------

Run clock-f1 traced the clock paths on the closing database with the slow parasitics of signoff-4
(cell, arrival at its output, input slew, the net it drives and the driver's place in um)::

    u_colsum.u_macro/A_CLK        sram_clock_m6_r2_1   sg13g2_buf_2   at 2.635 slew 0.190  (87, 435)
    sram_clock_m6_r2_1/A          sram_clock_m6_r2_0   sg13g2_buf_4   at 2.424 slew 0.054  (86, 427)
    sram_clock_m6_r2_0/A          sram_clock_source_0  sg13g2_buf_16  at 2.135 slew 0.392  (586, 1323)
    sram_clock_source_0/A         clkbuf_leaf_1_...    sg13g2_buf_16  at 1.757 slew 0.138  (574, 1327)

    bank_address[16]_reg/CLK      clkbuf_leaf_146_...  sg13g2_buf_16  at 2.837 slew 0.055  (2185, 1342)
    clkbuf_leaf_146_.../A         clkbuf_7_95__f_...   sg13g2_buf_16  at 2.578 slew 0.422  (2177, 567)

- The source buffers of banks 0, 2, 4 and 6 and of the column-sum SRAM all stand at about (586, 1327),
  at the top of the west column, because the tree stage asks for a source net that leads the mean by
  0.275 + 0.15 + 0.42 ns (lead, source buffer and the least chain), and only that leaf net and its
  twin at the top of the east column lead by that much. Their wires then run 500 to 1,400 um down
  and across the SRAM column, and the first chain cell at the end of such a wire sees 0.39 ns of
  input slew: the column-sum SRAM's sg13g2_buf_4 took 0.289 ns and its sg13g2_buf_2 0.211 ns, against
  0.125 and 0.105 ns in the chain table, so route-trim's chain of 0.23 ns took 0.64 ns.
- The latest registers, the bank address registers in the north-east channel, hang on a leaf buffer
  fed over a 775 um wire up the east column from (2177, 567); its input slew is 0.422 ns and the leaf
  buffer takes 0.255 ns, so that leaf arrives about 0.1 ns beyond the band.

The next attempt follows from this: source each SRAM from an ungated tree net in its own channel,
which needs a shorter least chain (the derived window of 0.15 to 0.35 ns leaves room for the coarser
steps of short chains), and feed the north-east bank-port leaves from a tree net in that channel
rather than across the column. Both are tree-stage changes and need a rebuild from the tree.

Attempt 4: SRAM sources with no least chain (trial in a scratch copy)
----------------------------------------------------------------------

Run tree-try-1 rebuilt the tree stage in a scratch copy of the project, outside the repository, on
the same placement, with one change in the tree stage: the least chain of 0.42 ns is 0, so an SRAM
clock may be fed from any ungated tree net that leads the mean by the target and the source buffer.
The tree stage then fed banks 4 and 6 and the column-sum SRAM from a level-3 net of the register
tree with no chain, banks 5 and 7 from a leaf net with none or one cell, and banks 0 to 3 as before::

    clock: u_colsum.u_macro/A_CLK fed from clknet_3_0_0_clock_trunk_net_3_regs through sg13g2_buf_16 and {}, 0.258 ns ahead of the mean 2.448 ns
    clock: g_bank\[4\].u_bank.u_sram.u_macro/A_CLK fed from clknet_3_0_0_clock_trunk_net_3_regs through sg13g2_buf_16 and {}, 0.183 ns ahead of the mean 2.448 ns

After detailed routing, before any trim, the project's clock report with the kit's nominal extraction
put all nine SRAM leads inside the slow window, against five outside on the released flow's own
5_route.odb (run clock-r5):

+-----------------------------+---------------------------+---------------------------+
| Figure, slow corner,        | Released tree stage       | Least chain 0             |
| 5_route.odb, nominal RC     | (clock-r5)                | (tree-try-1)              |
+=============================+===========================+===========================+
| SRAM leads                  | -0.048 to +0.212 ns       | +0.156 to +0.345 ns       |
+-----------------------------+---------------------------+---------------------------+
| SRAMs inside 0.15 to 0.35   | 4 of 9                    | 9 of 9                    |
+-----------------------------+---------------------------+---------------------------+
| Registers around the mean   | -0.221 to +0.375 ns       | -0.232 to +0.364 ns       |
+-----------------------------+---------------------------+---------------------------+
| All clk sinks               | 0.597 ns                  | 0.709 ns                  |
+-----------------------------+---------------------------+---------------------------+

The source buffers of banks 4 and 6 and the column-sum SRAM still stand 380 to 730 um from their
pins (at about (581, 330) um), but no chain cell sits at the end of those wires, which is where the
released tree lost its estimate. The register band is unchanged, since the change touches only the
SRAM feeds, and the spread grows with the earlier SRAM pins.

The trial then ran the released flow's route-repair, route-eco and route-trim stages on that route.
With short chains at the SRAM pins the two trims now land where their table says. The project's clock
report on its route-trim database with that database's sign-off parasitics (run tree-try-1), against
the released database (own-1)::

    PASS  SRAM offset        g_bank[4].u_bank.u_sram.u_macro/A_CLK at 2.231 ns, 0.246 ns ahead of the mean (0.15 to 0.35)
    PASS  SRAM offset        g_bank[6].u_bank.u_sram.u_macro/A_CLK at 2.210 ns, 0.267 ns ahead of the mean (0.15 to 0.35)
    PASS  SRAM offset        u_colsum.u_macro/A_CLK at 2.151 ns, 0.326 ns ahead of the mean (0.15 to 0.35)
    FAIL  clk register band  registers from -0.213 to +0.314 ns of the mean (within 0.25)
    FAIL  clk spread         SRAM pins and registers spread over 0.640 ns (at most 0.6)

+---------------------------------+---------------------+---------------------+
| Figure                          | Release (own-1)     | tree-try-1, after   |
|                                 |                     | route-trim          |
+=================================+=====================+=====================+
| Insertion, slow / fast          | 2.488 / 1.147 ns    | 2.477 / 1.139 ns    |
+---------------------------------+---------------------+---------------------+
| Registers around the mean, slow | -0.217 to +0.348 ns | -0.213 to +0.314 ns |
+---------------------------------+---------------------+---------------------+
| Registers around the mean, fast | -0.107 to +0.225 ns | -0.103 to +0.198 ns |
+---------------------------------+---------------------+---------------------+
| Register skew, slow             | 0.565 ns            | 0.527 ns            |
+---------------------------------+---------------------+---------------------+
| All clk sinks, slow / fast      | 0.657 / 0.379 ns    | 0.640 / 0.354 ns    |
+---------------------------------+---------------------+---------------------+
| SRAM leads inside the window,   | 6 / 4 of 9          | 9 / 9 of 9          |
| slow / fast                     |                     |                     |
+---------------------------------+---------------------+---------------------+

Every SRAM lead and every fast-corner target passes in the trial; at the slow corner the register
band misses by 64 ps and the spread by 40 ps, both at the late registers that the east-column wire
feeds. Setup at the route-trim database read +0.420 ns and fast hold +0.039 ns on sign-off's
parasitics before route-hold (the stage's own measurement). The trial went on through route-hold,
route-drv and finish, and the sign-off command passed on its final database in the scratch copy
(run tree-try-2: SIGNOFF PASS, 29 checks, setup +0.689 ns, hold +0.079 ns). On that database the
clock report misses only the slow band (-0.213 to +0.307 ns) and the slow spread (0.633 ns).

The trial is not the release: it ran outside the repository, and the release's databases would have
had to be rebuilt from the tree, signed off and taken through the ECO again in the time that was left.
It is the next step for the tree stage, together with a tree net in the north-east channel for the
bank-port leaves that the east-column wire now feeds.

Attempt 5: the trial's tree stage and the north-east leaves, in the release flow
--------------------------------------------------------------------------------

Commit bc62035 took attempt 4 into flow/msr/clock.tcl (no least chain) and added one rule to the
tree stage: a register leaf whose input wire is longer than 600 um is fed from the input of its
driver, one buffer earlier. On the unchanged placement the tree stage applied it to the two
north-east bank-port leaves that the east-column wire had made the latest registers in tree-try-2::

    clock: clkbuf_leaf_145_clock_trunk_net_3_regs fed from clknet_5_23_0_clock_trunk_net_3_regs, one buffer earlier, in place of 771 um from clkbuf_7_94__f_clock_trunk_net_3_regs
    clock: clkbuf_leaf_146_clock_trunk_net_3_regs fed from clknet_5_23_0_clock_trunk_net_3_regs, one buffer earlier, in place of 786 um from clkbuf_7_95__f_clock_trunk_net_3_regs
    clock: 2 register leaves with input wires over 600.0 um fed one buffer earlier

The whole flow then ran from an empty build in a clean clone, as ``make -j 3 signoff`` (run clean-1).
After detailed routing, before any trim, the kit's nominal extraction (run clock-n1) no longer lists
those leaves among the registers more than 0.2 ns late; the late ones are the gated capture branches
of banks 4 and 5 (up to +0.354 ns), which route-eco and route-trim then trim. On the final database
with the sign-off command's parasitics (run own-2, ``make own-checks`` inside clean-1)::

    FAIL  clk register band  registers from -0.211 to +0.251 ns of the mean (within 0.25)
    PASS  clk skew           register arrivals spread over 0.461 ns, 2.276 to 2.738 (at most 0.6)
    FAIL  SRAM offset        g_bank[0].u_bank.u_sram.u_macro/A_CLK at 2.350 ns, 0.137 ns ahead of the mean (0.15 to 0.35)
    FAIL  SRAM offset        g_bank[2].u_bank.u_sram.u_macro/A_CLK at 2.360 ns, 0.127 ns ahead of the mean (0.15 to 0.35)
    FAIL  SRAM offset        g_bank[7].u_bank.u_sram.u_macro/A_CLK at 2.450 ns, 0.038 ns ahead of the mean (0.15 to 0.35)
    PASS  clk spread         SRAM pins and registers spread over 0.576 ns (at most 0.6)

+---------------------------------+---------------------+---------------------+---------------------+
| Figure                          | Release 1.0 (own-1) | tree-try-2, final   | Release 1.1 (own-2) |
+=================================+=====================+=====================+=====================+
| Insertion, slow / fast          | 2.488 / 1.147 ns    | 2.477 / 1.139 ns    | 2.487 / 1.145 ns    |
+---------------------------------+---------------------+---------------------+---------------------+
| Registers around the mean, slow | -0.217 to +0.348 ns | -0.213 to +0.307 ns | -0.211 to +0.251 ns |
+---------------------------------+---------------------+---------------------+---------------------+
| Registers around the mean, fast | -0.107 to +0.225 ns | -0.103 to +0.194 ns | -0.103 to +0.165 ns |
+---------------------------------+---------------------+---------------------+---------------------+
| Register skew, slow             | 0.565 ns            | 0.520 ns            | 0.461 ns            |
+---------------------------------+---------------------+---------------------+---------------------+
| All clk sinks, slow / fast      | 0.657 / 0.379 ns    | 0.633 / 0.350 ns    | 0.576 / 0.321 ns    |
+---------------------------------+---------------------+---------------------+---------------------+
| SRAM leads inside the window,   | 6 / 4 of 9          | 9 / 9 of 9          | 6 / 8 of 9          |
| slow / fast                     |                     |                     |                     |
+---------------------------------+---------------------+---------------------+---------------------+

The leaf rule did what it was for: the spread of all clk sinks passes at both corners, and the
register band misses by 1 ps at the slow corner. Three SRAM leads fell out of the slow window, and
run clock-n2 traced both causes on the route-trim database with that database's sign-off
parasitics, against its input (5_3_eco.odb) with its own:

- Bank 7: route-trim measured a lead of 0.335 ns, inside the window but 0.06 ns above the trim's aim
  of 0.275 ns, and gave the pin a chain of one sg13g2_buf_2 where it had none. With no old chain to
  take the place of, the trim puts the new cell at the SRAM instance's origin, (1795, 582) um, not at
  its clock pin, so the sg13g2_buf_2 drives the long wire to the pin: 0.438 ns of slew at A_CLK and
  0.32 ns for a cell that the table puts at 0.105 ns. The lead fell to 0.038 ns.
- Banks 0 and 2: route-trim fed bank 4's capture gate from the input of its driver, delaynet_10_clk,
  after it had measured the SRAM pins. The gate's wire from (1140, 987) um loads that net, the input
  slew of clkbuf_leaf_1_clock_trunk_net_3 below it rose from 0.160 to 0.289 ns and its arrival by
  0.087 ns, and the SRAM source buffers of banks 0 and 2, two levels below, arrive 0.126 ns later.
  Both leads fell from about 0.26 to 0.13 ns.

Both are faults of the routed trim, not of the tree stage: the first a placement rule for a chain
that did not exist before, the second an order in which a change is made after the pins that it
moves were measured. Fixing them needs a rerun from route-trim, then the sign-off run, the ECO and
the extra DRC rules again (over three hours for the last), which did not fit beside the release
1.1 runs.

Attempt 6: the SRAM pins measured again after the lifts, in the release flow
----------------------------------------------------------------------------

Commit 5283861 splits the routed trim in two sessions. route-trim (flow/lib/route_trim.tcl) trims the
gated branches and feeds the late gates one level up, as before, and writes 5_4_1_trim.odb. A new
stage, route-retrim (flow/lib/route_retrim.tcl), opens that database, reads its own sign-off
parasitics and measures every arrival again, so the lifts' load on the nets that they joined is seen
before any SRAM chain is sized. There:

- each SRAM pin is judged against the specification's slow window, 0.15 to 0.35 ns ahead of the
  mean; a pin 0.02 ns or more inside it stays, any other takes the chain whose expected lead lies
  nearest the window's centre, 0.25 ns;
- a pin with no chain at it gets its chain in front of its strong source buffer, beside the tree
  net, not at the SRAM's origin; there a sg13g2_buf_2 is counted at 0.17 ns, the delay that such a
  cell took when routed (0.155 ns for the cell and 0.016 ns more in the source buffer behind it, banks
  5 and the column sum on 5_4_1_trim.odb), not at the table's 0.105 ns, which holds for a cell that
  drives the SRAM pin itself (0.114 ns measured);
- gated branches are trimmed once more by chains alone, with no lift;
- a register leaf whose register comes more than 0.20 ns after the mean loses the tree builder's
  dummy loads on its own net and on the net that feeds it, and takes the size among sg13g2_buf_16, 8,
  4 and 2 that times its latest register earliest on the same parasitics.

route-eco (round 1) uses the same placement in front of the source buffer for a new SRAM chain, since
it shares flow/lib/clock_trim.tcl; its table delays are unchanged, and route-retrim corrects what
they miss.

Two earlier versions of route-retrim ran first on the same 5_4_1_trim.odb and were stopped at the
hold stage. The first (run retrim-try-1) aimed every SRAM pin at 0.275 ns with 0.02 ns of
tolerance and the table's delays: it took the front chains of bank 5 and the column sum out again
(measured leads 0.171 and 0.160 ns), which would have left both about 0.36 ns ahead, outside the
window. The second (retrim-try-2) had the window rule and removed the dummy load on the late leaf's
own net only; on its database with the hold stage's sign-off parasitics every SRAM lead passed and
the register band still read +0.251 ns, since the dummy load had given the leaf's two registers 3
ps. The dummy load on the net above (7 ps) and the smaller leaf buffer (6 to 8 ps), both timed in a
session on that database, went into the third version (retrim-1), whose log reads::

    route_retrim: u_bank_ports.bank_address[17]_reg/CLK 0.255 ns after the mean, dummy load clkload138 (sg13g2_buf_16) on clknet_leaf_147_clock_trunk_net_3_regs goes
    route_retrim: u_bank_ports.bank_address[17]_reg/CLK 0.255 ns after the mean, dummy load clkload23 (sg13g2_buf_16) on clknet_7_95__leaf_clock_trunk_net_3_regs goes
    route_retrim: g_bank\[0\].u_bank.u_sram.u_macro/A_CLK lead 0.138 ns, chain {sg13g2_dlygate4sd1_1 sg13g2_buf_2} at the pin becomes {sg13g2_dlygate4sd1_1}, expected lead 0.243 ns
    route_retrim: g_bank\[2\].u_bank.u_sram.u_macro/A_CLK lead 0.128 ns, chain {sg13g2_dlygate4sd1_1 sg13g2_buf_2} at the pin becomes {sg13g2_dlygate4sd1_1}, expected lead 0.233 ns
    route_retrim: g_bank\[7\].u_bank.u_sram.u_macro/A_CLK lead 0.348 ns, chain {} in front of sram_clock_source_1 becomes {sg13g2_buf_2}, expected lead 0.178 ns
    route_retrim: u_colsum.u_macro/A_CLK lead 0.160 ns, chain {sg13g2_buf_2} in front of sram_clock_source_0 becomes {}, expected lead 0.330 ns
    route_retrim: clkbuf_leaf_147_clock_trunk_net_3_regs latest register at {sg13g2_buf_16 2.725, sg13g2_buf_8 2.719, sg13g2_buf_4 2.752, sg13g2_buf_2 2.728} ns, takes sg13g2_buf_8
    route_retrim: 8 chain changes, 3 dummy loads removed, 3 late leaves resized

The flow then ran on through route-hold, route-drv and finish, and the sign-off run and the own
checks followed in ``make -j 3 signoff`` (run release12-1). On the final database with the sign-off
command's parasitics (run own-3)::

    PASS  clk insertion      2.484 ns from the clk pin to the mean register arrival (at most 2.7)
    PASS  clk register band  registers from -0.208 to +0.248 ns of the mean (within 0.25)
    PASS  clk skew           register arrivals spread over 0.456 ns, 2.276 to 2.732 (at most 0.6)
    PASS  SRAM offset        g_bank[0].u_bank.u_sram.u_macro/A_CLK at 2.236 ns, 0.248 ns ahead of the mean (0.15 to 0.35)
    PASS  SRAM offset        g_bank[2].u_bank.u_sram.u_macro/A_CLK at 2.239 ns, 0.245 ns ahead of the mean (0.15 to 0.35)
    PASS  SRAM offset        g_bank[5].u_bank.u_sram.u_macro/A_CLK at 2.315 ns, 0.169 ns ahead of the mean (0.15 to 0.35)
    PASS  SRAM offset        g_bank[7].u_bank.u_sram.u_macro/A_CLK at 2.299 ns, 0.186 ns ahead of the mean (0.15 to 0.35)
    PASS  SRAM offset        u_colsum.u_macro/A_CLK at 2.161 ns, 0.323 ns ahead of the mean (0.15 to 0.35)
    PASS  clk spread         SRAM pins and registers spread over 0.572 ns (at most 0.6)
    clock report: every check passed

and at the fast corner every check passes too (band -0.103 to +0.174 ns, SRAM leads 0.076 to 0.155
ns, spread 0.329 ns).

+---------------------------------+---------------------+---------------------+
| Figure                          | Release 1.1 (own-2) | Release 1.2 (own-3) |
+=================================+=====================+=====================+
| Insertion, slow / fast          | 2.487 / 1.145 ns    | 2.484 / 1.144 ns    |
+---------------------------------+---------------------+---------------------+
| Registers around the mean, slow | -0.211 to +0.251 ns | -0.208 to +0.248 ns |
+---------------------------------+---------------------+---------------------+
| Registers around the mean, fast | -0.103 to +0.165 ns | -0.103 to +0.174 ns |
+---------------------------------+---------------------+---------------------+
| Register skew, slow             | 0.461 ns            | 0.456 ns            |
+---------------------------------+---------------------+---------------------+
| All clk sinks, slow / fast      | 0.576 / 0.321 ns    | 0.572 / 0.329 ns    |
+---------------------------------+---------------------+---------------------+
| SRAM leads inside the window,   | 6 / 8 of 9          | 9 / 9 of 9          |
| slow / fast                     |                     |                     |
+---------------------------------+---------------------+---------------------+
| SRAM leads, slow                | 0.038 to 0.325 ns   | 0.169 to 0.323 ns   |
+---------------------------------+---------------------+---------------------+

What is left
------------

Every target of the project's clock report passes at both corners on release 1.2 (run own-3, and
own-eco-3 on the 120 MHz database). The margins are thin in two places, and they are written here so
that the next change to the tree or the trims reads them first: the register band at the slow corner
is 2 ps inside its 0.25 ns (the bank-port leaf clkbuf_leaf_147 north of the east column, fed over
307 um, is still the latest), and bank 5's lead is 19 ps above the window's 0.15 ns. The
route-retrim stage judges the SRAM pins on the database before route-hold and route-drv; those
stages do not touch clock nets, and the leads moved by at most 3 ps between the two (run clock-r1
against own-3).

Attempt 7: insertion judged on the latest sink
----------------------------------------------

The specification caps the clock insertion delay at 2.7 ns, and the cap holds for every clk sink.
The clock report had judged the mean register arrival (2.484 ns in own-3) while the latest register
arrived at 2.732 ns with the late derate. The report now judges the latest register or SRAM clock
pin against 2.7 ns and gives the mean as an INFO line. On the release 1.2 tree, rebuilt on its own
placement and trimmed by route-repair (run clock-f2, 5_2_repair.odb with that stage's sign-off
parasitics)::

    INFO  clk mean arrival   2.494 ns from the clk pin to the mean register arrival
    FAIL  clk insertion      latest clk sink at 2.741 ns from the clk pin, registers up to 2.741 and SRAM clock pins up to 2.260 (at most 2.7)

Where the 2.45 ns come from. The register path of the release tree at the tree stage (run
cts-path-1, estimated parasitics) runs through the four trunk buffers to 0.63 ns, then through seven
sg13g2_buf_16 delay buffers of the tree builder (delaybuf_24 to delaybuf_30, about 0.1 ns each)
before the root of the ungated register tree, which then takes six levels to the registers. With its
debug output on (``set_debug_level CTS "insertion delay" 2``, run cts-debug-1) the tree builder's
latency balancer gives each gated tree's average sink arrival and balances every branch to the
latest::

    register tree u_upsampler.column_clk: average sink arrival is 2.173e-09
    register tree g_bank\[4\].u_bank.u_sram.capture_clk: average sink arrival is 2.157e-09
    register tree u_engine.engine_clk: average sink arrival is 2.452e-09

The engine's 535 registers hang on its weak sg13g2_slgcp_1 at that point. The tree stage then gives
each gate of 32 or more registers a strong buffer, which made the engine's branch about 0.2 ns
faster, and the gated-branch pass had to put a 0.21 ns delay cell in front of the engine's gate to
bring it back to the mean that the delay buffers had set.

Three ways to lower that target were tried on the release 1.2 placement, each in a copy of the tree
stage outside the repository:

- ``-delay_buffer_derate 0.5`` and ``0.75`` (runs cts-der-1 and cts-der-2): the balancer
  inserted the same 31 delay buffers and the mean stayed at 2.447 ns. The derate does not reach
  the latency balancer.
- The gate buffers built ahead of the tree builder (run cts-drive-1): the builder then saw the gated
  nets behind the buffers as trees of their own and balanced the engine's registers to 3.28 ns, with
  90 delay buffers. The trial was stopped at the tree stage.
- Two delay buffers taken out of every path from the tap after the tree builder, nearest the tap
  first, ahead of the gate buffers and the gated-branch pass (run cts-trim-1): 8 delay buffers came
  out (two of the seven at the register root and the pairs on the gated paths that had them), the
  engine's path had none, and the gated-branch pass settled every branch within 0.06 ns after two
  passes. The mean register arrival fell from 2.448 to 2.248 ns, with the SRAM clock pins 0.186 to
  0.296 ns ahead of it.

The third went into flow/msr/clock.tcl (commit 93832a5).

The whole flow then ran from an empty build in a clean clone (run clean-3). On its final base
database with the sign-off command's parasitics (run own-5, the project's clock report)::

    INFO  clk mean arrival   2.188 ns from the clk pin to the mean register arrival
    FAIL  clk register band  registers from -0.202 to +0.483 ns of the mean (within 0.25)
    FAIL  clk skew           register arrivals spread over 0.685 ns, 1.986 to 2.671 (at most 0.6)
    FAIL  clk spread         SRAM pins and registers spread over 0.798 ns (at most 0.6)
    PASS  clk insertion      latest clk sink at 2.671 ns from the clk pin, registers up to 2.671 and SRAM clock pins up to 2.010 (at most 2.7)

+---------------------------------+---------------------+---------------------+
| Figure, slow corner             | Release 1.2 (own-3) | clean-3 (own-5)     |
+=================================+=====================+=====================+
| Latest clk sink, late derate    | 2.732 ns            | 2.671 ns            |
+---------------------------------+---------------------+---------------------+
| Mean register arrival           | 2.484 ns            | 2.188 ns            |
+---------------------------------+---------------------+---------------------+
| Registers around the mean       | -0.208 to +0.248 ns | -0.202 to +0.483 ns |
+---------------------------------+---------------------+---------------------+
| Register skew                   | 0.456 ns            | 0.685 ns            |
+---------------------------------+---------------------+---------------------+
| All clk sinks                   | 0.572 ns            | 0.798 ns            |
+---------------------------------+---------------------+---------------------+
| SRAM leads                      | 0.169 to 0.323 ns   | 0.178 to 0.315 ns   |
+---------------------------------+---------------------+---------------------+

The insertion now meets the cap on the latest sink, with 29 ps to spare, and the SRAM leads stay
inside their window. The register band, the register skew as the report measures it and the spread
of all clk sinks miss, all at the same seven registers: u_bank_ports.bank_address[10], [13], [35] and
four more, the only registers more than 0.25 ns after the mean, on one leaf of the bank-port channel
(2.671 ns). Without them the registers span 0.45 ns. After the delay buffers came out, route-eco
found 21 gated branches late by more than 0.08 ns and route-trim still 18, and route-retrim's rule for
a late register leaf (dummy loads off, best buffer size) did not bring this leaf back. At the fast
corner the band reads -0.105 to +0.305 ns and the rest passes. The sign-off command's own clock
check passes on the same database (signoff-8: clocks 16 of 16).

The next step follows from this: feed that leaf, and the late branches, from one level higher in
the tree in the tree stage, or lift the leaf by a scripted ECO on the routed database, then run the
120 MHz rounds and both sign-off runs again. It did not fit in the time left after clean-3, so the
miss stood in signoff/pending for release 1.3.

Attempt 8: the late leaf fed one buffer earlier in route-retrim
----------------------------------------------------------------

The late registers' clock paths on the release 1.3 base, traced on 6_final.odb of clean-3 with
sign-off's slow parasitics (run leaf-1, a diagnostic session outside the flow)::

    clkbuf_leaf_171 (sg13g2_buf_8) at (2186, 1329) um, from clkbuf_7_94__f (sg13g2_buf_16) 766 um;
      5 registers at 2.671 ns: u_bank_ports.bank_address[10], [13], [14], [31], [35]
    clkbuf_leaf_170 (sg13g2_buf_16) at (2154, 1336) um, from clkbuf_5_23_0 (sg13g2_buf_16) 920 um;
      8 registers at 2.362 ns
    clkbuf_leaf_172 (sg13g2_buf_8) at (2188, 860) um, from clkbuf_7_94__f 295 um;
      2 registers at 2.573 ns: u_bank_ports.bank_address[34], [9]

clkbuf_7_94__f sits below the bank block at y = 563 um and drove three leaves; one of them,
clkbuf_leaf_171, lay in the north-east bank-port channel 766 um up the east bank column. Its
neighbour clkbuf_leaf_170 had been fed one buffer earlier by the tree stage's long-leaf rule (log of
4_cts.odb: "clkbuf_leaf_170_clock_trunk_net_3_regs fed from clknet_5_23_0_clock_trunk_net_3_regs,
one buffer earlier, in place of 801 um"), and its registers came 0.174 ns after the mean. The rule
passed over clkbuf_leaf_171 because it takes only leaves whose loads are all registers, and that
leaf's net held the tree builder's dummy load clkload146 (a sg13g2_buf_8 with no output), which
route-retrim removed only later. The 766 um branch also loaded clkbuf_7_94__f's net, which made
clkbuf_leaf_172's two registers late as well.

route-retrim now applies the long-leaf rule to a late leaf (more than 0.20 ns after the mean) whose
input wire is longer than 600 um: it is fed from its driver's input net, one buffer earlier, where
that net has fewer than 8 loads (commit 4396186). The tree stage keeps its rule as it was, so that
every stage before route-retrim, and its databases, stay those of release 1.3. In the rerun from
route-retrim on the clean-3 build (run retrim-1)::

    route_retrim: clkbuf_leaf_171_clock_trunk_net_3_regs, registers up to 0.486 ns after the mean, fed from clknet_5_23_0_clock_trunk_net_3_regs, one buffer earlier, in place of 771 um from clkbuf_7_94__f_clock_trunk_net_3_regs

On 5_4_trim.odb with the sign-off parasitics that route-hold extracts from it (run lift-1)::

    INFO  clk mean arrival   2.187 ns from the clk pin to the mean register arrival
    PASS  clk register band  registers from -0.202 to +0.231 ns of the mean (within 0.25)
    PASS  clk skew           register arrivals spread over 0.432 ns, 1.986 to 2.418 (at most 0.6)
    PASS  clk spread         SRAM pins and registers spread over 0.544 ns (at most 0.6)
    PASS  clk insertion      latest clk sink at 2.418 ns from the clk pin, registers up to 2.418 and SRAM clock pins up to 2.013 (at most 2.7)

and on the finished base with the sign-off command's parasitics of the view run (run own-6)::

    PASS  clk register band  registers from -0.201 to +0.231 ns of the mean (within 0.25)
    PASS  clk skew           register arrivals spread over 0.431 ns, 1.986 to 2.417 (at most 0.6)
    PASS  clk spread         SRAM pins and registers spread over 0.544 ns (at most 0.6)
    PASS  clk insertion      latest clk sink at 2.417 ns from the clk pin, registers up to 2.417 and SRAM clock pins up to 2.013 (at most 2.7)
    clock report: every check passed

The fast corner passes as well: band -0.105 to +0.184 ns, skew 0.289 ns, spread 0.331 ns (own-6).
The band's margin is 19 ps at the slow corner. Traced again on that database (run leaf-2),
clkbuf_leaf_171's five registers arrive at 2.377 ns and clkbuf_leaf_172's two at 2.385 ns (from
2.573 ns, now that clkbuf_7_94__f no longer drives the 766 um branch); the latest registers are
those of three leaves in the west bank-port channel (clkbuf_leaf_116, 117 and 119, 2.408 to 2.417
ns), which route-retrim left as they were.

+---------------------------------+---------------------+---------------------+
| Figure, slow corner             | clean-3 (own-5)     | retrim-1 (own-6)    |
+=================================+=====================+=====================+
| Latest clk sink, late derate    | 2.671 ns            | 2.417 ns            |
+---------------------------------+---------------------+---------------------+
| Mean register arrival           | 2.188 ns            | 2.187 ns            |
+---------------------------------+---------------------+---------------------+
| Registers around the mean       | -0.202 to +0.483 ns | -0.201 to +0.231 ns |
+---------------------------------+---------------------+---------------------+
| Register skew                   | 0.685 ns            | 0.431 ns            |
+---------------------------------+---------------------+---------------------+
| All clk sinks                   | 0.798 ns            | 0.544 ns            |
+---------------------------------+---------------------+---------------------+
| SRAM leads                      | 0.178 to 0.315 ns   | 0.173 to 0.313 ns   |
+---------------------------------+---------------------+---------------------+

The release run clean-4b, whose route-drv then sized nine drivers of SRAM inputs up, gave the same
clock on sign-off's own parasitics (own-7): slow band -0.203 to +0.228 ns, register skew 0.431 ns,
spread 0.544 ns, latest sink 2.417 ns, every item passing at both corners, and the same on the 120
MHz database (own-eco-7).

The tree stage's rule still passes over a long leaf with a dummy load; fixing it there would rebuild
every stage from the tree on, and route-retrim now catches such a leaf on measured arrivals.
