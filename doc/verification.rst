Verification
============

The Python reference model (model/msr_model.py) follows the specification bit for bit: the arithmetic,
the frame-level validity rules, the configuration crossing's choice of frame, stream errors and
overruns. It also checks the engine's bank schedule cycle by cycle for every legal frame size. The
self-checking testbench (tb/msr_tb.sv) was written from the specification and the interface notes,
without the RTL. It drives the stream and APB, and checks every output beat against the model's
expected data or against the input for passed-through frames, with the latency of exactly 24 clocks,
zero outputs while tvalid is low, and the register reads that the interface notes give.

Expected data is written by tests/cases/gen_vectors.py from the model into tests/cases/vectors. Input
pixels are computed by the same integer scene and xorshift32 noise in both, so only the expected
pixels of enhanced frames are stored.

Bench runs
----------

The sign-off bench runs each entry below once, with the pixel clock at 8.680 ns and pclk at 20 ns.

+----------------+-----------------------------------------------------------+--------------------+
| Run            | What it checks                                            | Plan cases         |
+================+===========================================================+====================+
| workload       | 128 x 256 frames back to back at one pixel per clock, 4   | throughput, power  |
|                | clocks of horizontal blanking; prints pixels_per_clock    | activity           |
+----------------+-----------------------------------------------------------+--------------------+
| gaps           | 96 x 384 (12 node rows) with tvalid gaps in about half    | 1, 10              |
|                | the cycles                                                |                    |
+----------------+-----------------------------------------------------------+--------------------+
| heights        | 1, 2, 3 and 8 node rows (16, 48, 80 and 256 lines) with   | 1, 10              |
|                | gaps, a size change each three frames                     |                    |
+----------------+-----------------------------------------------------------+--------------------+
| flat           | flat frames at SPAN_MIN = 0 (maximum gain), then a grey   | 6                  |
|                | scene whose R fills every histogram bin                   |                    |
+----------------+-----------------------------------------------------------+--------------------+
| commits        | two commits in one frame with a BUSY poll, illegal sizes, | 7                  |
|                | ENABLE off and on                                         |                    |
+----------------+-----------------------------------------------------------+--------------------+
| pixel_reset    | rst_n alone in mid-traffic at 64 x 32, a tuser in the     | 9, 13, resets      |
|                | first cycle after release, reload with the sensor off;    |                    |
|                | before the video, three rst_n trials against the status   |                    |
|                | crossing (below); last, a commit while rst_n is held low, |                    |
|                | BUSY 0 before it and 1 after, and the first frame after   |                    |
|                | the reload at the committed size of 96 x 16               |                    |
+----------------+-----------------------------------------------------------+--------------------+
| presetn        | presetn alone in mid-traffic, an access in the first      | resets             |
|                | cycle after release                                       |                    |
+----------------+-----------------------------------------------------------+--------------------+
| presetn_commit | presetn from 12 clocks before to 2 after the applying     | 8                  |
|                | tuser: the whole set or nothing                           |                    |
+----------------+-----------------------------------------------------------+--------------------+
| powerup        | no commit after power-up: register defaults, and a small  | 12                 |
|                | frame flagged against the default size                    |                    |
+----------------+-----------------------------------------------------------+--------------------+
| stream_errors  | extra line, short line, long line, missing tuser, short   | 11                 |
|                | frame, each followed by the recovery sequence; then       |                    |
|                | 128 x 32 without gaps, one beat without tuser 112 to 126  |                    |
|                | clocks after the last beat, around the end of the engine  |                    |
|                | run, each followed by the recovery sequence               |                    |
+----------------+-----------------------------------------------------------+--------------------+
| overrun        | vertical blanking shorter than an engine run at 64 x 64;  | overrun            |
|                | then 160 x 16, a tuser 148 to 164 idle clocks after the   |                    |
|                | last beat, around the end of the engine run, each trial   |                    |
|                | an overrun or enhanced (below)                            |                    |
+----------------+-----------------------------------------------------------+--------------------+
| short_frames   | every frame shorter than HEIGHT, errors seen in STATUS    | 14                 |
+----------------+-----------------------------------------------------------+--------------------+

