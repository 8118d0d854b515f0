Gap paths and hold buffers of the 1.2 GHz grade
===============================================

The 1.2 GHz grade takes the period from 941 ps to 833 ps at both levels. This
record times three families of paths that were expected to close the gap
first, sorts every hold buffer by the end that it protects, and counts the
cells of each threshold, on the routed tile and top of release 1.0, on the
ECO top of release 1.1 and on both grade levels.

``scripts/grade_report.tcl`` reads one routed database with the flow's SPEF
(``6_final.spef`` in the level's results folder) and the level's func SDC,
at one corner a session. The slow corner gives setup and the fast corner
hold. The top reads the tile's timing view of the same corner from the same
build folder and the bank's Liberty view. ``mk/grade_report.mk`` runs the
four sessions of a build and fails where a report is missing, lacks one of
its three sections, holds a figure that is not a number or lacks its PASS
line. The PASS line says that every section was read and that no clock tree
buffer is of super-low threshold. It is no timing verdict.

How it was run
--------------

The Makefile does not include ``mk/grade_report.mk`` yet, so it was named on
the command line. Each run wrote to a folder of its own, outside the build
folder::

   make -f Makefile -f mk/grade_report.mk grade-report BUILD=build GRADE_REPORT=<own folder> NUM_CORES=4
   make -f Makefile -f mk/grade_report.mk grade-report-top BUILD=build \
     GRADE_REPORT_TOP_DB=build/sfg_top_eco/final.odb GRADE_REPORT=<own folder> NUM_CORES=4
   make -f Makefile -f mk/grade_report.mk grade-report GRADE=1200 GRADE_SUFFIX=_1200 \
     BUILD=build/grade_1200 BASE_BUILD=build GRADE_REPORT=<own folder> NUM_CORES=4

Without ``GRADE_REPORT`` the reports go to ``$(BUILD)/grade_report``. Each
report is named after its database's folder and corner (``sfg_tile.slow.rpt``,
``sfg_top_eco.fast.rpt``), so the ECO top never overwrites the 1.0 top. The
ECO top reads the tile view of ``build``, which is the tile of release 1.0.
The three runs took about four seconds each. They read the databases of
``build`` at ``1e92927`` and the grade databases as ``make grade`` built them
at ``e55077e``. The grade top's database has since been replaced by a
rebuild (A later rebuild of the grade top, below), so the grade top column
can no longer be reproduced from ``build/grade_1200``.

Each path is split into the parts of its slack. A cell delay is an arc
between two pins of one cell, and every other arc is wire. The clock skew is
the slack that the two clock arrivals give, capture less launch plus the
reconvergence credit for setup. A register path starts at its clock pin, a
tile path at the tile's clock pin with the view's clock-to-output arc, and an
input port at the register nearest the mean clock arrival, from which the
port budgets count. The uncertainty is what the required time leaves, and it
came out at 28.0 ps for setup and 8.0 ps for hold on every path, the values of
the SDC. The session refuses any part that is not a number.

Gap paths
---------

Slack in picoseconds. The ECO top contains the tile of release 1.0, so the
tile rows hold one column for both releases.

====================================== ================= ================= ==================
Path, setup at the slow corner         1.0, 941 ps       1.1 ECO, 941 ps   run 1, 833 ps
====================================== ================= ================= ==================
tile, into ``resid_wdata``             +445.3            as 1.0            +368.6
tile, into ``frame0_wdata``            +449.8            as 1.0            +377.9
tile, into ``frame1_wdata``            +402.8            as 1.0            +312.1
tile, into ``sub0_wdata``              +451.5            as 1.0            +392.1
tile, into ``sub1_wdata``              +437.0            as 1.0            +369.7
tile, worst endpoint                   +20.2             as 1.0            +17.0
tile, endpoints within 30 ps of it     140               as 1.0            57
top, engine gate enable, worst of 12   +80.8 (engine 5)  +21.2 (engine 4)  +96.0 (engine 0)
top, ``s_axis_tvalid`` to ``ready``    +47.4             +47.1             -98.4
top, worst of all ``s_axis_*`` inputs  +47.4             +47.1             -98.4
top, worst endpoint                    +39.3             +14.4             -98.4
====================================== ================= ================= ==================

