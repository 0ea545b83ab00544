Quayside-MSR specification
==========================

Quayside-MSR enhances low-light video between the demosaic and the scaler of the camera SoC. It takes
12-bit RGB at one pixel per clock, computes a multi-scale retinex on log2 luma against surrounds taken
from the previous frame, restores color from the previous frame's statistics, and sends 12-bit linear
RGB on in the same stream format after a fixed latency of 24 clocks. The block is one flat level named
``msr`` in IHP SG13G2 with nine SRAMs. The ports, registers and the behaviour seen at them are given in
the Quayside-MSR interface notes. This document gives the arithmetic, the memories, the
clocking and the floorplan.

Data flow
---------

The pixel path never stalls. Every stage advances on every clock, and tvalid, tuser and tlast travel
with the data, so the output is the input delayed by exactly 24 clocks whatever the gaps in tvalid.

1. The video input registers the stream at the west pins, counts x and y, and checks every line and
   frame against the active WIDTH and HEIGHT.
2. Luma and four log units give log2 of R, G, B and Y.
3. The decimator averages log2 Y over 32 x 32 tiles into one node per tile and writes the node's mean
   into its bank on the last line of each tile row. It keeps the partial column sums in the 256x32
   SRAM.
4. After the configured last line the surround engine runs four passes over the node grid through
   three lanes, one per scale, and leaves the surrounds S1, S2 and S3 of every node in the banks.
5. During the next frame the upsampler interpolates the surrounds bilinearly at every pixel.
6. The retinex stage forms R from log2 Y and the three surrounds. Color restoration adds each
   channel's chromaticity term, applies the stretch, and takes exp2 to 12-bit linear RGB.
7. The histogram bins R over the frame. After the last line the statistics unit finds the 1st and 99th
   percentiles and the gain for the next frame.

Frame sizes
-----------

WIDTH is a multiple of 32 from 64 to 2,688 and HEIGHT a multiple of 16 from 16 to 1,536. The node grid
has NC = WIDTH / 32 columns and NR = ceil(HEIGHT / 32) rows, at most 84 x 48. Where HEIGHT is an odd
multiple of 16 the last tile row has 16 lines. The full sensor frame is 2,688 x 1,520 (84 x 48 nodes)
in a raster of 2,880 x 1,600 clocks at 25 frames/s, which leaves 192 clocks of horizontal and 80 lines
(230,400 clocks) of vertical blanking.

Arithmetic
----------

All values are integers. ``>>`` on a signed value is an arithmetic shift (floor). Log values are
unsigned 4.12 fixed point (16 bits, 4096 = 1.0 in log2 units).

Luma
~~~~

``Y = (77*R + 150*G + 29*B + 128) >> 8``, 12 bits.

log2
~~~~

For a 12-bit value v, ``log2(0) = 0``. Otherwise let p be the position of the leading one (0 to 11),
``f = (v << (11 - p)) & 2047``, ``i = f >> 5`` and ``r = f & 31``. With the 65-entry table
``TL[k] = round(4096 * log2(1 + k/64))`` for k = 0 to 64 (TL[0] = 0, TL[64] = 4096; round half up)::

    log2(v) = (p << 12) + TL[i] + (((TL[i+1] - TL[i]) * r) >> 5)

The result is at most 49,150. The same unit serves R, G, B and Y, giving LR, LG, LB and LY.

Decimator
~~~~~~~~~

The node (r, c) covers lines 32r to 32r+31 and pixels 32c to 32c+31 (16 lines in a short last tile
row). Its value is the floor of the mean of LY over the tile::

    L(r, c) = (sum of LY over the tile) >> 10        # 32-line tile row
    L(r, c) = (sum of LY over the tile) >> 9         # 16-line last tile row

A tile sum fits 26 bits. The decimator adds each line's 32-pixel sums into the column-sum SRAM and
writes L into the bank on the last line of the tile row.

Surround lanes
~~~~~~~~~~~~~~

Lane k (k = 1, 2, 3) has one coefficient ``a = COEFk`` (unsigned, 12 bits, a/4096) and SECTIONS
first-order sections in cascade. Each section keeps its state y and maps its input x to::

    d     = x - y                                   # 17 bits, signed
    y_new = (4096*y + a*d + 2048) >> 12             # = y + round(a*d / 4096), half up

