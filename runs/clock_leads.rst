Clock leads of release 1.0
==========================

This record runs the bank lead and engine gate checks on the routed top of
release 1.0, the routed databases in ``build/``. Each check times the top in
mode func at both corners, one session a corner on four threads, with the
layout's own SPEF from the flow's final report and the tile's slow and fast
timing views. The checks ran at ``35fbb81`` with their files
(``scripts/bank_leads.tcl``, ``scripts/engine_gates.tcl``, ``mk/clocks.mk``
and the include in the ``Makefile``) not yet committed.
The logs went to a folder outside the build folder::

   make clocks CLOCKS=<own folder> NUM_CORES=4
   make bank-leads CLOCKS=<own folder> BANK_LEAD_WINDOW_slow="20 120" BANK_LEAD_WINDOW_fast="20 120"
   make clocks CLOCKS=<own folder> CLOCK_SPEF=<a file that does not exist>
   make engine-gates CLOCKS=<own folder> CLOCK_SPEF=build/sfg_tile/flow/results/asap7/sfg_tile/base/6_final.spef

The first command is the run on the 1.0 top. The other three feed the checks
bad inputs on purpose.

Window
------

The window comes from the bank's derated hold, setup and clock-to-output,
the tile's views, the uncertainties and the 10 ps hold repair margin
(Floorplan, Bank lead window). The bank's view is typical only, so the
limits are estimates.

====== =================================== ===================================
Corner Before, on a tile's mean lead at    Derived, on every bank of the
       placement                           routed layout
====== =================================== ===================================
slow   120 ps at most                      -54 to 168 ps
fast   20 ps at least                      12 to 175 ps
====== =================================== ===================================

At both corners the least lead comes from the write hold into the bank and
the most from the read hold into the tile. The setup limits lie hundreds of
picoseconds further out.

Bank leads
----------

Every bank lies inside the window at both corners::

   Bank leads, slow: PASS 60 banks from 81.0 to 122.4 ps, within -54.0 to 168.0 ps
   Bank leads, fast: PASS 60 banks from 42.3 to 64.2 ps, within 12.0 to 175.0 ps

================ ======================= ======================= ======================= =======================
Tile             Earliest bank, slow     Latest bank, slow       Earliest bank, fast     Latest bank, fast
================ ======================= ======================= ======================= =======================
0                ``resid`` 81.0          ``sub1`` 102.9          ``resid`` 42.3          ``sub1`` 55.3
1                ``frame1`` 99.4         ``resid`` 120.3         ``frame1`` 55.2         ``frame0`` 64.2
2                ``frame1`` 98.8         ``resid`` 120.2         ``frame1`` 55.1         ``frame0`` 63.7
3                ``frame1`` 99.8         ``resid`` 122.4         ``frame1`` 55.3         ``frame0`` 64.0
4                ``frame1`` 99.0         ``resid`` 120.5         ``frame1`` 55.3         ``frame0`` 63.9
5                ``frame0`` 98.7         ``resid`` 118.6         ``frame0`` 54.2         ``resid`` 60.3
6                ``resid`` 81.8          ``sub1`` 104.3          ``resid`` 42.8          ``sub1`` 56.3
7                ``frame1`` 97.9         ``resid`` 120.2         ``frame1`` 54.2         ``frame0`` 63.9
8                ``frame1`` 97.8         ``resid`` 120.3         ``frame1`` 54.5         ``frame0`` 63.4
9                ``frame1`` 100.6        ``resid`` 122.4         ``frame1`` 56.1         ``frame0`` 64.0
10               ``frame1`` 99.0         ``resid`` 121.0         ``frame1`` 55.2         ``frame0`` 63.6
11               ``frame0`` 97.3         ``resid`` 118.2         ``frame0`` 52.8         ``resid`` 59.6
================ ======================= ======================= ======================= =======================

