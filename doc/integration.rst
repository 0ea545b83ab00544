Integration notes
=================

``msr`` is placed in the pixel path between the demosaic and the scaler as one hard block of
2,612.0 by 1,632.5 um. It takes the video stream on its west edge and sends it on from its east edge,
with APB, clocks, resets and test pins on the south edge. These notes give what the SoC has to provide
and what it gets. Figures come from run views-13 (``make handoff`` and ``make check-views`` on the
routed 115.2 MHz database of release 1.4, output in ``build/msr/views``) unless another run is named.
Run signoff-11 is the whole sign-off run of the same database, with the verdict SIGNOFF PASS. The open
items are listed at the end.

Views
-----

``make handoff`` writes the views of ``VIEW_DB`` (default ``build/msr/6_final.odb``) into ``VIEW_OUT``
(default ``build/msr/views``). Each Liberty view is written in an OpenROAD session of its own, with
that corner's libraries alone. The views are the files at the top of that folder. Its subfolders hold
the logs, the sign-off run of the parasitics and the comparison with flat timing.

+--------------------+---------------------------+----------------------------------------------------+
| View               | File                      | How it is made                                     |
+====================+===========================+====================================================+
| Layout             | msr.gds                   | the finish stage's stream of the routed DEF with   |
|                    |                           | the kit's cell and SRAM layouts, copied            |
+--------------------+---------------------------+----------------------------------------------------+
| Abstract           | msr.lef                   | ``write_abstract_lef -bloat_occupied_layers``      |
+--------------------+---------------------------+----------------------------------------------------+
| Netlist            | msr.v                     | ``write_verilog`` of the database, fill cells left |
|                    |                           | out                                                |
+--------------------+---------------------------+----------------------------------------------------+
| Parasitics         | msr_slow.spef,            | sign-off's own extraction of the database          |
|                    | msr_typ.spef,             | (``signoff run --only parasitics``, kept in        |
|                    | msr_fast.spef             | ``VIEW_OUT/signoff``), copied unchanged            |
+--------------------+---------------------------+----------------------------------------------------+
| Timing             | msr_slow.lib,             | ``write_timing_model`` in the functional mode with |
|                    | msr_typ.lib,              | the tree built and the corner's SPEF, without the  |
|                    | msr_fast.lib              | ports' driving cell and load                       |
+--------------------+---------------------------+----------------------------------------------------+
| Constraints        | msr_func.sdc,             | ``write_sdc`` after the mode's constraint files    |
|                    | msr_shift.sdc             | are read at the typical corner                     |
+--------------------+---------------------------+----------------------------------------------------+

The corners are those of sign-off: slow (1.08 V, 125 C) with maximum RC, typical (1.20 V, 25 C) with
nominal RC, and fast (1.32 V, -40 C) with minimum RC. We take sign-off's SPEF files as the views
rather than extracting again, so the views carry exactly the parasitics that sign-off timed. The
kit's OpenRCX rules hold one nominal model. Sign-off extracts with them, with its own via
resistances, and scales capacitance to 1.12 of nominal for the slow corner and 0.88 for the fast one.
The factor stands in each file's ``*C_UNIT`` line (1.12 PF, 1 PF, 0.88 PF), so a reader must honour
that line. The kit also ships OpenRCX rules for maximum and minimum RC (``ihp-sg13g2.max.magic.rules``
and ``ihp-sg13g2.min.magic.rules``). Sign-off does not use them, so the views don't either.

The timing views are written with the same cell Liberty as sign-off, which is the flow platform's
revision 0.1.3 of the kit's library. The SRAM views are the kit's. Timed this way, the view sessions
give exactly the slacks of run signoff-11 (setup +0.954, +3.022 and +3.493 ns, hold +0.247, +0.145
and +0.080 ns at the slow, typical and fast corners).

The SDC files are written from the session, so the mean-arrival reference of every port budget is
resolved to a register clock pin (``-reference_pin``), and they need nothing but an SDC reader.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

- Time the views with propagated clocks. Each view carries the block's own tree as
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on clk and pclk. With ideal clocks OpenSTA
  takes that tree off the view's checks and clock-to-output arcs.
- The views carry no on-chip variation. The SoC applies its own derates to them.
- The input arcs are written with an ideal edge at the pins, so they do not follow the slew of the
  SoC's driver. With the specification's sg13g2_buf_4 that costs at most 19 ps of setup and 20 ps of
  hold at the slow corner against flat timing (see below).
- The Liberty views hold the functional mode only. The scan ports have no arcs in them, because
  scan_en is held at 0. Shift mode is timed flat with ``msr_shift.sdc``.