and outputs y_new, which is also its new state. At the first node of a row or column in the direction
of the pass the state is set to the input first, so the output there equals the input. y_new always
lies between y and x, so 16 bits never overflow. Section s + 1 takes section s's output as its x.

A lane runs four passes over the grid. Each pass replaces the lane's field of every node by the cascade's
output along the pass:

1. rows, causal: along each row from c = 0 to NC-1, input L, output S_k;
2. rows, anticausal: from c = NC-1 to 0, input and output S_k;
3. columns, causal: along each column from r = 0 to NR-1;
4. columns, anticausal: from r = NR-1 to 0.

SECTIONS is a parameter of msr, from 2 to 4. The first synthesis gave 48,628 logic cells at SECTIONS = 3
and about 1,330 cells per section, so SECTIONS = 2 lands nearest the requirement's estimate of about
33,000 cells (see the sizing run record). Lw is then 7. The planned size of the block is therefore
44,692 logic cells at SECTIONS = 2, the low end of its range (run synth-s2). The estimate left out
three things: the twelve recursion sections of the three lanes, each a 12 by 24 bit carry-save
multiply and add mapped for 8.333 ns, the 64-bin histogram with its own clock gates, and the 256
read registers and address registers of each bank channel. Scan, the clock tree and repair bring
the routed block to about 58,000 cells, within the specification's ceiling of 66,000.

Upsampler
~~~~~~~~~

Node (r, c) stands for the pixel position (32c + 16, 32r + 16). For pixel (x, y)::

    u = x - 16;  if u < 0: c0 = 0, fx = 0  else: c0 = u >> 5, fx = u & 31
    if c0 >= NC-1: c0 = NC-1, fx = 0
    c1 = min(c0 + 1, NC-1)

and likewise v = y - 16 gives j0, j1 and fy against NR. For each scale k, with S(r, c) the node's
surround of the previous frame::

    V(c)  = S(j0, c) + (((S(j1, c) - S(j0, c)) * fy) >> 5)
    S_k   = V(c0) + (((V(c1) - V(c0)) * fx) >> 5)

Where j0 = j1 only one node is read. The results stay within the range of the nodes they come from.

Retinex
~~~~~~~

With weights ``w_k = WEIGHTk`` (unsigned, 8 bits, w/256)::

    R = (w_1*(LY - S_1) + w_2*(LY - S_2) + w_3*(LY - S_3)) >> 8      # 19 bits, signed

Color restoration and stretch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``beta = BETA`` (unsigned, 8 bits, beta/64) and for each channel i of R, G and B::

    C_i = (beta * (L_i - LY)) >> 6                   # 19 bits, signed
    V_i = R + C_i                                     # 20 bits, signed
    t_i = ((V_i - P1) * GAIN) >> 10                  # P1 and GAIN from the previous frame
    t_i = min(max(t_i, 0), 49151)

exp2
~~~~

For t from 0 to 49,151 let ``n = t >> 12``, ``f = t & 4095``, ``i = f >> 6`` and ``q = f & 63``. With
the 65-entry table ``TE[k] = round(4096 * 2**(k/64))`` for k = 0 to 64 (TE[0] = 4096,
TE[64] = 8192)::

    m   = TE[i] + (((TE[i+1] - TE[i]) * q) >> 6)     # 4096 to 8191
    out = m >> (12 - n)                              # 1 to 4095

Histogram and statistics
~~~~~~~~~~~~~~~~~~~~~~~~

Every pixel of a frame whose R is valid (see Validity) adds one to bin
``b = min(max((R + 32768) >> 10, 0), 63)`` (R saturated to 18 bits first gives the same bin), so the bins are 0.25 log2 units wide over -8 to +8. After
the frame the statistics unit reads the 64 counts once, in order, and clears them. With
``N = WIDTH * HEIGHT``, ``T1 = (N * 41) >> 12`` and ``T99 = (N * 4055) >> 12``, for each target T it
takes the first bin b whose cumulative count (b included) exceeds T, with ``before`` the cumulative
count below b::

    frac = ((T - before) << 10) // count[b]          # 0 to 1023
    p    = -32768 + (b << 10) + frac                 # 18 bits, signed, 4.12