The plan cases are the rows of the design review table. The full-size test (tests/run_fullframe.sh,
``make fullframe``) sends three 2,688 x 1,520 frames and checks all 4,085,760 pixels of the third,
enhanced frame against the model. It is not one of the sign-off runs because it takes about five
minutes.

Reset trials of the status crossing
-----------------------------------

The pixel_reset run starts with three rst_n pulses before any video, each with STATUS cleared
first. They rest on two rules of the specification: the clk-side reset is released through a
two-flop synchronizer, and the first snapshot request after rst_n waits 15 clocks after that
release. The request flop therefore rises at the 18th rising clk edge after rst_n rises. The pclk
side takes the request at the third pclk edge after that (two synchronizer edges, then the take),
and a STATUS read whose setup phase ends at pclk edge n after clk edge 18 shows PIXEL_RESET only
for n of 4 or more. The bench places every pulse from the times of the last clk and pclk edges, so
the trials follow +period_ns.

+------------+------------------------------------------------------+------------------------------+
| Trial      | Pulses                                               | Checks                       |
+============+======================================================+==============================+
| cut-off    | A 3 ns pulse. Its PIXEL_RESET request is cut off     | PIXEL_RESET clear at pclk    |
|            | 0.5 ns after the pclk side takes it, before the      | edge 3 after the second      |
|            | acknowledge reaches the clk side, by a 1.5 ns pulse  | pulse, STATUS reads 0x10     |
|            | with no clk edge inside. The first pulse is placed   | later (its snapshot is not   |
|            | so that clk edge 3 after the second falls less than  | lost)                        |
|            | 20 - 2 x 8.68 = 2.64 ns after a pclk edge, where a   |                              |
|            | request that did not wait would be answered by the   |                              |
|            | old acknowledge. STATUS is cleared in between.       |                              |
+------------+------------------------------------------------------+------------------------------+
| early side | 3 ns between two clk edges, with a pclk edge between | PIXEL_RESET clear at pclk    |
|            | clk edges 17 and 18 after release                    | edge 3, STATUS reads 0x10    |
|            |                                                      | later                        |
+------------+------------------------------------------------------+------------------------------+
| late side  | 3 ns between two clk edges, with a pclk edge between | PIXEL_RESET set at pclk      |
|            | clk edges 18 and 19 after release                    | edge 4                       |
+------------+------------------------------------------------------+------------------------------+

A release one clk edge early moves the request to clk edge 17, and in the early-side trial that is
one pclk edge earlier. A release one edge late shows in the late-side trial in the same way. Neither
pulse spans a clk edge, so only the asynchronous clear can reset the synchronizer's first stage,
and the early-side trial also checks that an assertion clears both stages at once. A shorter or
missing hold-off brings PIXEL_RESET several pclk edges early in the cut-off and early-side trials.

Each check was seen to fail on a copy of the design changed by hand (not committed), with the bench
built as the sign-off command builds it and the pixel_reset run:

+-------------------------------------+----------------------------------------------------------+
| Change in the copy                  | First failing message                                    |
+=====================================+==========================================================+
| hold-off count with bit 0 of        | cut-off trial: STATUS.PIXEL_RESET reads 1 at pclk edge 3 |
| ``holdoff - 1`` held at 0 (mutant   | after rst_n clk edge 18, expected 0 (and the same in the |
| 13)                                 | early-side trial)                                        |
+-------------------------------------+----------------------------------------------------------+
| ``holdoff == 0`` held at 1 in the   | the same two messages                                    |
| start condition (mutant 99)         |                                                          |
+-------------------------------------+----------------------------------------------------------+
| first stage of u_clk_reset_sync     | release trial, early side: STATUS.PIXEL_RESET reads 1 at |
| without reset (mutant 15)           | pclk edge 3 after rst_n clk edge 18, expected 0          |
+-------------------------------------+----------------------------------------------------------+
| rst_n leaves PIXEL_RESET out of the | STATUS after rst_n cut off a snapshot request reads      |
| pending events                      | 00000000, expected 00000010 (and the early-side and      |
|                                     | late-side checks)                                        |
+-------------------------------------+----------------------------------------------------------+
| three-flop reset synchronizers      | release trial, late side: STATUS.PIXEL_RESET reads 0 at  |
|                                     | pclk edge 4 after rst_n clk edge 18, expected 1          |
+-------------------------------------+----------------------------------------------------------+
| writes to STATUS ignored            | STATUS before a reset trial reads 00000010, expected     |
|                                     | 00000000                                                 |
+-------------------------------------+----------------------------------------------------------+

