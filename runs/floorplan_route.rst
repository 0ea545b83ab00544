Bank columns at the core edges
==============================

Run grt-1 showed that global routing could not converge on the first floorplan. The two bank columns
stood side by side in the north-east with a 100 um spine, and each channel was closed on both long
sides by bank rows. The SRAMs block Metal1 to Metal4, so nothing crossed the bank block vertically, and
channel B's 1,751 nets left through its west mouth and the spine, about 700 tracks in all.

Change
------

The columns now stand flush with the core's west and east edges (commit 261fd0c). The 1,003 um between
them is the spine, so every channel is split into two halves and each half opens into the spine at its
inner end. The floorplan script counts the nets that each mouth passes from the netlist (the read data
of its two banks and the distinct nets on their input pins) and sizes the channel for 60% of the free
horizontal tracks of Metal3 and Metal5::

    floorplan: mouth of banks 0 and 2 passes 216 nets, 112.0 um at 60% of 3.21 tracks/um
    floorplan: channel of banks 0-3 holds 34997 um2 (548 hold cells), 112.0 um
    floorplan: spine 1002.6 um, engine 34239 um2
    floorplan: banks x 20.16 and 1807.20, rows 1417.5 1111.32 888.3 582.12, channel 113.40 um, column sums at y 430.92, south band 408.2 um

The column-sum SRAM moved below the west column, pins down, with the video pins below it. The outline,
the pins and the power grid are unchanged.

Placement and clock tree (place-p3, cts-2)
------------------------------------------

The placer filled the spine with the engine, the bank ports and the upsampler, and the channels with
the read and address registers along the SRAM pins (picture below). Across each half channel's box 260
nets reach outside, close to the 216 that the floorplan counts; the rest of the crossings that a box
count shows are the SRAM pins themselves and the tie cells of the BIST pins.

+---------------------------+-------------------+-------------------+
| Figure                    | place-p2 (before) | place-p3 (after)  |
+===========================+===================+===================+
| Setup WNS, ideal clocks   | +0.443 ns         | +0.507 ns         |
+---------------------------+-------------------+-------------------+
| Hold WNS, fast, ideal     | -0.198 ns         | -0.218 ns         |
+---------------------------+-------------------+-------------------+
| Cells, cell area          | 55,155, 850,640   | 55,440, 851,759   |
|                           | um2               | um2               |
+---------------------------+-------------------+-------------------+
| Utilization               | 51.5%             | 51.5%             |
+---------------------------+-------------------+-------------------+

The clock tree (cts-2) repaired setup to +0.449 ns and hold to +0.071 ns at the fast corner, with 58,013
cells at 53.5%. The project's clock report on that database, estimated parasitics::

    PASS  clk insertion      2.679 ns from the clk pin to the mean register arrival (at most 2.7)
    FAIL  clk register band  registers from -0.281 to +0.201 ns of the mean (within 0.25)
    PASS  clk skew           register arrivals spread over 0.483 ns, 2.398 to 2.880 (at most 0.6)
    PASS  pclk skew          register arrivals spread over 0.135 ns, 0.552 to 0.688 (at most 0.6)

Four SRAM pins lie outside the 0.25 to 0.30 ns window (0.152 to 0.305 ns). The tree builder balances
the free registers against the gated read registers by chains of up to ten sg13g2_buf_16 in series,
about 1 ns, which is most of the insertion delay.

Global route (grt-2)
--------------------

A trial on the placed database converged in 15 s with 3 overflowing gcells, all at the east edges of
the west column where a gcell straddles the SRAM. On the clock tree database the stage's own run gave::

    route: global route overflow 0
    route: 226 nets, 273 pins break the antenna rules after global routing
    route: 0 nets, 0 pins break the antenna rules after repair
    route: at global route, setup WNS -0.410 ns TNS -12.934 ns (slow), hold WNS -0.170 ns (fast), -0.135 ns (slow)
    route: after incremental repair, setup WNS 0.006 ns (slow), hold WNS -0.033 ns (fast), 0.132 ns (slow)

The placed trial's layer usage was 34.1% on Metal2, 35.5% on Metal3, 9.7% on Metal4 and 12.1% on
Metal5.

Setup at global route reads about 0.4 ns worse than after the tree, as the kit's notes lead one to
expect, and the stage's incremental repair brought it back to +0.006 ns. Nine SRAM data pins on the
shared write data bus break their 0.38 ns slew limit at global route (up to 0.65 ns); the post-route
repair stage takes them on with extracted parasitics.