This gives P1 from T1 and P99 from T99. Then::

    span = max(P99 - P1, SPAN_MIN, 1024)
    GAIN = 50331648 // span                          # 12 / span, unsigned 6.10, at most 49,152

so a flat frame gives the maximum gain ``50331648 // max(SPAN_MIN, 1024)`` and never divides by zero.
The three divisions use one serial divider, and a run takes 107 clocks whatever the frame size.
Because GAIN is at most 49,152 and a negative ``V_i - P1`` clamps to 0 anyway, the stretch can clamp
``V_i - P1`` to 0 to 65,535 first and use an unsigned 16 x 16 product, with the same result.

Validity
--------

The clk side keeps two flags, SURR_VALID and STAT_VALID. At each tuser that starts a frame it takes
the frame's mode: the frame is *enhanced* when MODE.ENABLE is 1 and both flags are set, and is passed
through unchanged otherwise. Pass-through output equals the input exactly, with the same latency.

- SURR_VALID is set when an engine run ends without abort and cleared by rst_n, by a change of WIDTH or
  HEIGHT, by an overrun and by a stream error. The surrounds used in frame F are those computed after
  frame F-1.
- R is valid during a frame that started with SURR_VALID set. The frame's histogram is valid when R was
  valid for the whole frame and the frame had no stream error.
- STAT_VALID is set when the statistics of a valid histogram are computed, and cleared with SURR_VALID
  and whenever a frame ends with an invalid histogram. P1 and GAIN for frame F come from frame F-1.

After rst_n, a size change, an overrun or a stream error, the first two good frames are passed through
and the third is enhanced. Changes of COEFk, WEIGHTk, BETA, SPAN_MIN or ENABLE keep both flags.

A stream error is a line whose tlast is missing or early, a tuser before the configured last line has
ended (short frame), or any beat between the configured last line and the next tuser (extra line or
missing tuser). It clears both flags at once, stops a running engine, keeps the pixel path off the
banks and switches the output to pass-through from the offending beat (for a missing tlast, the line's
last beat) until the next tuser. After a stream error nothing is checked until the next tuser, so only
the first error of a frame is reported. An engine run that ends in the clock of the error does not set
SURR_VALID.