The unchanged copy passes the same run. The sign-off command's own mutants 13, 15 and 99 are caught
by the pixel_reset run (run mut-4).

Note that no mutant produced the outcome that the hold-off exists for, a lost PIXEL_RESET snapshot.
With mutant 99 the first pulse's own request does not wait either, so nothing is in flight when the
second pulse comes. With mutant 13 the first request is early as well. Even where a request is cut
off just after its take, as in the RTL's trial, the old acknowledge leaves the clk side at clk edge
9 after the second pulse (about 80 ns after the cut-off), and the shortened count of 8 ends at edge
10. At the specified clock periods the shorter count therefore loses nothing. Both mutants are
caught by the early PIXEL_RESET alone.

Trials at the end of an engine run
----------------------------------

The overrun and stream_errors runs end with trials that place a tuser or a stray beat in each clock
of a window around the end of the engine run that follows a good frame. Each of these parts starts
with a commit of its own size in the blanking of the run's last earlier frame, then three frames that
pass, pass and are enhanced, so the first trial follows an enhanced frame with no event pending. The
earlier frames of both runs are sent and checked exactly as before.

In overrun the trials run at 160 x 16 after the 64 x 64 frames. The last clock in which a tuser is
still an overrun is a property of the RTL, so each trial accepts either outcome and checks it
completely:

- Overrun: STATUS reads OVERRUN, no other event, and SURR_VALID and STAT_VALID at 0. The trial frame
  and the next are passed through exactly, and the third is enhanced.
- Enhanced: STATUS reads no event and both flags set. Every pixel of the trial frame and of the next
  matches the model, with the surrounds and statistics of the frame before each.

The bench reads STATUS at the middle line of the trial frame and takes the outcome from OVERRUN.
A pixel that matches neither outcome, a frame that mixes them, or pixels that disagree with STATUS
fail the run. The third frame of a trial is enhanced in both outcomes, and its short blanking starts
the next trial.

In stream_errors the trials run at 128 x 32, and their frames are sent without tvalid gaps, so each
stray beat comes exactly at its offset. The first good frame's own engine run ends about five clocks
before its statistics, so its snapshot shows SURR_VALID set. The checks there are STAT_VALID at 0 and
the second good frame passed through.

The pixel_reset run ends with a commit while rst_n is held low with the sensor off. We put it there
because that run already holds the other rst_n cases and ends in a steady enhanced state at
64 x 32, so the committed 96 x 16 set differs from the active one in size and coefficients. Its
status-crossing trials come before any video and are not affected. 250 clocks after the assertion
the bench writes the staged registers, reads CTRL with BUSY 0, commits with OKAY and reads BUSY 1.
rst_n is released 3 clocks later, CTRL must read 0 within 8 pclk cycles plus 8 clk cycles, and the first
tuser comes 40 clocks after release at the committed size.

The three added parts failed on the RTL before the mends of the overrun window, the late engine_done
and the reload request after rst_n, and pass on the mended RTL; runs/bench_trials.rst gives the
failure lines and the run times.

Results
-------

- All twelve runs pass on the RTL, in the sign-off run signoff-11 of run clean-5 (bench 16 of 16
  items), and the workload gives pixels_per_clock = 1.0. On the RTL of a00b630 the runs overrun,
  stream_errors and pixel_reset fail in their added parts (run bench-t1).
- Coverage passes the 90% bars (signoff-11):

  +----------+-------------------+---------+
  | Measure  | Covered           | Share   |
  +==========+===================+=========+
  | Lines    | 955 of 970        | 98.5%   |
  +----------+-------------------+---------+
  | Branches | 346 of 360        | 96.1%   |
  +----------+-------------------+---------+

- Mutants (signoff-11): 28 of 30 caught against a bar of 85%, and 20 of 20 of the control logic
  against 70%. The two survivors are listed below.