====================================== ================= ================= ==================
Path, hold at the fast corner          1.0               1.1 ECO           run 1
====================================== ================= ================= ==================
tile, into ``resid_wdata``             +18.6             as 1.0            +18.0
tile, into ``frame0_wdata``            +24.4             as 1.0            +24.4
tile, into ``frame1_wdata``            +33.2             as 1.0            +25.9
tile, into ``sub0_wdata``              +24.9             as 1.0            +24.4
tile, into ``sub1_wdata``              +22.0             as 1.0            +22.5
tile, worst endpoint                   +5.1              as 1.0            +7.8
top, engine gate enable, worst of 12   +214.0            +226.5            +222.3
top, ``s_axis_tvalid`` to ``ready``    +46.5             +46.7             +102.3
top, worst of all ``s_axis_*`` inputs  +39.7             +39.9             +17.0
top, worst endpoint                    +9.7              +9.4              +10.3
====================================== ================= ================= ==================

The worst endpoint of each level agrees with the worst slack of the flow's
final report of the same build (tile +20.16 and +17.05, 1.0 top +39.31, ECO
top +14.36) and the engine gate enables of the ECO top equal those of
``make engine-gates`` (+21.2 to +97.5 ps). The grade top's final report has
the ``s_axis_tvalid`` path at -93.85 ps. The 4.6 ps between the two come from
the register that the port budgets count from, which each session picks at
the mean clock arrival of its own corners.

The parts of the worst path of each family at the slow corner are below, in
picoseconds. The start column is the clock-to-output of the launching
register or tile, or for an input port its budget and driver.

================================= ====== ====== ====== ===== ====== ======
Path                              Slack  Start  Cells  Wires Skew   Check
================================= ====== ====== ====== ===== ====== ======
``resid_wdata``, 1.0 tile         +445.3 94.8   151.1  2.2   -29.6  190.0
``resid_wdata``, grade tile       +368.6 126.0  134.7  2.8   -32.9  140.0
enable, 1.0 top                   +80.8  471.1  181.1  20.2  -92.0  67.8
enable, ECO top                   +21.2  131.8  376.2  7.2   -313.1 63.5
enable, grade top                 +96.0  109.2  225.2  2.6   -309.5 62.5
``s_axis_tvalid``, 1.0 top        +47.4  378.8  360.0  23.0  -81.0  22.8
``s_axis_tvalid``, ECO top        +47.1  378.8  360.1  23.0  -81.2  22.8
``s_axis_tvalid``, grade top      -98.4  371.2  402.1  19.1  -91.3  19.9
================================= ====== ====== ====== ===== ====== ======

The bank write data does not bind the tile at either period. Every write
data group keeps more than 300 ps of setup slack, because the path is two
cells from a register to the port, and the grade's request budget of 140 ps
still leaves 368.6 ps on ``resid_wdata``. The tile's setup is bound inside
``u_resid``: the worst path runs through a chain of full adders into
``u_resid.resid_wdata[59]`` (1.0) and ``[44]`` (grade), and every endpoint
within 30 ps of it is a flop data pin. The bank write data binds hold
instead, where ``resid_wdata`` is the closest group at +18.6 and +18.0 ps.

The engine gate enable of release 1.0 starts at the tile's ``res_valid``
through the view's 471.1 ps clock-to-output. The ECO takes it from the
scheduler's countdown, whose registers see the clock about 350 ps after the
engine gate's clock pin, because the gate feeds the tile pin that leads the
top's registers (Floorplan, Placement and scan). Skew then costs 313.1 ps,
and the worst engine keeps +21.2 ps. The grade keeps the same skew and
gains its slack in the logic, whose largest arcs are super-low threshold
cells::

   --- engine gate enable, worst of 12 (engine 0)
   slack                          +96.0 ps
   clock skew to the slack       -309.5 ps
   largest cell arc                35.8 ps  _18432_ (NAND2x1_ASAP7_75t_SL)

