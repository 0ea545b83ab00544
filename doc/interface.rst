Quayside-MSR interface
======================

The block has one video stream in, one video stream out, an APB slave for configuration and status,
and the scan ports. Everything that verification needs at these ports is stated here. The arithmetic
behind the output pixels is in the Quayside-MSR specification.

Ports
-----

+-----------------+-----------+-------+-------+-----------------------------------------------+
| Port            | Direction | Width | Clock | Function                                      |
+=================+===========+=======+=======+===============================================+
| clk             | in        | 1     |       | pixel clock, pin at the south-west corner     |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| rst_n           | in        | 1     | async | pixel-side reset, active low                  |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| s_axis_tdata    | in        | 36    | clk   | R in 35:24, G in 23:12, B in 11:0             |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| s_axis_tvalid   | in        | 1     | clk   | beat valid                                    |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| s_axis_tuser    | in        | 1     | clk   | first pixel of a frame                        |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| s_axis_tlast    | in        | 1     | clk   | last pixel of a line                          |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| m_axis_tdata    | out       | 36    | clk   | as s_axis_tdata                               |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| m_axis_tvalid   | out       | 1     | clk   |                                               |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| m_axis_tuser    | out       | 1     | clk   |                                               |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| m_axis_tlast    | out       | 1     | clk   |                                               |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| pclk            | in        | 1     |       | APB clock, asynchronous to clk                |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| presetn         | in        | 1     | async | APB-side reset, active low                    |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| paddr           | in        | 12    | pclk  | byte address; bits 1:0 are ignored            |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| psel, penable,  | in        | 1     | pclk  | APB3                                          |
| pwrite          |           |       |       |                                               |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| pwdata          | in        | 32    | pclk  |                                               |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| prdata          | out       | 32    | pclk  | zero outside a read's access phase            |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| pready          | out       | 1     | pclk  | low while the APB side is in reset            |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| pslverr         | out       | 1     | pclk  | see CTRL                                      |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| scan_en         | in        | 1     |       | scan shift enable, 0 in functional use        |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| test_mode       | in        | 1     |       | reset bypass for test, 0 in functional use    |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| scan_in         | in        | 8     |       | chain inputs                                  |
+-----------------+-----------+-------+-------+-----------------------------------------------+
| scan_out        | out       | 8     |       | chain outputs, 0 in the RTL                   |
+-----------------+-----------+-------+-------+-----------------------------------------------+

Every data port is registered at the pins. The SoC drives every input with sg13g2_buf_4 and loads every
output with 20 fF. Input delays are 3.3 ns on s_axis_* and 9 ns on APB inputs, and output delays 3.8 ns
on m_axis_* and 9 ns on APB outputs, counted from the mean clock arrival at the registers.

Video stream
------------

The stream is AXI4-Stream without tready. A beat is a cycle with tvalid high. tuser marks the first
pixel of a frame and tlast the last pixel of a line. Gaps in tvalid may fall anywhere, also inside a
line. A frame is HEIGHT lines of WIDTH beats each.

The output beat for the input beat sampled at clock edge n is driven from edge n + 24, with the same
tuser and tlast. The latency is exactly 24 clocks for every beat, enhanced or passed through. When
m_axis_tvalid is low, m_axis_tdata, m_axis_tuser and m_axis_tlast are zero.

- An enhanced frame's output pixel is the result of the specification's arithmetic for that pixel.
- A passed-through beat is output unchanged.
- A beat that the block ignores gives a cycle with m_axis_tvalid low.

The block ignores beats while rst_n is low, after its release until the configuration reload is done,
and then until the first beat with tuser. It passes through every beat that follows a stream error
until the next tuser. Which frames are enhanced is set out under Validity in the specification. A
frame whose tuser arrives while the engine or the statistics unit is running or about to start is an
overrun and is passed through (specification, Validity). Vertical blanking, counted in clocks from a
frame's last beat to the next tuser, of at least the specification's run-length formula never gives
an overrun.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted addresses read zero and ignore writes. Fields
that are not listed read zero. Staged registers hold what software writes and reach the pixel side
only through CTRL.COMMIT. Every access completes with no wait state except while the APB side is in
reset, when pready stays low.