Leads are in picoseconds. The five banks of a tile spread by 19.9 to 22.6 ps
at the slow corner (tile 3 the widest) and by 6.2 to 13.5 ps at the fast one
(tile 6). The latest bank keeps 45.6 ps to the most lead at the slow corner,
and the earliest keeps 30.3 ps to the least lead at the fast corner. Tiles 0
and 6 sit lowest because their branches carry one delay buffer at the root.

Applied bank by bank, the old limit of 120 ps at the slow corner would have
failed eight ``resid`` banks of this layout, up to 122.4 ps. The clock step
still steers each tile's mean lead to 20 and 120 ps at placement, and those
targets lie inside the window at both corners.

Engine gates and tile pins
--------------------------

The gate delay runs from the clock input to the gated clock output of
``g_tile_clock[t].u_tile_gate.u_icg``. The offsets are the tile flops'
arrival less that of each channel register, from the latest register to
the earliest. All figures are in picoseconds.

====== ============= ============= ============= ============= ================= =================
Engine Gate, slow    Gate, fast    Pin, slow     Pin, fast     Offsets, slow     Offsets, fast
====== ============= ============= ============= ============= ================= =================
0      24.5          12.2          362.2         201.4         -11.8 to +5.3     -16.5 to -7.9
1      26.6          13.0          362.4         206.0         -17.4 to -5.2     -12.5 to -5.3
2      25.3          12.6          381.9         217.0         +3.3 to +19.8     -2.1 to +6.1
3      27.0          13.1          362.4         204.9         -10.7 to +7.0     -10.6 to -2.8
4      23.9          12.2          384.0         221.4         +12.5 to +28.8    +4.4 to +12.2
5      25.5          12.7          380.1         217.3         +15.6 to +37.1    +4.4 to +20.4
6      25.5          12.7          364.8         203.2         -9.2 to +7.9      -14.6 to -5.9
7      26.7          13.0          362.3         205.9         -11.5 to -5.4     -12.2 to -5.4
8      25.6          12.7          382.1         216.8         +3.4 to +21.3     -2.3 to +6.9
9      26.9          13.1          362.2         204.6         -10.8 to +2.3     -10.9 to -5.8
10     23.9          12.3          355.1         205.4         -17.6 to -6.0     -11.9 to -4.0
11     25.6          12.7          352.9         201.5         -13.3 to +8.9     -11.3 to +4.6
====== ============= ============= ============= ============= ================= =================

================================ =========================== ===========================
Spread                           Slow                        Fast
================================ =========================== ===========================
gate delay                       23.9 to 27.0 ps, 3.1 ps     12.2 to 13.1 ps, 0.9 ps
tile clock pin                   352.9 to 384.0 ps, 31.0 ps  201.4 to 221.4 ps, 20.0 ps
worst channel offset             37.1 ps (tile 5)            20.4 ps (tile 5)
================================ =========================== ===========================

Each gate now drives one clock buffer, and the gate delays lie within
3.1 ps of each other, against 29.9 to 53.1 ps on the layout of ``58ea978``.
The pin spread comes from the delay buffer on the pins of tiles 2, 4, 5 and
8, which puts them about 20 ps after the others at the slow corner.

The fast corner passes. The slow corner fails on one register::

   Outside the bound: tile 5 flops +37.1 ps from g_tile_clock[5].hold[4]$_SDFFE_PP1P_
   Engine gates, slow: FAIL 1 offsets beyond 30.0 ps (worst 37.1 ps)
   Engine gates, fast: PASS 12 tiles, flops within 30.0 ps of their channel registers (worst 20.4 ps)

That flop is a bit of engine 5's own hold count, which captures
``res_valid`` of tile 5. Tile 5's pin carries a delay buffer, and the flop
sits about 23 ps before the mean of the top's registers. The tile's output
budget assumes merge registers within 30 ps, which the hold count is not. A
timing query on the same layout gives the path from ``res_valid`` into that
flop 259.1 ps of setup slack at the slow corner, so the layout meets timing
there, on the margin of the tile's short output path rather than on its
budget. Release 1.1 takes ``res_valid`` out of the gate's enable, so the
check must be run again on that top. The next largest offset is +28.8 ps, of tile 4 against
``u_scheduler.cmd_valid``.