The ECO leaves the stream input as it was. On the grade top the path from
``s_axis_tvalid`` to ``u_distributor.ready`` misses by 98.4 ps, and it is the
worst endpoint of the level. It has 14 cells and 402.1 ps of cell delay
against 11 cells and 360.0 ps at 941 ps, while the input budget stays at
360 ps plus the driver, so the 108 ps taken off the period fall on the
logic behind the port::

   --- s_axis_tvalid to the distributor's ready register
   slack                          -98.4 ps
   input budget and driver        371.2 ps
   cell delay                     402.1 ps  14 cells
   clock skew to the slack        -91.3 ps

Hold buffers
------------

The flow's hold repairs name their buffers ``holdN`` (the timing repair) and
``port_hold_N`` (the input port repair after detailed routing). The RTL
also names registers ``g_tile_clock[t].hold[k]`` and
``u_back.hold_step``, so only whole names of that form on a buffer count.
Each buffer is followed through its fan-out to the register, macro, tile and
port pins that it reaches. A flop end is then sorted by the starts of the
buffer's fan-in, a tile output first, then an input port, then a flop. The
class of a buffer is the first in the table that it reaches, and 5, 9, 9, 2
and 4 buffers of the five levels reach more than one. At the tile the bank
inputs are the tile's bank request ports. The scan paths hold the ``SI`` and
``SE`` pins. The setup slack is that through the buffer's output pin at the
slow corner.

Each entry gives the buffers of the class, then in brackets those on a path
with less than 50 ps of setup slack.

=========================== =========== =========== ============ =========== ============
Class                       Tile 1.0    Top 1.0     Top 1.1 ECO  Tile run 1  Top run 1
=========================== =========== =========== ============ =========== ============
bank inputs                 471 (0)     2 (0)       2 (0)        464 (0)     287 (0)
tile input pins             0           0 (0)       0 (0)        0           0 (0)
output ports                41 (0)      2 (0)       2 (0)        25 (0)      2 (0)
flops fed by tile outputs   0           534 (0)     534 (0)      0           676 (0)
flops fed by input ports    183 (0)     509 (1)     509 (1)      234 (0)     213 (5)
flops fed by flops          26 (0)      71 (0)      70 (0)       44 (0)      65 (0)
scan paths                  278 (0)     2,343 (0)   2,343 (0)    373 (0)     1,526 (3)
other                       0           0           1 (0)        0           0
all                         999         3,461       3,461        1,140       2,769
=========================== =========== =========== ============ =========== ============

The top's buffers are 3,400 ``holdN`` and 61 ``port_hold_N`` in both
releases and 2,744 and 25 on the grade top. The bank inputs split by bank as
follows.

=========== ============ ======= ======= ============ ============
Bank        Tile 1.0     Top 1.0 ECO top Tile run 1   Top run 1
=========== ============ ======= ======= ============ ============
``frame0``  140          0       0       136          29
``frame1``  4            0       0       7            33
``resid``   100          2       2       102          162
``sub0``    142          0       0       148          63
``sub1``    85           0       0       71           0
=========== ============ ======= ======= ============ ============

Scan paths take most of the top's buffers (2,343 of 3,461 in release 1.0).
58 of them sit on ``scan_en`` in front of ``SE`` pins, which mode func holds
at 0, so they have no timed path there. The flops fed by tile outputs are all
in ``u_merge``, and the flops fed by input ports take ``s_axis_tdata`` in
the distributor. The one buffer of that class under 50 ps in both releases
is ``port_hold_509656`` in front of ``u_distributor.ready``, whose worst
setup path through it (+39.3 ps, from ``u_distributor.last_engine[3]``) is
the worst endpoint of the 1.0 top. On the grade top the worst slack through
a buffer of that class is -98.4 ps, the failing ``s_axis_tvalid`` path, and
the class holds five buffers on ``s_axis_tvalid`` and five under 50 ps. The
five were not listed by name before the database was replaced (below), so
that they are the same buffers is likely but not shown.