Agreement with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view must give the port timing of flat timing on the routed database at its corner within
20 ps, less than half of the 50 ps hold uncertainty. ``make check-views`` (``scripts/check_views.tcl``) times the database flat with the corner's SPEF,
and the view alone under a wrapper in OpenSTA. Both sides get the specification's driver and load,
zero input and output delays, no derate and no uncertainty. It compares setup and hold of every video
and APB input and the late and early clock-to-output of every video and APB output. In all, 141 ports
are compared at each corner. The 18 APB inputs that the block does not read have no path on either
side.

+---------+-----------------------+-----------------------+----------------------+----------------------+
| Corner  | Input setup, worst    | Input hold, worst     | Output late, worst   | Output early, worst  |
+=========+=======================+=======================+======================+======================+
| slow    | -18.9 ps (pwdata[5])  | +19.9 ps              | -0.5 ps              | -0.4 ps              |
|         |                       | (s_axis_tdata[4])     |                      |                      |
+---------+-----------------------+-----------------------+----------------------+----------------------+
| typical | -9.7 ps               | +10.8 ps              | -0.4 ps              | -0.3 ps              |
+---------+-----------------------+-----------------------+----------------------+----------------------+
| fast    | -5.8 ps               | +5.6 ps               | -0.4 ps              | -0.3 ps              |
+---------+-----------------------+-----------------------+----------------------+----------------------+

A difference is the view's figure less the flat one. The input differences come from the driver's slew
alone. With an ideal edge on both sides they are below 0.1 ps at the slow corner (run views-edge). The
slow corner's input hold sits at the tolerance.

Placement and pins
------------------

Signal pins are 0.2 um wide and 0.8 um deep, at the die edge. Positions are the pin centres from the lower left
corner of the die.

+-------+--------+-----------------------------------------------------+------------------------+
| Edge  | Layer  | Ports, in order along the edge                      | Span                   |
+=======+========+=====================================================+========================+
| west  | Metal3 | s_axis_tdata[0..35], s_axis_tlast, s_axis_tuser,    | y 66.8 to 386.8 um     |
|       |        | s_axis_tvalid                                       |                        |
+-------+--------+-----------------------------------------------------+------------------------+
| east  | Metal3 | m_axis_tdata[0..35], m_axis_tlast, m_axis_tuser,    | y 66.8 to 386.8 um     |
|       |        | m_axis_tvalid                                       |                        |
+-------+--------+-----------------------------------------------------+------------------------+
| south | Metal2 | clk (x 10.1), rst_n, scan_en, scan_in[0..7],        | x 10.1 to 2,082.7 um   |
|       |        | scan_out[0..7], test_mode, paddr, pclk, penable,    |                        |
|       |        | prdata, pready, presetn, psel, pslverr, pwdata,     |                        |
|       |        | pwrite                                              |                        |
+-------+--------+-----------------------------------------------------+------------------------+

The clock pin is the first pin from the south-west corner, next to the SoC's clock generator. Signals
use Metal1 to Metal5 inside the block. TopMetal1 holds the block's supply straps only, and TopMetal2 is
left free over the whole block for the SoC's grid and routing.

Clocks
------

Insertion is counted from the clk pin to the mean arrival at the block's registers, with the SDC's
driver on the clock pin and its 5% derates, as the port budgets count it. The SoC balances its clock to
the demosaic and the scaler against these figures.

+---------+-------------------+----------------------+----------------------+-------------------+
| Corner  | clk insertion     | clk insertion,       | Earliest and latest  | pclk insertion    |
|         | (mean)            | signoff-11           | clock pin in the     | (mean)            |
|         |                   |                      | view                 |                   |
+=========+===================+======================+======================+===================+
| slow    | 2.060 ns          | 2.060 ns             | 1.711 to 2.223 ns    | 0.620 ns          |
+---------+-------------------+----------------------+----------------------+-------------------+
| typical | 1.340 ns          | 1.340 ns             | 1.111 to 1.509 ns    | 0.402 ns          |
+---------+-------------------+----------------------+----------------------+-------------------+
| fast    | 0.941 ns          | 0.941 ns             | 0.786 to 1.112 ns    | 0.277 ns          |
+---------+-------------------+----------------------+----------------------+-------------------+

The earliest and latest clock pins are the view's ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs for a rising clk, without derates or driver (scalar values in the views). They span
the SRAM clock pins, which are placed ahead of the registers, as well as the registers. The
specification's cap of 2.7 ns holds for the latest clk sink: the project's clock report gives
2.417 ns for the latest sink, a register, with the late derate at the slow corner (run own-8). The
same report finds the registers within -0.203 to +0.228 ns of their mean and spread over 0.431 ns,
and all clk sinks, the SRAM clock pins among them, over 0.544 ns, against the specification's 0.6 ns
skew.

pclk is asynchronous to clk. Every path between them is bounded by an 8.0 ns maximum delay and passes
through a two-flop synchronizer or is held stable by a handshake. The pixel latency is exactly 24
clocks in every mode and after every reset, so the SoC's timing generator delays the encoder's sync by
a constant 24 clocks.

