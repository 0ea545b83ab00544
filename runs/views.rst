Hand-off views and their check against flat timing
==================================================

The views of the 115.2 MHz database (``build/msr/6_final.odb``, the database of run signoff-2) were
built again by ``make handoff`` and compared with flat timing by ``make check-views`` at commit
a35b516 (run views-1, output in ``build/msr/views``). The views that ``make signoff`` had written for
signoff-2 were compared by the same check (run views-0). Runs views-0, views-fault and views-copy
ran at commit 5edc89b, whose scripts differ from a35b516 by one comment in views.tcl. Run views-edge
ran in the working tree before 5edc89b, on views whose check figures equal those of views-1.

Causes
------

The earlier views took every corner's SPEF from the kit's nominal rules, and their Liberty from the
kit's cell library. Sign-off extracts once with the kit's rules and its own via resistances, then
scales capacitance to 1.12 for the slow corner and 0.88 for the fast one, and it times the cells with
the flow platform's Liberty (revision 0.1.3), not the kit's (0.1.4). The views now copy sign-off's
SPEF files from ``signoff run --only parasitics`` on the same database and read the platform's cell
Liberty. With that, each view session repeats signoff-2's slacks exactly::

    views: func slow, setup WNS 0.651 ns, hold WNS 0.229 ns
    views: func typ, setup WNS 3.007 ns, hold WNS 0.120 ns
    views: func fast, setup WNS 3.539 ns, hold WNS 0.046 ns

A first build of the views on the kit's library gave setup +0.311 ns (slow) and hold +0.001 ns (fast)
on the same database and parasitics. The ECO stage reports the same setup slack, because the flow
reads the kit's library. The flow therefore judges slack about 0.34 ns below sign-off at the slow
corner.

Two more faults showed up while the check was written:

- ``write_timing_model`` adds the SDC's output load once more. The clock-to-output table is built
  around the arrival with the 20 fF already on the port, so at 20 fF a first version of the view gave
  62 ps more than flat timing at the typical corner (the output buffers are sg13g2_buf_1). The view is now written without
  ``set_load`` as well as without ``set_driving_cell``, and both are replayed before the SDC is written.
- The views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. With ideal clocks OpenSTA
  takes the tree off the view's arcs, and the first comparison was off by 1.2 to 1.8 ns. The view is
  timed with propagated clocks, as the SoC will after its tree, and the integration notes say so.

Results
-------

Worst difference, view less flat, over 141 ports at each corner (the 18 unread APB inputs have no path
on either side). The tolerance is 20 ps.

+---------+----------------+--------------------+--------------------+--------------------+
| Corner  | Check          | views-0            | views-1            | views-fault        |
+=========+================+====================+====================+====================+
| slow    | input setup    | -190.3 ps (pwrite) | -18.9 ps           |                    |
|         | input hold     | +134.4 ps          | +20.0 ps           |                    |
|         | output late    | +80.9 ps           | -0.5 ps            |                    |
|         | output early   | +71.8 ps           | -0.4 ps            |                    |
+---------+----------------+--------------------+--------------------+--------------------+
| typical | input setup    | +122.9 ps          | -9.7 ps            |                    |
|         | input hold     | +38.4 ps           | +10.8 ps           |                    |
|         | output late    | +81.4 ps           | -0.4 ps            |                    |
|         | output early   | +72.2 ps           | -0.3 ps            |                    |
+---------+----------------+--------------------+--------------------+--------------------+
| fast    | input setup    | +235.5 ps          | -5.8 ps            | +3,815.7 ps        |
|         | input hold     | +42.1 ps           | +5.5 ps            | -776.6 ps          |
|         | output late    | +95.5 ps           | -0.4 ps            | +1,753.3 ps        |
|         | output early   | +88.2 ps           | -0.3 ps            | +1,718.0 ps        |
+---------+----------------+--------------------+--------------------+--------------------+
| verdict |                | FAIL at every      | PASS at every      | FAIL               |
|         |                | corner             | corner             |                    |
+---------+----------------+--------------------+--------------------+--------------------+

views-fault is the check run on a bad input, the slow view compared at the fast corner
(``make check-views CHECK_CORNERS=fast CHECK_LIB=build/msr/views/msr_slow.lib``)::

    FAIL  views fast: input setup worst difference +3.8157 ns at pwdata[0] (flat 2.0895 ns), tolerance 0.020 ns
    FAIL  views fast: output late worst difference +1.7533 ns at m_axis_tlast (flat 1.3978 ns), tolerance 0.020 ns
    make: *** [flow/backend.mk:63: check-views] Error 1

