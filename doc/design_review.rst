Design review
=============

The plan was reviewed against the requirements before design work, and again by reading the plan after
the specification was written. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. Rows 12 to 14 come from the second
reading. Row 15 is a case that the first global route showed, worked through again on the changed
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Column passes read and write one bank in one cycle where a column pair ends. With Lw = 9 and 12
       node rows, cycle 25 reads node (0, 3) in bank 0 while node (8, 0) is written to bank 0. At 1 or 2
       node rows every pair collides, and a change of SECTIONS moves the lags.
     - high
     - Column pairs padded to a multiple of 8 node rows. Lw = 2 * SECTIONS + 3 keeps m and m + 1 off
       multiples of 8 for SECTIONS 2 to 4.
     - Bank wrapper assertion; model schedule check of every legal height at SECTIONS 2 to 4; bench
       heights of 1, 2, 3 and 12 node rows
   * - 2
     - The skew limit can't hold the SRAM clock offset and the port window together (0.5 ns early SRAM
       pins with a port register 0.3 ns late give 0.8 ns).
     - high
     - SRAM pins 0.25 to 0.30 ns early, every register within 0.25 ns of the mean, trimmed again on
       the routed database from extracted parasitics.
     - Clock report on every routed run; route_eco.rst and clock_closure.rst. In release 1.4 every
       target passes at both corners: spread of all clk sinks 0.544 ns, registers -0.203 to +0.228 ns
       around the mean, the nine SRAM leads 0.175 to 0.315 ns at the slow corner (run own-8), and
       sign-off's port skew is 0.131 ns (run signoff-11). Release 1.3 missed the band, skew and
       spread at one late leaf (run own-5, clock_closure.rst attempt 8)
   * - 3
     - The recursion loop has about 13.8 ns of logic in two stages at 8.333 ns, not 15.5, so a 7.75 ns
       split misses by 0.88 ns.
     - high
     - 6.9 ns a stage, the add of y folded into the carry-save tree, msr_section timed alone first.
     - Section trial run record
   * - 4
     - Closing the base at 8.680 ns leaves 0.347 ns that a 4% ECO can't recover, because xor2 and xnor2
       come in one size.
     - medium
     - Synthesis maps for 8.333 ns; placement, tree and routing repair at 8.680 ns with 0.2 ns margin.
     - Routed base slack at 8.333 ns, before the first ECO round
   * - 5
     - 40 um channels can't hold the read registers, input registers and about 550 hold buffers for four
       banks.
     - medium
     - Channels sized from their content, 80 to 100 um, soft blockages at their mouths.
     - Placement density and global-route overflow of the first placed floorplan
   * - 6
     - Whole-bin percentiles make the output jump by 1.5 log2 units when P1 moves one bin, and a flat
       frame divides by zero.
     - medium
     - Percentiles interpolated inside their bins; span clamped to SPAN_MIN and 1024.
     - Bench flat-frame run; model test with a slowly moving scene
   * - 7
     - A second commit in one frame gets no error and overwrites or drops the first.
     - medium
     - Acknowledge only when the set is applied; COMMIT while BUSY ends with PSLVERR.
     - Bench run with two commits in one frame and a BUSY poll
   * - 8
     - presetn during a commit can give the pixel side a mix of two sets.
     - medium
     - presetn clears the handshake and XFER_VALID, never the transfer register.
     - Bench run with presetn in mid-commit
   * - 9
     - After rst_n alone at a non-default size the pixel side returns to 2,688 x 1,520 and stays in
       pass-through for good.
     - medium
     - Reload of the last committed set after release.
     - Bench run with rst_n in mid-traffic at a small size, enhanced again by the third frame
   * - 10
     - At a clamped bottom edge both upsampler reads and the decimator write go to one bank.
     - medium
     - Read once where j0 = j1; the write waits in a holding register, at most 3 clocks.
     - Bench heights that are multiples of 32 with tvalid gaps; bank wrapper assertion
   * - 11
     - A line after the configured last line reaches the banks while the engine owns them, and the
       surrounds are used without being marked invalid.
     - medium
     - Every stream error is handled as an overrun and keeps the pixel path off the banks until tuser.
     - Bench runs with an extra line, a short line and a missing tuser
   * - 12
     - At power-up the pixel side would load a transfer register that no reset has set, so a random size
       or coefficient applies when nothing was committed.
     - high
     - XFER_VALID, cleared by presetn and set by COMMIT; while it is clear a reload keeps the defaults.
     - Bench run from power-up with no commit
   * - 13
     - A reload after rst_n that waits for a frame start keeps BUSY set with the sensor off and misses a
       tuser that comes right after release.
     - medium
     - The reload is applied as soon as its request arrives, within 8 clk and 8 pclk cycles, and beats
       are ignored until then.
     - Bench run with rst_n alone and a tuser in the first cycle after release
   * - 14
     - When every frame is short, no frame reaches the configured last line, so no status snapshot is
       taken and STATUS shows no error.
     - medium
     - A snapshot is also taken on every stream error and overrun, and waits while the crossing is busy.
     - Bench run with every frame shorter than HEIGHT
   * - 15
     - With both bank columns side by side and each channel closed by bank rows on both sides, channel
       B's 1,751 nets leave through about 700 tracks, and nothing crosses the columns below Metal5, so
       global routing overflows in 22,749 places (grt-1).
     - high
     - The columns stand flush with the core's west and east edges, each half channel opens into a
       1,003 um spine, and the channel height follows the nets through its mouth.
     - Global route of the new floorplan (grt-2, no overflow) and the floorplan check in CI