The grade top puts 287 buffers on the bank inputs, where release 1.0 has 2.
The grade steers each tile's mean bank lead to 70 ps at the slow corner,
and the bank lead window takes its least lead from the write hold into the
bank (Floorplan, Bank lead window), which fits buffers on the write
requests. The grade's bank leads were not measured in this run, so this
cause is not proved. The one buffer of the ECO top under other ends on an
input of a ``NOR2x1`` whose output the ECO left without a load.

At the fast corner no buffer of any class has a path with less than 10 ps of
hold slack, except one scan path buffer of the 1.0 tile (+5.1 ps, the
tile's worst hold end).

Threshold share
---------------

Cells are standard cells without taps, fill and decap. The share of SLVT is
that of the cell count, and that of the cell area in brackets.

=========== ====== ====== ===== ================ ============== =============== ===============
Level       Cells  R      L     SL               SLVT share     SLVT hold       SLVT clock tree
                                                                buffers, tie    buffers
                                                                cells
=========== ====== ====== ===== ================ ============== =============== ===============
Tile 1.0    22,400 17,216 5,184 0                0% (0%)        0 of 999, 0/35  0 of 929
Top 1.0     17,727 15,113 2,614 0                0% (0%)        0 of 3,461,     0 of 677
                                                                0/385
Top 1.1 ECO 18,599 15,830 2,769 0                0% (0%)        0 of 3,461,     0 of 677
                                                                0/385
Tile grade  22,935 16,356 4,839 1,740            7.59% (5.05%)  0 of 1,140,     0 of 897
                                                                0/35
Top grade   17,273 12,798 2,969 1,506            8.72% (5.68%)  9 of 2,769      0 of 662
                                                                (0.33%), 0/385
=========== ====== ====== ===== ================ ============== =============== ===============

No clock tree buffer is of super-low threshold at any level, as the grade's
settings intend. The clock tree buffers are the buffers and inverters whose
output the timer places in a clock network, including the tile delay
buffers and the bank branches. The grade top's nine super-low threshold hold
buffers are ``BUFx2`` (8) and ``BUFx4`` (1).

A later rebuild of the grade top
--------------------------------

After the run above, the grade top in ``build/grade_1200`` was rebuilt from
settings that are not committed (``flow/sfg_top_1200``). The same command on
that database gave the figures below. They describe a database that may
change again and are given for comparison only.

============================================= ===============
Figure                                        Rebuilt top
============================================= ===============
engine gate enable, worst of 12, setup        +66.8 (engine 11)
``s_axis_tvalid`` to ``ready``, setup         +47.6
worst of all ``s_axis_*`` inputs, setup       +39.4
worst endpoint, setup                         -113.1
worst endpoint, hold                          +6.8
hold buffers (under 50 ps of setup slack)     3,262 (44)
bank inputs                                   520 (0)
flops fed by input ports                      515 (24)
scan paths                                    1,533 (20)
SLVT share, cells                             9.76%
SLVT hold buffers, clock tree buffers         4 of 3,262, 0 of 729
============================================= ===============

The stream input meets there, and the worst setup end moves to
``u_scheduler.g_column[5].step_copy[2]``, launched by
``u_ring_core.step[2]``.

Bad inputs
----------

Each check was fed a bad input once, with its output in a folder of its own.

=============================================== ===========================================================
Input                                           Result
=============================================== ===========================================================
a SPEF that does not exist                      ``FAIL missing .../missing.spef`` at both corners, no
                                                report, ``Grade report: 2 faults in 2 reports``, exit 2
the tile's SPEF on the top                      6,854 loaded drivers without parasitics and 19,769 partly
                                                without, exit 2
the tile's database as the top                  ``FAIL the database holds sfg_tile, not sfg_top``, exit 2
three copies of a report, through the verdict   ``no section Hold buffers``, ``a figure that is not a
                                                number``, ``2 faults in 3 reports``, exit 2
=============================================== ===========================================================

The last case ran the verdict macro alone through ``make --eval`` on three
copies of the 1.0 top's slow report: one without its hold buffer section,
one with ``nan`` for a slack and one intact. The report target always runs
its session again, so the verdict can't be fed a bad report through it.

What was not checked
--------------------

* The clock tree rule was never seen failing, because no database has a
  super-low threshold tree buffer. Its branch of the verdict is untested.
* Only mode func was timed. Modes shift and capture, the typical corner and
  the sign-off command's own timing were not run.
* The timing is that of the layout tool on the flow's SPEF, which holds one
  extraction for both corners.
* The class of a hold buffer follows its topology, not the path that the
  repair inserted it for. The slack through a buffer is that of its worst
  path, which can be another path than the one it protects.
* The cause of the grade top's bank input buffers was not traced.
* The grade top's failing stream input was not repaired here.
* The targets were not run with the default report folder, so nothing was
  written into a build folder.

Final grade build
-----------------

The tables above hold the first grade build (run 1 of Run record Speed grade
closure). The grade that was signed off is run 10 of that record, at
``0d846af`` with the routed repair's dont-use cells named again, and
``make grade-report GRADE=1200 BUILD=build/grade_1200 BASE_BUILD=build``
gives it the figures below. The three gap paths of the plan, timed with the
grade's constraints at 833 ps, went from the release 1.1 layouts (Specification,
Speed grade 1.2 GHz, Timing gaps) to the grade's own as follows.

