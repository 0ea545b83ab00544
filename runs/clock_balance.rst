Clock gates and branch balancing
================================

Run cts-2 met the insertion cap by 21 ps and left the register band and four SRAM pins outside their
windows. Run cts-3 (commit 3bd12d2) changes only the clock stage's script and starts from the same
placed database (place-p3).

Cause
-----

The 83 clock gates (sg13g2_slgcp_1) sat beside their enable logic, 230 to 720 um from the centre of
their registers, where the tree builder roots each gated branch. Their weak outputs drove that wire
in 0.33 to 0.60 ns, 0.60 ns for the engine's gate. The engine's branch therefore set the level, and the
tree builder padded the other branches up to it with 61 delay buffers in all, chains of up to ten
sg13g2_buf_16. Its balancing works on branch means in steps of about 0.1 ns, and left the gated
branches 0.29 ns early to 0.08 ns late against the ungated registers.

The SRAM chains were tuned on the rule that a smaller last buffer is slower, which does not hold into
a 3.8 fF clock pin, and bank 5 was fed over a long wire through one buffer, 0.152 ns ahead of the mean.

Fix
---

- Each clock gate is moved to the centre of its registers before the trunk and the gates are
  legalized. Gate delay falls to about 0.25 ns, the tree builder pads with 36 buffers, and the mean
  arrival falls from 2.67 to 2.34 ns.
- After the tree, each gated branch is measured against the ungated registers' mean and brought within
  0.06 ns by a chain of sg13g2_dlygate4sd1_1, sg13g2_buf_4 and sg13g2_buf_2 at its gate (34 cells). A
  gate that is late is fed from its driver's input (5 upsampler gates). Every branch is measured
  before any is changed, and the fanout copies come first, so the balancing sees them.
- Each SRAM pin gets a sg13g2_buf_16 beside an early tree net with fewer than 8 loads and a chain at
  the pin, sized from a table of measured cell delays, and aimed at 0.275 ns within 15 ps.

Three runs of the stage gave the same database. The stage took 410 s alone.

Result
------

The project's clock report at the slow corner with estimated parasitics:

+--------------------------------+-------------------------+-------------------------+
| Check                          | cts-2                   | cts-3                   |
+================================+=========================+=========================+
| clk insertion                  | 2.679 ns                | 2.390 ns                |
+--------------------------------+-------------------------+-------------------------+
| Registers around the mean      | -0.281 to +0.201 ns     | -0.164 to +0.135 ns     |
|                                | (fail)                  |                         |
+--------------------------------+-------------------------+-------------------------+
| Register skew                  | 0.483 ns                | 0.299 ns                |
+--------------------------------+-------------------------+-------------------------+
| SRAM pins ahead of the mean    | 0.152 to 0.305 ns,      | 0.258 to 0.282 ns       |
|                                | four outside            |                         |
+--------------------------------+-------------------------+-------------------------+
| SRAM pins and registers spread | 0.506 ns                | 0.417 ns                |
+--------------------------------+-------------------------+-------------------------+

The stage's own lines::

    clock: gated branch pass 0, 37 of 83 branches more than 0.06 ns off the ungated mean 2.395 ns
    clock: gated branch pass 3, 0 of 83 branches more than 0.06 ns off the ungated mean 2.395 ns
    clock: SRAM tuning pass 1, 1 pins more than 0.015 ns off the lead
    cts: after repair, setup WNS 0.449 ns TNS 0.000 ns (slow), hold WNS 0.061 ns TNS 0.000 ns (fast), hold WNS 0.131 ns (slow)

Weak points: bank 0's lead is 8 ps above the window's lower edge, and the leads fell by 5 to 15 ps
between the stage's own measurement and the report on the finished database. Five SRAM source buffers
share one tree net at 8 loads, which slows the edge at bank 4's capture gate to 0.141 ns at the slow
corner. Skew was measured at the slow corner only.
