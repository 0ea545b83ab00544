Bench trials at the end of an engine run
========================================

The overrun, stream_errors and pixel_reset runs each end with a part that places an event where the
RTL of commit a00b630 went wrong: a tuser in the clocks around the end of the engine run after a
160 x 16 frame, a stray beat in the clocks around the end of the run after a 128 x 32 frame, and a
COMMIT while rst_n alone is held low. doc/verification.rst describes what each part checks.

Run bench-t1: the RTL of a00b630
--------------------------------

The sign-off command's design and bench checks (``signoff run signoff/msr.toml --only design,bench``)
on the bench of this commit with rtl/msr_video_in.sv, rtl/msr_config_cdc.sv and the crossing list of
a00b630 put back::

    PASS  design       14 of 14 items passed, 1 s
    FAIL  bench        13 of 16 items passed, 24 s
            fail run/test=overrun: BENCH FAIL 64 errors, first: trial frame 28: STATUS reads 00000101, expected 00000001 (mask 31f) for an overrun
            fail run/test=pixel_reset: BENCH FAIL 1546 errors, first: CTRL while rst_n is low reads 00000100, expected 00000000
            fail run/test=stream_errors: BENCH FAIL 4099 errors, first: frame 54: STATUS reads 00000108, expected 00000008 (mask fffffbff)

- overrun: the tuser after 154 idle clocks is an overrun, but the engine run that ended in its clock
  still sets SURR_VALID (STATUS 00000101). After 155 to 157 idle clocks the frame is enhanced with
  wrong pixels at the start of line 0, for example ``pixel 00b00b009 is neither the enhanced pixel
  (00b00b00a) nor the input (03e03a032)`` in frame 31: the window loads next0 and next1 before the
  first-line fetch after engine_done has landed.
- stream_errors: the stray beat 119 clocks after the last beat falls in the clock in which the run
  ends. STATUS reads 00000108 after it (SURR_VALID set by the late engine_done), 00000300 after the
  first good frame, and the second good frame is enhanced (``pass-through pixel 01901701c, input was
  01f01d022``).
- pixel_reset: CTRL reads 00000100 while rst_n is low, and the COMMIT ends with PSLVERR, so the
  reload keeps the earlier 64 x 32 set and the 96 x 16 frames after it show LINE_ERROR.

Run bench-t2: the mended RTL
----------------------------

The same command on the mended RTL of this commit::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 25 s

Trials up to 157 idle clocks now give an overrun with both flags cleared, 158 and more an enhanced
frame whose every pixel matches the model, every stray beat clears both flags and is followed by two
passed-through frames, and the COMMIT under rst_n ends with OKAY and applies at the reload.

The trials first swept 140 to 200 idle clocks and 100 to 140 clocks; the twelve runs then took 30.5 s
together on a loaded machine, against the command's 40 s for all runs, which gates and mutants repeat.
The sweeps now cover 148 to 164 and 112 to 126 clocks, which still bracket every failing clock above
by six clocks or more, and the bench check took 24 s with its build.