An overrun is a tuser that arrives while the engine or the statistics unit is still running, or while
either is about to start (the statistics start 16 clocks after the last beat, and the engine after the
decimator's last write), or in the three clocks after the engine run ends, while the upsampler fetches
the first line's nodes of the new surrounds. The tuser is judged at the input register. The engine run
stops at once. A statistics run always completes, so the bins
are empty for the next frame, but its result is discarded. Both flags are cleared and the new frame is
passed through. A short frame needs no abort, because its tuser starts the next frame in every unit.

Memories
--------

+-------------+----------------------------------+------------------------------------------------+
| Instance    | Macro                            | Content                                        |
+=============+==================================+================================================+
| u_colsum    | RM_IHPSG13_1P_256x32_c2_bm_bist  | column sums of the tile row in progress        |
+-------------+----------------------------------+------------------------------------------------+
| g_bank[i]   | RM_IHPSG13_1P_512x64_c2_bm_bist  | nodes of rows r with r mod 8 = i, word         |
|             |                                  | {S3, S2, S1, L}, address (r div 8) * 84 + c    |
+-------------+----------------------------------+------------------------------------------------+

Each wrapper ties A_DLY to 1 and the BIST inputs off, and holds the read-data register. Nothing lies
between A_DOUT and that register. Every SRAM input is driven by a register. Writes use the bit mask, so
the decimator writes L alone and the engine writes the three surrounds alone.

Bank schedule
~~~~~~~~~~~~~

During active video the upsampler reads and the decimator writes. The upsampler has priority. A
decimator write that meets a read on its bank waits in a holding register, at most 3 clocks, because
the upsampler reads at most two cycles in any four. Where j0 = j1 the node is read once.

After the configured last line the engine owns all banks. Two rows (row passes) or two columns (column
passes) are interleaved, so the engine reads one node per clock. A node that the SRAM reads at clock
edge e is written back at edge e + Lw, with ``Lw = 2*SECTIONS + 3`` (an odd number, Lw = 2m + 1 with
m = SECTIONS + 1).

- Row passes take the rows in pairs (2p, 2p+1): slot 2c reads row 2p, slot 2c+1 reads row 2p+1. A write
  lands Lw slots after its read, on the other row's slot, in another bank. The four rows of two
  consecutive pairs lie in four different banks. An odd last row leaves its odd slots idle.
- Column passes take the columns in pairs and read (r, c) and (r, c+1) in slots 2r and 2r+1. A write
  of row r lands while row r + m or r + m + 1 is read, in bank (r + m) mod 8 or (r + m + 1) mod 8, so
  neither m nor m + 1 may be a multiple of 8. That holds for SECTIONS = 2, 3 and 4 (m = 3, 4, 5). Each
  column pair is padded with idle slots to NRp = 8 * ceil(NR / 8) rows, so the rule also holds where
  one pair ends and the next begins.
- Each pass starts after the previous pass's last write.

The reference model checks this schedule cycle by cycle for every legal height and width, and every bank
wrapper asserts that it never sees a read and a write in one cycle. A run takes at most::

    2 * ceil(NR/2) * (2*NC + 32) + 2 * ceil(NC/2) * (2*NRp + 32) + 256

clocks, 20,608 at full size against 230,400 clocks of vertical blanking.

Clocks, resets and modes
------------------------

+-------+--------+----------------------------------------+-------------------------------------+
| Clock | Port   | Period                                 | Contents                            |
+=======+========+========================================+=====================================+
| clk   | clk    | 8.680 ns (115.2 MHz), 8.333 ns (ECO)   | pixel path, memories, engine, stats |
+-------+--------+----------------------------------------+-------------------------------------+
| pclk  | pclk   | 20 ns, asynchronous to clk             | APB registers                       |
+-------+--------+----------------------------------------+-------------------------------------+
| shift | both   | 40 ns (25 MHz)                         | scan chains                         |
+-------+--------+----------------------------------------+-------------------------------------+

Each domain has its own active-low reset (rst_n, presetn), asserted asynchronously and released
through a two-flop synchronizer. test_mode bypasses the release flops so the tester controls reset.

+-------+-----------+---------+------------------------------+
| Mode  | test_mode | scan_en | Clocks                       |
+=======+===========+=========+==============================+
| func  | 0         | 0       | clk 8.680 ns, pclk 20 ns     |
+-------+-----------+---------+------------------------------+
| shift | 1         | 1       | clk and pclk 40 ns           |
+-------+-----------+---------+------------------------------+

Clock gates are sg13g2_slgcp_1 cells behind msr_clock_gate, with the test enable on scan_en. The
engine's clock runs only during its run. Full scan uses eight chains: chains 0 to 6 hold clk flops and
chain 7 holds pclk flops, so no chain crosses a domain, and no chain ends on a synchronizer's first
stage.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Software writes the staged registers and then CTRL.COMMIT. The pclk side copies the staged set into a
transfer register, sets a flag XFER_VALID, and raises a request. The clk side samples the synchronized
request at each start of frame and, if it is raised, applies the transfer register and only then
acknowledges. The request falls on the acknowledge and the acknowledge falls after it (four phases).
CTRL.BUSY reads request or synchronized acknowledge, and a commit while BUSY is set ends with
PSLVERR and changes nothing.

- presetn clears the request, the acknowledge synchronizer and XFER_VALID, never the transfer register.
  A clk side that is copying the set therefore sees the whole committed set or nothing. A new commit
  can't overwrite the transfer register under such a copy: the earliest COMMIT write after presetn
  takes effect at the third pclk edge after its release, more than 40 ns after its assertion, while a
  stale request is gone from the clk side within 4 clk cycles (35 ns). The margin holds at the
  specified clock periods.
- rst_n resets the active set to the register defaults and the acknowledge. In the first clock after
  release the clk side raises a reload request, from a flop that rst_n clears, so no request reaches
  the pclk side while rst_n is low and BUSY reads 0 there unless a commit was already in progress. The
  pclk side answers the request when idle with an ordinary request on the unchanged transfer
  register, and the clk side applies it at once, without waiting for a frame. If XFER_VALID is clear
  (nothing was committed since presetn or power-up) the pclk side first loads the register defaults
  into the transfer register, so the defaults stay. Only the request and the transfer register
  qualified by it cross. A commit already in progress serves as the reload. The pixel side ignores all
  beats until the reload is done and then waits for a tuser. The reload ends within 8 pclk cycles plus
  8 clk cycles after both resets are released (at most 5 pclk and 6 clk cycles by the synchronizer
  stages).

Status crossing
~~~~~~~~~~~~~~~

The clk side takes a snapshot of its status after every frame's statistics, on every stream error or
overrun, and once after rst_n is released. A snapshot holds the event bits seen since the previous one
(OVERRUN, LINE_ERROR, SHORT_FRAME, EXTRA_LINE, PIXEL_RESET), the live flags (SURR_VALID, STAT_VALID,
ENHANCING), FRAME_COUNT, P1, P99 and GAIN. It crosses by a four-phase handshake. While the crossing is
busy a new snapshot waits and later events are added to it, so no event is lost. rst_n drops events
that have not yet crossed, and PIXEL_RESET reports the reset. A snapshot takes the live fields and
FRAME_COUNT when it starts to cross, so the snapshot of an overrun or a short frame counts its tuser.
The pclk side sets the sticky STATUS bits from the event bits and replaces the live fields. A snapshot
reaches the registers at most 10 pclk cycles plus 10 clk cycles after the event or the statistics run
that requests it (the first after rst_n 15 clk cycles later).

The first request after rst_n waits 15 clocks after release. A short rst_n can cut off a request that
the pclk side is still taking, and without the wait that request's late acknowledge would be taken as
the answer to the next one, losing the PIXEL_RESET snapshot. For the same reason rst_n does not clear
the held snapshot register.

Floorplan
---------

The outline is a 1.6:1 rectangle at 52% utilization, within 1 point on the placed database. The eight 512x64 macros (784.48 x 191.34 um,
pins on one long edge) take 1.20 mm2 and the 256x32 macro 0.05 mm2, 1,250,308 um2 together. The
synthesized standard cells take 676,488 um2 at SECTIONS = 2. Scan flops, the clock tree and repair add
about 30%, so the core is sized for 676,488 x 1.30 + 1,250,308 = 2,129,742 um2 at 52%, 4,095,658 um2.
Snapped to rows and sites at 1.6:1 this gives:

+----------------------+-------------------------------+
| Figure               | Value                         |
+======================+===============================+
| Die                  | 2,612.00 x 1,632.50 um        |
+----------------------+-------------------------------+
| Core (20 um margin)  | 2,571.84 x 1,587.60 um,       |
|                      | 4,083,053 um2                 |
+----------------------+-------------------------------+
| Bank columns         | x = 20.16 and 1,807.20 um,    |
|                      | flush with the core edges     |
+----------------------+-------------------------------+
| Bank rows (bottom y) | 1,417.50, 1,111.32, 888.30,   |
|                      | 582.12 um                     |
+----------------------+-------------------------------+
| Channels             | 113.40 um between facing banks|
+----------------------+-------------------------------+
| Spine                | 1,002.6 um                    |
+----------------------+-------------------------------+
| Column sums          | x = 100.32, y = 430.92 um     |
+----------------------+-------------------------------+
| South band           | 562.1 um below the banks      |
+----------------------+-------------------------------+

The placed run place-p2 measured 51.5% of the core. The outline joins the limits at RTL freeze.

- The banks form two columns of four in the north, even banks west, each column flush with its
  core edge. Each pair of bank rows faces one horizontal channel, which holds the read registers, the
  address registers and the hold buffers of its four banks.
- The spine between the columns splits each channel into two halves, and each half opens into the
  spine at its inner end. The spine holds the surround engine and the bank ports and carries the
  channels' wires south to the upsampler.
- The pixel path runs west to east along the south band, from the video-in pins on the lower west edge
  to the video-out pins on the lower east edge.
- The column-sum SRAM sits below the west column with its pins down, over the decimator. The APB
  registers and crossings sit at the south edge near their pins.

Each channel holds 256 read registers, the address registers and about 550 hold buffers for the
SRAM inputs, which need about 1.05 ns of hold at the slow corner. At about 50 um2 a cell that is
about 53,000 um2, so a channel of 784 um x 2 needs 80 to 100 um between facing macros at 40% local
density.

The mouth sets the height instead. Nothing crosses a bank column, since the SRAMs block Metal1 to
Metal4, so every wire of a half channel leaves through its mouth on Metal3 and Metal5. A half channel
passes 216 nets: the 128 read data bits of its two banks, the 64 shared write data bits and the
distinct address, enable and mask nets. Global routing keeps half of Metal3's tracks and 85% of
Metal5's, 3.21 tracks per um together, and the floorplan lets the mouth's nets take 60% of them,
so the channel is 216 / (3.21 x 0.6) = 112 um, 113.40 um on the row grid. The first floorplan had
both columns side by side with 90.72 um channels closed at the spine side, and global routing did not
converge (run grt-1).

The power grid has Metal1 rails under the rows, vertical TopMetal1 straps (2.2 um at a 75.6 um pitch)
that form the block's supply pins, and horizontal Metal5 straps (2 um at a 20 um pitch) over the SRAMs
that cross their Metal4 supply pins and join them to TopMetal1. Over the rows the rails join
TopMetal1 through via stacks. Metal5 straps over the rows as well were tried and left out, because
pdngen did not finish them (over 20 minutes at one pitch, PDN-0179 at another). Signals use Metal1 to
Metal5 and nothing uses TopMetal2.

Clock tree
~~~~~~~~~~

The clock enters at the south-west corner, about 4 mm of Manhattan distance from the farthest bank. A
trunk of four sg13g2_buf_16 cells, placed by the flow from the floorplan's objects, carries it on
Metal4 and Metal5 with double width and spacing to the south edge of the bank block. The tree builder
grows the branches below the trunk with clusters of at most 8 sinks, the kit's fanout limit. pclk has
its own small tree near the APB pins.

The 83 clock gates (sg13g2_slgcp_1) have a weak output, so each is moved to the centre of its
registers before the tree is built. Left beside its enable logic, the engine's gate drove 700 um of
wire and took 0.6 ns, and the tree builder padded every other branch up to it. After the tree, each
gate with 32 or more registers below it drives its tree roots through a sg13g2_buf_16 placed beside
it. These are 16 gates: the eight bank capture gates, the upsampler's six, the engine's and the
statistics result gate. The routed nets from those gates carried up to three times their estimated
capacitance over the SRAMs, and the weak gates then took 0.40 to 0.72 ns. The histogram's 64 bins of
24 registers hang on full leaf nets, where the buffer's own 0.1 ns can't be taken back higher up, so
they keep the bare gate.

The tree builder balances every branch to the latest one that it estimates, which is the engine's
gated branch with the weak gate still driving its roots (2.45 ns at the slow corner). The gate's
buffer makes that branch about 0.2 ns faster, so the tree stage takes two of the builder's delay
buffers, about 0.1 ns each, out of every path from the trunk, nearest the trunk first. Left in, they
held the latest register at 2.74 ns with the late derate, above the 2.7 ns cap, which holds for every
clk sink (run clock-f2).

A register leaf whose input wire is longer than 600 um is fed from the input of its driver, one
buffer earlier. Only wires across the bank block are that long: the two north-east bank-port leaves
fed over about 780 um up the east column arrived up to 0.31 ns after the mean once routed, while the
estimate had balanced them (runs clock-f1 and tree-try-2). The tree stage's rule takes only a leaf
whose loads are all registers, so it passes over a leaf whose net also holds one of the tree
builder's dummy loads (a buffer whose output drives nothing); route-retrim, below, applies the same
rule to such a leaf once it is measured late.

Each gated branch is then brought within 0.06 ns of the ungated registers' mean by a short delay
chain at its gate, and a branch that is late is fed one buffer higher up. Each SRAM clock pin gets a
strong buffer beside the nearest ungated tree net that leads the mean by enough, and a chain at the
pin sized in 20 ps steps from the measured delays of sg13g2_dlygate4sd1_1, sg13g2_buf_4 and
sg13g2_buf_2, aimed at 0.275 ns ahead of the mean register arrival with 15 ps of tolerance. No least
chain is asked for: release 1.0 asked for 0.42 ns, which only the leaf nets at the top of the bank
columns could give, and the first chain cell at the end of their long wires took two to three times
its table delay (run clock-f1).

The tree is built and balanced on the placement estimate with the clock wires' capacitance scaled by
1.13. That is the ratio of sign-off's extracted capacitance (slow corner, maximum RC) to the tree
stage's estimate, summed over the 1,594 tree nets of run signoff-2. The median ratio was 1.0 on leaf
nets and 1.2 on branch nets, and the long nets over the SRAMs reached 3, which the gate buffers now
drive. Clock nets are routed on Metal4 and Metal5, as the estimate assumes, apart from the pin
access at the registers.

Routing still moves some arrivals by more than the estimate can tell. The nets that feed far gates
and SRAM chains from a shared leaf net run over the SRAMs, and there they carried 1.5 to 2.7 times
their estimated capacitance, so the gates of banks 4 and 5 and the upsampler's column gate came 0.32
to 0.41 ns late after routing. The tree is therefore trimmed on the routed database, from the sign-off
command's own parasitics at the slow corner, in two rounds each in a session of its own. The first
(route-eco) resizes the chains in front of the gates and the SRAM clock pins from the measured error
and repairs design rules. The second (route-trim) measures again, feeds a gate whose branch is still
late with an empty chain from the input of the buffer that drives it, one level up the tree, and
resizes the chains of the other gates. Such a lift loads the net that the gate joins and delays
everything below it (two SRAM source buffers by 0.126 ns in release 1.1, run clock-n2), so the SRAM
pins are trimmed only after it, in a third session (route-retrim) that measures every arrival again
on that database's sign-off parasitics. There each SRAM pin is judged against the window that this
specification derives (0.15 to 0.35 ns ahead at the slow corner, below): a pin 0.02 ns or more
inside it stays, and any other takes the chain whose expected lead lies nearest the window's centre.
A chain at the pin takes the table's delays; a pin with no chain there gets one in front of its strong
source buffer, where a sg13g2_buf_2 is counted at the 0.17 ns that it took when routed, not at the
table's 0.105 ns. Gated branches are trimmed once more there by chains alone, with no lift. A register
leaf whose register comes more than 0.20 ns after the mean loses the tree builder's dummy loads on its
own net and on the net that feeds it. If its input wire is longer than 600 um and its driver's input
net has fewer than 8 loads, it is fed from that net, one buffer earlier, as in the tree stage, and
keeps its size; otherwise it takes the buffer size among sg13g2_buf_16, 8, 4 and 2 that times its
latest register earliest on the same parasitics. This is the one lift in that session: it adds one
buffer input to a net whose other loads come a few ps later. A round (route-hold) then repairs setup, by sizing only, hold and design
rules on the trimmed clock. The last round (route-drv) reads slew, capacitance and fanout on the
sign-off command's parasitics of that database and mends each miss at its driver: the driver takes
the next size of its own function while the wires stay, and a driver with more loads than Liberty
allows hands the farthest to a sg13g2_buf_4 among them; a driver of the largest size with a far load
hands its net to a sg13g2_buf_8 beside it. A driver hands its loads on once only in that session,
since its old net keeps the long wire's parasitics until the stage routes again. The stage's own
routing lays the nets that end at SRAM pins afresh (the router can't read their old wires), so their
parasitics move after the measurement: bank 3's A_WEN wire grew from 0.227 to 0.275 pF there and its
slew passed the SRAM's 0.5952 ns (run signoff-9). The driver of any SRAM input above 0.8 of that
limit is therefore sized up as well. repair_design is not used there, because it
estimates the wires of every net that it changes, and those estimates read below the extraction. A second trim round in the same session as the first crashed the incremental global
router (signal 11). The same round, run in a fresh session on the saved round-1 database with the
same parasitics, completed (run crash-1), so the crash needs the router state that the first round
leaves behind, and every round on the routed database now opens its own session.

SRAM clock window
~~~~~~~~~~~~~~~~~

An SRAM clock pin that leads the mean register arrival by d gives the read paths d more setup and d
less hold, and the paths into the SRAM d less setup and d more hold. On the routed database of run
signoff-2, timed at 8.333 ns with sign-off's parasitics (run sram-win-1), these were the worst
slacks over the nine SRAMs:

+---------------------------+---------------+---------------+
| Path                      | Slow corner   | Fast corner   |
+===========================+===============+===============+
| Lead                      | 0.200-0.478 ns| 0.078-0.206 ns|
+---------------------------+---------------+---------------+
| Read, setup               | 1.069 ns      | 5.497 ns      |
+---------------------------+---------------+---------------+
| Read, hold                | 4.643 ns      | 1.669 ns      |
+---------------------------+---------------+---------------+
| Into the SRAM, setup      | 3.037 ns      | 6.042 ns      |
+---------------------------+---------------+---------------+
| Into the SRAM, hold       | 0.222 ns      | 0.072 ns      |
+---------------------------+---------------+---------------+

The read and write paths leave the lead free over more than 1 ns either way. Hold at the SRAM inputs
is met by hold buffers in the channels, and each 0.1 ns of lead lost adds 0.1 ns to the about
1.05 ns of buffering that the channels were sized for. The upper bound comes from the skew limit:
with every register within 0.25 ns of the mean, all clk sinks stay within 0.6 ns only for a lead of
0.35 ns or less. The lower bound keeps the extra hold buffering under about a tenth of the channel's
budget, 0.15 ns at the slow corner. The chains scale to 0.4 to 0.6 of their slow delay at the fast
corner, so the bound there is 0.06 ns. The window is therefore 0.15 to 0.35 ns at the slow corner
and 0.06 to 0.35 ns at the fast corner, and scripts/clock_report.tcl holds each corner to its own.

Timing plan
-----------

- The RTL is pipelined for 8.333 ns from its first version, because the ECO can add no flop. Synthesis
  maps for 8.333 ns. Placement, tree and routing repair run against the 8.680 ns constraints with a
  0.2 ns setup margin, so the routed base keeps slack for the ECO.
- Each recursion section closes its loop in two cycles with two rows or columns interleaved. After
  clock-to-output, setup, uncertainty and 5% derate each stage has about 6.9 ns of logic at 8.333 ns.
  The add of y is folded into the multiplier's carry-save tree, so the loop holds one subtract, one
  tree and one carry-propagate adder.
- The bank read is the other critical path. At the slow corner the 512x64 macro gives read data 6.4 to
  6.7 ns after its clock, so the SRAM clock pins are clocked ahead of the mean register arrival by the
  window derived above, and every register stays within 0.25 ns of that mean, for a spread under the
  0.6 ns skew limit.
- Hold is repaired with 80 ps of margin after the tree, 30 ps after routing and 50 ps at every corner
  in the ECO on the routed database, timed on sign-off's parasitics. The 120 MHz rounds start from
  that database. A round resizes cells on setup paths, which also speeds up the hold paths through
  them, and reroutes the nets that change. The clock round of run eco-1 alone moved the worst hold
  at the fast corner by 7 ps. The rounds therefore keep 50 ps, and each round repairs hold again
  with that margin. The last 120 MHz round repairs with 70 ps: the flow times with the kit's cell
  Liberty (revision 0.1.4), which reads fast-corner hold a few ps better than the copy that sign-off
  times with (revision 0.1.3), and a 50 ps repair left one endpoint at +0.046 ns in sign-off on an
  earlier base (run eco120-r1). The 120 MHz database of release 1.0 kept +0.094 ns (run eco120-so-1),
  that of release 1.1 +0.087 ns (run eco120-so-2), and that of release 1.2 keeps +0.076 ns (run
  eco120-so-3).
- Hold buffers may take setup slack only down to 0.40 ns at 8.680 ns, which is 0.347 ns for the
  shorter period and 50 ps to spare, so the closing database keeps positive setup at 8.333 ns.
- Every port is registered at the pin. APB reads return data from a register one cycle after the
  address phase.