Port budgets
------------

Every data port is registered at the pins. Delays count from the mean clock arrival at the block's
registers, so the reference moves with the insertion above at each corner. An input delay of 3.3 ns
means that the data reaches the pin at most 3.3 ns after the clock edge reaches that mean arrival.
The written SDC names the register whose arrival is nearest the mean at the typical corner as the
reference pin (``u_bank_ports.bank_address[25]_reg/CLK`` for clk and
``u_status_cdc.snapshot[48]_reg/CLK`` for pclk in views-13; the 120 MHz views name
``u_restore.stretch[47]_reg/CLK`` for clk, run views-13).

+-----------------------------------------+-------+-------------------+-------------------+
| Ports                                   | Clock | Input delay,      | Output delay,     |
|                                         |       | max and min       | max and min       |
+=========================================+=======+===================+===================+
| s_axis_tdata, s_axis_tvalid,            | clk   | 3.3 and 0.0 ns    |                   |
| s_axis_tuser, s_axis_tlast              |       |                   |                   |
+-----------------------------------------+-------+-------------------+-------------------+
| m_axis_tdata, m_axis_tvalid,            | clk   |                   | 3.8 and 0.0 ns    |
| m_axis_tuser, m_axis_tlast              |       |                   |                   |
+-----------------------------------------+-------+-------------------+-------------------+
| paddr, psel, penable, pwrite, pwdata    | pclk  | 9.0 and 0.0 ns    |                   |
+-----------------------------------------+-------+-------------------+-------------------+
| prdata, pready, pslverr                 | pclk  |                   | 9.0 and 0.0 ns    |
+-----------------------------------------+-------+-------------------+-------------------+
| scan_in[0..6], scan_out[0..6]           | clk   | 4.0 and 0.0 ns    | 4.0 and 0.0 ns    |
+-----------------------------------------+-------+-------------------+-------------------+
| scan_in[7], scan_out[7]                 | pclk  | 4.0 and 0.0 ns    | 4.0 and 0.0 ns    |
+-----------------------------------------+-------+-------------------+-------------------+

The SoC drives every input with sg13g2_buf_4 and loads every output with 20 fF. The video and APB
budgets are the specification's and stand in the sign-off limits. The scan budgets are a tenth of the
40 ns shift period. rst_n and presetn are asynchronous and bounded by 5.0 ns to their synchronizers.
scan_en and test_mode are static in each mode.

Power
-----

The supply pins are the block's vertical TopMetal1 straps, 34 for VDD and 34 for VSS, each 2.2 um wide
and about 1,588 um long, ending at y 1,610.5 um. They alternate at 37.8 um, so each net has a pitch of
75.6 um. The first VSS strap starts at x 37.96 um and the first VDD strap at x 75.76 um. The straps
join the Metal1 rails of the rows directly. Over the SRAMs, horizontal Metal5 straps join the SRAMs'
Metal4 supply columns to them. The block has no shape on TopMetal2.

The SoC joins the straps from horizontal TopMetal2 straps. Sign-off computed the static drop with the
block fed at the crossings of its TopMetal1 straps with TopMetal2 straps at a 100 um pitch, the first
50 um above the core's lower edge: 16 crossings on each strap, 544 for each net. The SoC must place its
TopMetal2 straps at that pitch or closer and connect at every crossing, or the block's figure no longer
holds.

The specification's limit of 3% per rail covers the whole chip, and the drops of the levels add. The
block takes 0.11% (1.27 mV of 1.20 V on VDD and 1.36 mV on VSS, at the typical corner and 46.7 mW,
run signoff-11) from the crossings to its cells. The SoC's drop from the pads to the crossings must
therefore stay within the remaining 2.89% (34.6 mV).

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop
synchronizer in the block. They may come in any order. The interface notes (Quayside-MSR interface,
section Resets) give the full behaviour.

+---------+--------+------------------------------------------------------------------------------+
| Reset   | Domain | What the SoC sees                                                            |
+=========+========+==============================================================================+
| rst_n   | clk    | m_axis_tvalid falls in the first cycle of reset. After release the block     |
|         |        | reloads the last committed configuration, within 8 pclk cycles plus 8 clk    |
|         |        | cycles after both resets are released, and ignores beats until the reload is |
|         |        | done                                                                         |
|         |        | and then until the next tuser. APB stays usable.                             |
+---------+--------+------------------------------------------------------------------------------+
| presetn | pclk   | The registers return to their defaults. pready stays low until the third     |
|         |        | rising pclk edge after release. The video path keeps running with its        |
|         |        | active configuration.                                                        |
+---------+--------+------------------------------------------------------------------------------+

With test_mode at 1 the synchronizers are bypassed, so the tester controls both resets directly.

Test
----