- The bench passes on the synthesized and the routed netlists from three random starts and from all
  ones (gatesim, 24 of 24 items, signoff-11). The routed netlist is proved equal to the synthesized
  one, and the synthesized netlist matches the RTL (equiv and rtl, signoff-11).
- The model's own tests (28) pass, among them the schedule check for SECTIONS 2, 3 and 4 and a
  test that expects Lw = 17 to be reported as a collision.
- The full-size test passes at SECTIONS = 2: all 4,085,760 pixels of the enhanced frame match the
  model (run fullframe-2, 426 s in Verilator).

Known weaknesses
----------------

Two mutants survive the bench (runs mut-4, signoff-8, signoff-10 and signoff-11, the same two). Both change only the SRAM
inputs and the bank read registers. The specification's
rules for them (the upsampler's priority on its own bank, and a stream error keeping the pixel path
off the banks) are stated at the bank pins, which the bench can't see, because it drives and reads
the ports alone. The bank ports' own assertions are left out of the mutant runs. We ran all twelve
runs on a copy with each mutant applied by hand, with those assertions in: all pass and no
assertion fires. That was done with the bench before the trials at the end of an engine run were
added, and has not been repeated with them. The reasoning below is why no port or register changes.

Mutant 1 (msr_bank_ports, ``upsampler_hit`` true for every bank while the upsampler reads):

- While the engine is idle, every bank is read when the upsampler reads. The two banks that the
  upsampler asked for get the same address and enable as before, and ``upsampler_select`` picks only
  those two, so the upsampler's data is unchanged.
- The other banks' read registers take extra words. The engine's lane inputs come from the bank
  read registers, and in a run the word of every valid slot was captured by the engine's own read
  of that slot. An extra read from the last idle clock is captured before the engine's first read
  can be. Invalid slots (padding rows after the last node of a column pair, draining between passes,
  the missing partner of an odd last row or column) feed garbage only into a state whose results are
  never written, and every pair starts at position 0 with a first node, which sets the section
  state to its input.
- The held decimator write waits whenever the upsampler reads, not only when it reads the held
  bank. The upsampler reads in bursts of at most two clocks (fetch ahead at pixel 32k + 24, two
  reads at the clamp, two after an engine run), at least 8 clocks apart, so the wait stays within
  two clocks as before. The holding register keeps bank, address and data until the next node write,
  at least 32 clocks later, so the same word goes to the same address. The write carries only L
  under its mask, which the upsampler never reads, and the engine starts from ``dec_done``, which
  already allows for the longest wait. Bank contents are therefore the same when the engine reads
  them.

Mutant 9 (msr_upsampler, ``upsampler_read`` not masked by ``frame_abort``):

- It differs only in the clock after a line error or extra line, when a fetch was already requested.
  ``tag_valid`` keeps its own mask in the netlist (the mutant changes only the ``upsampler_read``
  flop's input), so the returned words never reach the column, ahead or next registers, whose clock
  gates follow ``tag_valid``.
- The extra read can delay a held node write by one clock, within the same two-clock bound, and the
  read and write never meet on one bank, because ``hold_dispatch`` excludes a bank being read. After
  the abort the frame's node values are not used: ``dec_wait`` is cleared, so no engine run follows,
  and the next good frame writes every node before the next run.
- The extra word lands in a bank read register, which matters only as under mutant 1.

Own checks
----------

- Four-state reset simulation (tests/fourstate, ``make fourstate``): Icarus, all inputs unknown at
  start, both resets asserted, then released. No control output (m_axis_tvalid, m_axis_tuser,
  m_axis_tlast, pready, pslverr) may be X or Z after reset. Icarus 13 can't read the package's named
  struct constant or the unpacked array parameters of the log2 and exp2 tables, so the script
  simulates a copy in which only those declarations are rewritten, and it also runs the synthesized
  netlist with the kit's cell models as written. It was seen to fail on a copy of msr_restore with
  the reset taken off the output valid flops.
- Scan shift simulation (tests/scan, ``make scan-sim``): traces the eight chains in the netlist
  written from the placed database and shifts a pattern longer than each chain through it in shift
  mode. It was seen to fail on a netlist with one SCE pin cut, and its tracer on a chain with two scan
  inputs swapped and on a chain with a flop of the other clock.