In views-1 the input differences come from the driver's slew alone. The views are written with an
ideal edge at the inputs. Run views-edge timed the slow corner with a copy of the check whose inputs
get ``set_input_transition 0`` in place of the driving cell on both sides, and gave 0.0 ps on the
inputs. The slow corner's input hold reaches the tolerance::

    PASS  views slow: input setup worst difference -0.0189 ns at pwdata[5] (flat 1.6811 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0200 ns at s_axis_tdata[4] (flat 1.1877 ns), tolerance 0.020 ns

The same target served a second database. A copy of the database under ``build/msr_copy`` went
through ``make handoff`` and ``make check-views`` with ``VIEW_DB`` and ``VIEW_OUT`` set (run
views-copy). Sign-off exported ``build/msr/../../build/msr_copy/6_final.odb``, and every figure equalled
views-1: the Liberty, LEF and SDC files are identical. The views.tcl of 5edc89b differs from the one
that run used by one blank line.

Not checked
-----------

- The views were read only by OpenSTA. No other timer or abstract reader has read them.
- The LEF, GDS and netlist were written but not compared with the database here. LVS and DRC of the
  GDS are sign-off's (signoff-2).
- The shift mode has no Liberty view, and the shift SDC was not timed against anything but its own
  session (setup +2.666 ns, hold +0.120 ns at typical).
- The 120 MHz ECO database does not exist yet, so its views are not built.

Release views (views-2 and views-3)
-----------------------------------

The same targets on the release databases. ``make check-views`` on the signoff-4 base and
``make eco120-views`` on the 120 MHz database, each with the parasitics of its own configuration::

    PASS  views slow: input setup worst difference -0.0189 ns at pwdata[12] (flat 0.6184 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0199 ns at s_axis_tdata[4] (flat 1.2035 ns), tolerance 0.020 ns
    PASS  views typ: input hold worst difference +0.0108 ns at s_axis_tdata[4] (flat 0.8201 ns), tolerance 0.020 ns
    PASS  views fast: input hold worst difference +0.0055 ns at s_axis_tdata[4] (flat 0.6142 ns), tolerance 0.020 ns

    PASS  views slow: input setup worst difference -0.0197 ns at s_axis_tuser (flat -0.7831 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0199 ns at s_axis_tdata[4] (flat 1.2035 ns), tolerance 0.020 ns
    PASS  views typ: input setup worst difference -0.0106 ns at s_axis_tuser (flat -0.5833 ns), tolerance 0.020 ns
    PASS  views fast: input setup worst difference -0.0058 ns at s_axis_tuser (flat -0.4654 ns), tolerance 0.020 ns

The first block is the base (views-2), the second the 120 MHz revision (views-3). Output differences
stay under 1 ps at every corner in both. Each view session repeats its sign-off run's slacks (setup
+0.682 and +0.508 ns at the slow corner, hold +0.080 and +0.094 ns at the fast one). The slow
corner's input figures sit within 0.3 ps of the 20 ps tolerance in both revisions, since the views'
input arcs ignore the driver's slew; that weakness is listed in the integration notes.

Release 1.1 (views-4, views-5)
------------------------------

``make signoff-views`` in the build of run clean-1, after commit 6338fc1 fixed the path by which
the views' sign-off extraction found its database (in clean-1 it read another checkout's database and
the view session stopped on the unannotated drivers, run views-4a)::

    PASS  views slow: input setup worst difference -0.0189 ns at pwdata[5] (flat 1.7012 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0199 ns at s_axis_tdata[4] (flat 1.2346 ns), tolerance 0.020 ns
    PASS  views typ: input hold worst difference +0.0108 ns at s_axis_tdata[4] (flat 0.8421 ns), tolerance 0.020 ns
    PASS  views fast: input hold worst difference +0.0056 ns at s_axis_tdata[4] (flat 0.6290 ns), tolerance 0.020 ns

    PASS  views slow: input setup worst difference -0.0189 ns at pwdata[5] (flat 1.7013 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0199 ns at s_axis_tdata[4] (flat 1.2346 ns), tolerance 0.020 ns
    PASS  views typ: input hold worst difference +0.0108 ns at s_axis_tdata[4] (flat 0.8421 ns), tolerance 0.020 ns
    PASS  views fast: input hold worst difference +0.0055 ns at s_axis_tdata[4] (flat 0.6290 ns), tolerance 0.020 ns

The first block is the base (views-4), the second the 120 MHz revision (views-5). Output differences
stay under 1 ps at every corner in both. Each view session repeats its sign-off run's slacks (setup
+0.694 and +0.405 ns at the slow corner, hold +0.084 and +0.087 ns at the fast one, signoff-5 and
eco120-so-2).

Release 1.2 (views-6, views-7)
------------------------------

``make signoff-views`` inside run release12-1, on the databases of commit 5283861; 24 of 24 items
pass::

    PASS  views slow: input setup worst difference -0.0189 ns at pwdata[5] (flat 1.7012 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0199 ns at s_axis_tdata[4] (flat 1.2352 ns), tolerance 0.020 ns
    PASS  views typ: input hold worst difference +0.0108 ns at s_axis_tdata[4] (flat 0.8425 ns), tolerance 0.020 ns
    PASS  views fast: input hold worst difference +0.0056 ns at s_axis_tdata[4] (flat 0.6293 ns), tolerance 0.020 ns

    PASS  views slow: input setup worst difference -0.0188 ns at pwdata[5] (flat 1.7012 ns), tolerance 0.020 ns
    PASS  views slow: input hold worst difference +0.0199 ns at s_axis_tdata[4] (flat 1.2352 ns), tolerance 0.020 ns
    PASS  views typ: input hold worst difference +0.0108 ns at s_axis_tdata[4] (flat 0.8425 ns), tolerance 0.020 ns
    PASS  views fast: input hold worst difference +0.0056 ns at s_axis_tdata[4] (flat 0.6293 ns), tolerance 0.020 ns

The first block is the base (views-6), the second the 120 MHz revision (views-7). Output differences
stay under 1 ps at every corner in both. Each view session repeats its sign-off run's slacks (setup
+0.735 and +0.452 ns at the slow corner, hold +0.076 ns at the fast one in both, signoff-6 and
eco120-so-3), and gives a mean clk register arrival of 2.340, 1.522 and 1.071 ns at the slow, typical
and fast corners in both revisions.
