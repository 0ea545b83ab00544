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

What is left
------------

The cause is the same in all three attempts: clock nets that cross the bank block over the SRAMs are
estimated at a third of their routed capacitance, and every trim measures a change only after it is
routed. Feeding the SRAM chains and the far gates from buffers inside the channels, so that no clock
wire crosses a macro, would remove it. That needs a tree stage change and a full rebuild from the
tree, which this revision did not get. The band and the SRAM offsets stay in signoff/pending with the
figures of the closing database (runs.rst, rows own-final).