For scan, drive test_mode and scan_en high and shift at 25 MHz. Every clock gate is open while scan_en
is high. The chain lengths below were traced on the netlist of the release database
(``tests/scan/chains.py``, run tests-1).

+-------+-------------+--------------+-------+-------+
| Chain | Input       | Output       | Clock | Flops |
+=======+=============+==============+=======+=======+
| 0     | scan_in[0]  | scan_out[0]  | clk   | 886   |
+-------+-------------+--------------+-------+-------+
| 1 - 6 | scan_in[i]  | scan_out[i]  | clk   | 887   |
+-------+-------------+--------------+-------+-------+
| 7     | scan_in[7]  | scan_out[7]  | pclk  | 330   |
+-------+-------------+--------------+-------+-------+

No chain is inverting, and all 6,538 scan flops are on the chains. The shift simulation through every
chain passed on the final netlist in run tests-1.

The 120 MHz revision
--------------------

The ECO database gets its views from the same targets, with its own sign-off configuration for the
parasitics (``make eco120-views`` runs both)::

    make handoff VIEW_DB=build/msr_eco120/6_final.odb VIEW_OUT=build/msr_eco120/views VIEW_CLK_PERIOD=8.333 \
      VIEW_SIGNOFF=signoff/msr_eco120.toml VIEW_SIGNOFF_ARGS="-D database=build/msr_eco120/6_final"

Its pins, supply straps, scan chains, resets and port budgets are those above: the ECO keeps the
ports, pins, outline, logic and clock topology (sign-off's frozen check, run eco120-so-7); 125 of the
base's 58,519 instances are added (run own-eco-8). Its clock figures and slacks
differ a little (run views-13, on the signoff configuration of the ECO):

+---------+-------------------+------------------+------------------+-------------------+
| Corner  | clk insertion     | Setup at         | Hold             | pclk insertion    |
|         | (mean)            | 8.333 ns         |                  | (mean)            |
+=========+===================+==================+==================+===================+
| slow    | 2.060 ns          | +0.607 ns        | +0.268 ns        | 0.620 ns          |
+---------+-------------------+------------------+------------------+-------------------+
| typical | 1.340 ns          | +2.675 ns        | +0.172 ns        | 0.402 ns          |
+---------+-------------------+------------------+------------------+-------------------+
| fast    | 0.941 ns          | +3.146 ns        | +0.093 ns        | 0.277 ns          |
+---------+-------------------+------------------+------------------+-------------------+

Each Liberty view of the ECO matches flat timing within the 20 ps tolerance (``make eco120-views``,
run views-13): worst -18.9 ps input setup and +19.9 ps input hold at the slow corner, and under 11 ps
at the typical and fast corners. Static drop is 0.12% (1.32 mV on VDD, 1.42 mV on VSS) and power
48.6 mW on the workload at 8.333 ns (run eco120-so-7).

Open items
----------

- The kit's extra DRC rules pass on the release 1.4 GDS of both revisions, 862 rules, no marker
  (runs extra-15, extra-16), but neither they nor the sign-off command check inside the kit's SRAMs,
  which both read as black boxes.
- The GDS carries no fill, and neither sign-off run checks density. The kit's density deck on the
  release 1.4 base GDS (run density-2, outside sign-off) misses every global minimum: Activ 28.5%
  against 35%, Metal1 25.1%, Metal2 15.3%, Metal3 18.3%, Metal4 16.3% and Metal5 9.2% against 35%,
  TopMetal1 5.6% and TopMetal2 0% against 25%, with 83 markers of the 800 um window rule (25%) on
  Metal1 to Metal5.
  GatPoly (18.8%) and every maximum pass. Fill over the block, by a fill stage of the block or by
  the SoC's fill with the block's area open to it, is still to be done; its added capacitance is
  not in the views' parasitics.
- The stricter antenna probe (``make strict-antenna``, outside sign-off), which counts a diode for a
  layer only once that layer joins it, marks the cumulative rule Ant.b (limit 200) at two gates of
  the release 1.4 GDS: an input of the sg13g2_a21oi_1 ``_37582_`` at 200.2 and bank 5's ``A_DIN[8]``
  inside the SRAM at 202.9, or 203.9 in the 120 MHz revision (runs antenna-3, antenna-4). Sign-off's
  antenna check passes (0 nets), and neither net has a diode.
- The project's clock report passes every target on both revisions (runs own-8 and own-eco-8), with
  22 ps of margin on the slow corner's register band (+0.228 ns against 0.25) and 25 ps on the
  nearest SRAM lead (0.175 ns against 0.15).
- The Liberty views hold no shift-mode arcs.
- The input arcs ignore the driver's slew, and at the slow corner their hold figure is 0.1 ps inside
  the 20 ps tolerance.
- The views have not been read by the SoC's own tools. Only OpenSTA has read them here.