+---------+-------------+--------+--------------------+---------------------------------------------+
| Address | Name        | Access | Reset              | Fields                                      |
+=========+=============+========+====================+=============================================+
| 0x000   | ID          | RO     | 0x4D535201         | block identifier                            |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x004   | CTRL        | WO/RO  | 0                  | 0 COMMIT (write 1), 8 BUSY (read)           |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x008   | STATUS      | W1C/RO | 0                  | 0 OVERRUN, 1 LINE_ERROR, 2 SHORT_FRAME,     |
|         |             |        |                    | 3 EXTRA_LINE, 4 PIXEL_RESET (sticky, W1C);  |
|         |             |        |                    | 8 SURR_VALID, 9 STAT_VALID, 10 ENHANCING    |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x00C   | FRAME_COUNT | RO     | 0                  | 15:0 tuser beats taken since rst_n (none    |
|         |             |        |                    | before the reload ends)                     |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x010   | WIDTH       | staged | 2688               | 11:0                                        |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x014   | HEIGHT      | staged | 1520               | 10:0                                        |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x018   | MODE        | staged | 1                  | 0 ENABLE                                    |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x020   | COEF1       | staged | 2048               | 11:0, lane 1 coefficient (a/4096)           |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x024   | COEF2       | staged | 1024               | 11:0                                        |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x028   | COEF3       | staged | 512                | 11:0                                        |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x030   | WEIGHT1     | staged | 85                 | 7:0, retinex weight (w/256)                 |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x034   | WEIGHT2     | staged | 85                 | 7:0                                         |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x038   | WEIGHT3     | staged | 85                 | 7:0                                         |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x040   | BETA        | staged | 64                 | 7:0, color restoration (beta/64)            |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x044   | SPAN_MIN    | staged | 2048               | 15:0, least stretch span (4.12)             |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x050   | P1          | RO     | 0                  | 17:0 signed, sign-extended to 31            |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x054   | P99         | RO     | 0                  | 17:0 signed, sign-extended to 31            |
+---------+-------------+--------+--------------------+---------------------------------------------+
| 0x058   | GAIN        | RO     | 0                  | 15:0 (6.10)                                 |
+---------+-------------+--------+--------------------+---------------------------------------------+

The staged registers reset to the values that the pixel side uses after rst_n when nothing has been
committed. STATUS, FRAME_COUNT, P1, P99 and GAIN show the last status snapshot (see the
specification's Status crossing).

CTRL.COMMIT
~~~~~~~~~~~

A write of CTRL with bit 0 set commits the staged set. It ends with PSLVERR high and changes nothing if
BUSY is set, or if WIDTH is not a multiple of 32 from 64 to 2,688, or HEIGHT is not a multiple of 16
from 16 to 1,536. Otherwise it ends with OKAY, and BUSY reads 1 from the next access on until the set
has been applied and the handshake has ended. BUSY reads 0 at most 6 pclk cycles plus 4 clk cycles
after the set is applied. The pixel side applies the set at its next tuser. A set committed at least
16 clk and 4 pclk cycles before a tuser applies to that frame. A COMMIT write acts at the pclk edge
that ends its setup phase. One that completes 1 pclk cycle or more after the tuser is sampled applies
at the next tuser; between the two bounds either frame may take it. While rst_n alone is low, BUSY
reads 0 unless a commit was already in progress, and a COMMIT is taken and serves as the reload after
the release. A change of WIDTH or
HEIGHT clears SURR_VALID and STAT_VALID before that frame's mode is taken. Without video the commit
stays BUSY until the first tuser.

STATUS
~~~~~~

A write of 1 to a sticky bit clears it. A snapshot that arrives in the same cycle as the write sets its
bits after the clear, so no event is lost. ENHANCING is 1 while the frame in progress, or the last one
to end, is enhanced, and a stream error clears it. PIXEL_RESET is set by the snapshot that follows each release
of rst_n, and so also after power-up.

Where requests meet
-------------------

- A COMMIT and a status snapshot are independent. Reads of STATUS, P1, P99 and GAIN in separate accesses
  can come from different snapshots. FRAME_COUNT tells them apart.
- A COMMIT while BUSY is refused with PSLVERR, so two commits in one frame give one applied set and one
  error.
- Bank accesses never meet: the engine runs only between frames, and within a frame the upsampler's
  reads win over the decimator's writes, which wait at most 3 clocks.

Resets
------

Each reset is asserted asynchronously and released through its domain's synchronizer.

- rst_n alone: m_axis_tvalid falls in the first cycle of reset and the output stays idle. The pixel
  side returns to the register defaults, clears SURR_VALID, STAT_VALID, FRAME_COUNT, P1, P99 and GAIN,
  and after release reloads the last committed set through the configuration crossing, within 8 pclk
  cycles plus 8 clk cycles after release. Beats are ignored until the reload is done and then until the next tuser. APB
  stays usable throughout, and STATUS.PIXEL_RESET records the reset. A beat in the first cycle after
  release is ignored.
- presetn alone: the registers return to their defaults. pready is sampled low at the first three
  rising pclk edges after release and high from the fourth, so an access started in the first cycle
  after release completes at the fourth edge, and a write acts at the third. The pixel side keeps its
  active set and keeps running. A commit in progress either applies the whole committed set at the next
  tuser or applies nothing, and BUSY reads 0 once the handshake has ended. The next rst_n then keeps the
  register defaults, because XFER_VALID is clear.
- Both together: the block starts as after power-up and the first commit's set applies at the first
  tuser after it.

Test ports
----------

In functional use scan_en and test_mode are 0. With test_mode at 1 the reset synchronizers are bypassed
and rst_n and presetn reach the flops directly. With scan_en at 1 every clock gate is open and every
flop shifts along its chain from scan_in[i] to scan_out[i].