Failures on bad inputs
----------------------

Each bad input failed the make target with a non-zero status, and both
corners ran and kept their logs.

=================================== =========================================================================
Input                               Result
=================================== =========================================================================
window of 20 to 120 ps              ``Bank leads, slow: FAIL 8 of 60 banks outside 20.0 to 120.0 ps
                                    (leads 81.0 to 122.4 ps)``, each bank named with its lead, for example
                                    ``Outside the window: u_resid_3 122.4 ps, above 120.0 ps``
missing SPEF                        ``Bank leads, slow: FAIL missing <file>``, and the same at the fast
                                    corner
the tile's SPEF on the top          ``Engine gates, slow: FAIL 6998 drivers without parasitics and 19769
                                    partly without``, and the same at the fast corner
=================================== =========================================================================

Findings answered
-----------------

The reading of the bank clock plan asked for a routed report of every bank
held to the window (first finding), for both limits derived (second) and
for the limits applied to each tile's earliest and latest bank with the
spread reported (fourth). ``make bank-leads`` does the first and the
fourth, and the floorplan guide derives the window per corner as
inequalities on the bank's figures, so that it can be computed again from
real views. The same derivation marks both limits as estimates and writes
them on the memory's own hold, setup and clock-to-output, as the eighth
finding asked. On 1.0 every bank lies inside the window.

The reading of the engine clock gate asked for the spread of the gate
delays and tile pin arrivals to be reported and bounded (fourth finding).
``make engine-gates`` reports both at both corners and holds each tile to
the 30 ps of its channel budgets, which takes the place of a bound on
either spread. On 1.0 the gate delays spread by 3.1 ps at most, and one
register of engine 5's gate lies 7.1 ps beyond the bound at the slow
corner.

Release 1.1 top
---------------

``make clocks CLOCK_DB=build/sfg_top_eco/final.odb`` ran on the ECO top at
``9f37082``, with the SPEF of its final report. The ECO keeps the clock tree,
so the bank leads are those of 1.0 to 0.1 ps, and both checks pass at both
corners. The 170 drivers that the checks find without parasitics are the
outputs of the replaced 1.0 logic, which have no load. The check counts them
apart and still fails on a loaded one; with the tile's SPEF read on the top
it failed on 7,721 loaded drivers.

========================================== ====================== ======================
Figure                                     slow                   fast
========================================== ====================== ======================
bank leads, all 60 banks                   81.0 to 122.4 ps       42.3 to 64.1 ps
engine gate delay                          23.8 to 27.0 ps        12.2 to 13.1 ps
tile clock pin arrival                     353.2 to 384.2 ps      201.5 to 221.6 ps
worst tile offset from channel registers   27.5 ps                16.8 ps
engine gate enable, setup slack            +21.2 to +97.5 ps      +445.9 to +479.8 ps
========================================== ====================== ======================

The engine 5 offset of 1.0 is gone, because the gate's hold no longer
captures ``res_valid``. The enable slack is the check's own, on the flow's
SPEF and without the sign-off command's derates; the sign-off run of the ECO
top gives +36.8 ps for the worst enable (engine 4) at the slow corner, the
top's worst path. The latest input of every enable is ``countdown[0]``.

Not run or not checked
----------------------

The typical corner and mode shift were not timed, and clock arrivals do not
depend on the mode. The window's inputs (``c_min``, ``c_max``, ``h_read``,
``s_read`` and the range of ``I``) were read in timing sessions of their own
on the same layout, and the checks do not compute them again. No sign-off
run was made for this record. The clock step still steers the mean lead at placement to 20 and
120 ps. The hold buffers on bank inputs (seventh finding of the bank
reading) were not traced.