========================================== ==================== ==================
Path, setup at the slow corner, 833 ps     release 1.1 layout   grade
========================================== ==================== ==================
tile, worst endpoint (``u_resid`` wall)    -80.4 ps             +29.8 ps
tile, into ``resid_wdata``                 +399.7 ps or more    +337.4 ps
top, engine gate enable, worst of 12       -71.2 ps             +64.8 ps (engine 2)
top, ``s_axis_tvalid`` to ``ready``        -67.5 ps             +104.4 ps
top, worst of all ``s_axis_*`` inputs      -67.5 ps             +46.3 ps
top, worst endpoint                        -71.2 ps             +46.3 ps
========================================== ==================== ==================

At the fast corner the tile's worst hold endpoint keeps +9.0 ps and
``resid_wdata`` +14.7 ps, and the top's +13.1 ps. The engine gate's skew
stays at -311.7 ps, and the slack comes from the full rebuild, which places
the zero test of the countdown with the rest of the scheduler. The stream
input gains from the input stage at the west pins, with 230.8 ps of cells
and 1.7 ps of wire against 402.1 ps and 19.1 ps in run 1.

=========================== ============ ============
Hold buffers, class         Tile grade   Top grade
=========================== ============ ============
bank inputs                 495 (0)      0 (0)
output ports                58 (0)       3 (0)
flops fed by tile outputs   0            597 (0)
flops fed by input ports    162 (0)      374 (6)
flops fed by flops          10 (0)       169 (0)
scan paths                  290 (0)      1,689 (0)
all                         1,015        2,832
=========================== ============ ============

With the bank leads of release 1.0 the top's bank inputs carry no hold
buffer, against 287 in run 1. Six buffers on the stream inputs sit on paths
with less than 50 ps of setup slack, at 46.3 ps or more.

=============================== ============ ============
Threshold share                 Tile grade   Top grade
=============================== ============ ============
cells                           22,579       17,215
SLVT cells                      953 (4.2%)   1,313 (7.6%)
SLVT among hold buffers         0            0
SLVT among tie cells            0            0
SLVT among clock tree buffers   0            0
=============================== ============ ============

Over the whole block (12 tiles and the top, ``make census``) 4.4% of the
cells are SLVT, against 35% allowed and 20% a level planned.
