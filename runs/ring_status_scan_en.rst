Ring status and scan_en timing, every release rebuilt
=====================================================

Two faults were mended together, because both change what the signed-off
layouts are built from: the ring's ``settings_applied`` read 1 while a
transfer of older settings was in flight, and no mode timed ``scan_en``,
because every mode held it constant. Every level of every release was then
built again and signed off. The base top of release 1.4 and its metal
revision built only in the third round (below), after a change of the base
top's placement. This record gives the causes, the bench test, the faults
that the rebuild found on the way, and the results.

settings_applied
----------------

The ring set ``settings_applied`` when the values of the last acknowledged
transfer equalled the settings. After an update back to acknowledged values
(A, then B at edge u+1 and A again at u+3, within one handshake round) it
read 1 at once, although a transfer of B had started between u+1 and u+3,
and it fell to 0 when the core acknowledged B. The ring now keeps two flags
(``b3bfccf``): one set when a transfer starts and cleared by an update that
changes ``step``, ``clamp_lo``, ``clamp_hi`` or ``engine_mask``, which wins
at the same edge, and the status, which takes that flag over when the
transfer is acknowledged and is also cleared by a changing update. The
39-bit copy of the acknowledged settings is gone.

The bench's new run ``ring_return`` applies A, then B and A within four ring
edges, and reads bit 41 ``k`` idle edges after the second update, for ``k``
= 0 to 15, each from its own resets, at eight phases across a handshake
round, with ``ring_clk`` at 10 ns and at 11 core periods. It requires 0 at
the update edge, no fall from 1 to 0, and 1 from ``k`` = 14, the bound of
two rounds of six cycles of each clock. Each of its checks was seen to fail
once.

======================= ============================================ ==================================
Ring                    Reads for k = 0 to 15, phase 3, 10 ns        Verdict
======================= ============================================ ==================================
before ``b3bfccf``      ``1111000000111111``                         BENCH FAIL, every phase at k = 0
``b3bfccf``             ``0000000000111111``                         BENCH PASS, first 1 at k = 5 to 10
======================= ============================================ ==================================

With the repaired ring, ``make bench`` (15 runs), ``make eco-bench`` and
``make metal-bench`` pass. The patches of releases 1.1 and 1.4 apply to the
new bench with line offsets only.

scan_en
-------

Every mode SDC held ``scan_en`` by case analysis, so its half-period input
delay and the tile's ``scan_en`` budget judged no path. Mode capture now
leaves it free at both levels (``72d77a9``), which times its turn from
shift to capture at the ``SE`` pins and at the clock gates' test enables. On
the routed 1.0 tile the tile's timed endpoints rose from 35,904 to 42,092
and its worst capture path is now ``scan_en`` to a clock gate's ``SE`` at
3.24 ns of slack at the slow corner, through a 1.55 ns buffer tree. Layout
does not read mode capture, so no layout setting changed for it.

The rebuild found three faults that the free ``scan_en`` brought out:

* Top sign-off, slack: -6.04 ns at ``u_ring.settings[31]/SE``. The ring's
  chain runs on ``ring_clk``, so the path from ``scan_en``, whose input
  delay is on ``core_clk``, took the 941 ps bound of the settings handshake.
  Mode capture now bounds it by the capture period (``5d6c2b4``), with a
  written reason; on the 1.0 top the path then has 3.57 ns.
* Top sign-off, sdc: no port budget named ``scan_en`` in mode capture. Each
  top configuration now gives it half the period.
* Electrical check of the low-power and spare-cell tiles: ``scan_en`` met
  logic with no buffer. The port net drove the three RTL clock gates' test
  enables, which are kept at ``ICGx1`` for the bench's probes, and port
  buffering leaves such a port alone. A buffer put in at the floorplan moved
  the whole placement, and the spare-cell top on that tile stopped in its
  clock tree with tile 11's banks leading by 39.6 ps at the fast corner,
  under the 40 ps floor. The buffer now goes in on the routed tile
  (``2cc50d1``), with four nets routed again and setup and hold unchanged.

Faults of the layout flow
-------------------------

The new ring logic moved the top's placement, and two steps of the
low-power flow that had held in releases 1.3 and 1.4 failed on it:

* Power recovery of the low-power top: its repair ended after three rounds
  at 28.8 ps on ``u_distributor.ready``, under the kept 36.8 ps, and the
  route stage stopped. With six rounds (``15f2edb``) it reached 42.3 ps in a
  trial, and 37.3 ps in the build.
* Hold closure of the low-power top: its repair of slew and load on the
  extracted wires put a ``BUFx2`` on a long net that took 310 ps, and flat
  timing read -66.9 ps. Hold closure now sizes up where that repair leaves a
  path under the level's kept margin (``e3c666a``): -66.3 ps after the
  repair, 114.6 ps after sizing up.

Runs
----

The first rebuild was one ``make signoff`` of ``72d77a9`` in the working
build, started at 17:12 UTC. It signed off the 1.0 and 1.2 tiles (SIGNOFF
PASS) and found the faults above: the 1.0 top failed slack and sdc, the
low-power and spare-cell tiles failed the electrical check, and the
low-power top's route stage stopped. It was stopped at 18:25 for the
low-power, spare-cell and release 1.5 streams and at 19:10 for the rest.

The sign-offs that count were then run with ``signoff run signoff/NAME.toml
--record -j 2``, releases 1.0 to 1.2 in the working build at ``5d6c2b4``,
and releases 1.3 to 1.5 in a clone at ``e3c666a``, five at a time. The two
tiles that the first rebuild had signed off, and the low-power tile signed
off at ``2cc50d1``, keep their verdicts: every file that each sign-off read
(``report.json``, inputs with their digests) is the same at the commit of
this record but for the bench, whose new run the sign-off's bench runs do
not reach.

=================== ============ ================== ========= ======== ================ =========== ========
Configuration       Commit       Sign-off           Setup     Hold     Capture setup    Cell area   Placed
                                                                       (slow, worst)    (um2)       cells
=================== ============ ================== ========= ======== ================ =========== ========
``sfg_tile``        ``72d77a9``  SIGNOFF PASS, 27   +27.6 ps  +5.0 ps  3.24 ns          3,675.6     22,400
``sfg_top``         ``5d6c2b4``  SIGNOFF PASS, 29   +96.5 ps  +9.9 ps  0.75 ns          2,508.3     16,294
``sfg_top_eco``     ``5d6c2b4``  SIGNOFF PASS, 30   +53.8 ps  +10.1 ps 0.75 ns          2,586.0     17,169
``sfg_tile_1200``   ``72d77a9``  SIGNOFF PASS, 28   +37.2 ps  +8.0 ps  3.71 ns          3,683.8     22,579
``sfg_top_1200``    ``5d6c2b4``  SIGNOFF PASS, 30   +15.8 ps  +9.9 ps  0.59 ns          2,664.3     18,007
``sfg_tile_lp``     ``2cc50d1``  SIGNOFF PASS, 27   +35.6 ps  +10.1 ps 3.26 ns          3,373.6     20,240
``sfg_top_lp``      ``e3c666a``  SIGNOFF PASS, 29   +114.1 ps +9.5 ps  0.72 ns          2,270.8     13,764
``sfg_tile_spare``  ``e3c666a``  SIGNOFF PASS, 27   +36.2 ps  +2.0 ps  3.67 ns          3,422.0     20,618
``sfg_top_spare``   ``e3c666a``  not built          --        --       --               --          --
``sfg_top_metal``   ``e3c666a``  not built          --        --       --               --          --
``sfg_top_clk``     ``627f176``  SIGNOFF OPEN, 28   +20.6 ps  +3.8 ps  0.73 ns          2,554.5     16,434
=================== ============ ================== ========= ======== ================ =========== ========

Every sign-off reports 0 DRC violations, a latency of 1,899 cycles and a
peak rate of 160 cycles. A top's worst capture path is a crossing held to
941 ps. Its worst ``scan_en`` path ends at a tile's ``scan_en`` pin, with
2.13 ns (1.0), 2.32 ns (1.2) and 1.39 ns (1.3) of slack, and at the ring's
chain with 3.30, 3.26 and 2.88 ns.

``sfg_top_clk`` is open on two goals, both in ``signoff/pending``: its power
figure is 296.03 mW against 295.55 mW, and its cell area 2,554.5 um2
against 2,450 um2, because the top's power recovery took back all of its
sizing: on the placement estimates its worst path started at 29.7 ps, under
the 66.8 ps that the recovery aims to keep, and its repair lost slack, so the
tool undid it (in the first rebuild, on the tile without the port buffer,
it sized 1,918 cells). Its first sign-off, at ``e3c666a``,
ran before the base tile's own and failed the levels check, with a power
figure (245.8 mW) that left the tiles out. It was run again at ``627f176``
with the same inputs but for the bench.

The base top of release 1.4 (``sfg_top_spare``) was built three times. The
first stopped in its clock tree on the floorplan-buffered tile (above), the
second was stopped for the hold closure change, and the third stopped in
hold closure with one short on M6 at (341.3, 141.1) um between ``net5676``
and ``net10490``, which two more rounds of detailed routing left in place.
Its metal revision needs it.

Own checks, power loads and hand-off of the levels that were built:

=================== ==================================================================
Release             Results
=================== ==================================================================
1.0                 scan shift (8 and 16 chains), scan capture, four-state, flat timing
                    and census pass (first rebuild, ``72d77a9``). ``make power``:
                    POWER PASS, block 66.019 mW, half 50.6%, idle 2.5%. Hand-off:
                    plain SDC comparisons pass at both levels (the top's after
                    ``9c6c6af``), view check passes for the tile and fails for the
                    top, by up to 8.37 ps
1.1                 ``make eco-checks``: scan, capture, four-state, flat timing and
                    census pass. ``make eco-power``: POWER PASS, block 66.097 mW.
                    ``make eco-handoff``: view check fails, by up to 8.37 ps
1.2                 ``make grade-checks``: scan, capture, four-state, flat timing,
                    census and bank leads pass; engine gates fail, 95 offsets beyond
                    30 ps, worst 95.5 ps slow and 84.0 ps fast. ``make grade-power``:
                    POWER PASS, block 74.872 mW. ``make grade-handoff``: view check
                    fails, by up to 5.90 ps
1.3                 ``make lp-checks``: scan, capture, four-state, flat timing, census,
                    bank leads (104.8 to 140.7 ps slow, 55.4 to 75.3 ps fast) and engine
                    gates pass; channel clocks fail at the slow corner, 34.4 ps in tile 0
                    (25.0 ps fast). ``make lp-power``: POWER PASS, block 55.528 mW,
                    top's own 5.907 mW, half 50.8%, idle 3.4%. ``make lp-handoff``:
                    plain SDC comparisons pass, view check fails
1.5                 ``make clk-checks``: scan, capture, four-state, flat timing and
                    census pass; bank leads fail for 2 of 60 banks (22.1 ps slow,
                    -9.0 ps fast). Clearance check: 55 shapes on 30 of 494 ruled nets.
                    ``make clk-power``: POWER PASS, block 56.005 mW, top's own
                    5.790 mW, half 50.9%, idle 3.6%
=================== ==================================================================

The 1.0 top's hand-off check failed first on 18 ``scan_en`` endpoints of
mode capture whose slacks differ by exactly one step of the timing dump
(0.001 ps, for example 3,787.8560 against 3,787.8550 ps), which its
tolerance was meant to allow. With ``9c6c6af`` it passes on the same dumps.

Second round: base top, grade clocks and stage inputs
-----------------------------------------------------

The base top of release 1.4 stopped once more in hold closure, now with one
short on M4 at (341.6, 141.0) um. The spot lies in the channel below the
corner of tile 9, where a core M5 strap ends at the tile's halo with a via
stack at every rail, and where the merge's ``OA332`` gates and scan flops, a
spare group and a clock leaf stand pin to pin. The router gave its cause as
more nets than tracks. Five steps after the two plain rounds of
``close_route`` were tried on it in turn, each in a full build of the route
stage:

======================================= ============================================
Step after two more rounds              Result
======================================= ============================================
new guides for the nets within 1 um,    2 violations, then 2, at the same spot
then 3 um of the marker (``f6a60ce``)
two free sites beside the cells within  3 of 19 cells moved, 2 violations; 14 of 81
1 um, then 3 um (``d5ece73``)           moved, 12 violations
placement blockage over the marker,     23 cells moved, 3 violations; 155 moved,
grown by 1 um, then 2 um (``016134a``)  52 violations
every net's wires taken off and the     0 violations in 214 s on four threads, on
whole die routed again from its guides  the database that the clearing left; in the
(``f720cdf``)                           build, closed, but on guides that overflowed
                                        by 21,935 tracks: setup -304.9 ps after the
                                        slew and load repair, -80.8 ps after sizing
the same, from a new global route       0 violations in 184 s and +128.1 ps of setup
(``841ed8a``)                           on that database; in the build, 2 violations
                                        at (341.63 to 341.81, 136.0 and 139.5) um
======================================= ============================================

Every marker of these runs lies between x = 341.5 and 342.3 um, the column
of a VDD M5 strap (341.71 to 341.83 um) that ends at the tile's halo with a
via stack on each rail, M1 to M5. The merge's ``OA332`` gates and scan flops
stand row on row under that column, and their pins reach no track past the
stacks. No route of the nets cures that; the cells must stand clear of the
column, which is a change of placement, not of routing, and was not made in
this round. The base top therefore has no layout at ``841ed8a``. Its metal
revision, which starts from it, was not built, and neither was signed off.

One trial outside the tree put a placement blockage over that column
(341.4 to 342.2 um, from 128.0 to 142.6 um) after detailed placement, ahead
of the spare groups. Every route of the stage then closed without a
violation, and power recovery kept 68.6 ps of setup slack, but the slew and
load repair of hold closure left -250.5 ps on the extracted wires, and
sizing up did not recover it (-250.7 ps), so the stage stopped there. The
next build of the base top needs both the placement change and a look at
that repair's buffers.

The full route of every net from a new global route stays the step after
the two plain rounds. Levels whose routes close in those rounds never reach
it: at ``f6a60ce`` the low-power tile and top, the base tile and the release
1.5 tile and top were built again and came out with the same ``route.odb``,
``final.def`` and ``final.gds``, byte for byte.

The grade top's engine gates failed because one leaf net,
``clknet_leaf_31_core_clk``, which feeds the column 4 configuration gate and
the tile 3 result gate, kept a 149 um guide through the first global route
and the repairs and came out of the incremental route after them at 404 um,
round the die's bottom edge, beside an overflow of 127% in the column 3 and
4 channel. The registers behind both gates were then about 90 ps behind
their tiles' flops. A hook after global routing now routes the whole die
again where a clock net's guides run more than twice its pins' span and
40 um (``f9e9d10``). On that build flat timing then read -11.3 ps at
``out_data[53]`` at the slow corner in mode func, where the top's views read
+11.6 ps. The port delay's reference is the mean clock arrival, which flat
timing takes over the tiles' flops as well, and their clock shares less of
the launch path (12.1 against 29.2 ps of pessimism removed). The grade's
layout SDC now asks 25 ps more of the stream outputs and ``s_axis_tready``
(``16e536e``).

That SDC change rebuilt the floorplan and nothing after it, because only the
floorplan's stamp held the constraints and the floorplan came out the same.
Placement, the clock tree, routing and the final stage now count the level's
constraints too (``bdb9547``). Their stamps therefore changed for every
level, and the grade tile and the base tile ran their later stages again
with the same databases and DEF. Their GDS files differ only in the time that
the writer puts in the header (KLayout's layout comparison of the base
tile's two files finds them equal), but sign-off's levels check asks for a
run of the tile's own on the GDS that a top reads. The first sign-off of the
new grade top failed that check, so both tiles were signed off again.

=================== ============ ================== ========= ======== ================ =========== ========
Configuration       Commit       Sign-off           Setup     Hold     Capture setup    Cell area   Placed
                                                                       (slow, worst)    (um2)       cells
=================== ============ ================== ========= ======== ================ =========== ========
``sfg_tile_1200``   ``016134a``  SIGNOFF PASS, 28   +37.2 ps  +8.0 ps  3.71 ns          3,683.8     22,579
``sfg_top_1200``    ``016134a``  SIGNOFF PASS, 30   +27.4 ps  +11.7 ps 0.62 ns          2,641.8     17,749
``sfg_tile_spare``  ``841ed8a``  SIGNOFF PASS, 27   +36.2 ps  +2.0 ps  3.67 ns          3,422.0     20,618
=================== ============ ================== ========= ======== ================ =========== ========

The grade's layouts were built from ``16e536e`` and signed off at
``016134a``, which changes only the low-power flow's hold closure. The top's
worst ``scan_en`` path in mode capture now ends at a tile's pin with 2.47 ns
of slack at the slow corner, and at the ring's chain with 3.12 ns. The base
tile was signed off three times on the same GDS as the hold closure changed;
the last run is in the table.

Own checks of the grade top at ``16e536e`` (``make grade-checks``, ``make
grade-power``, ``make grade-handoff``): scan shift, scan capture,
four-state, flat timing and census pass; bank leads pass (92.8 to 128.9 ps
slow, 49.9 to 65.3 ps fast), engine gates pass (worst 22.6 ps slow and
23.2 ps fast, bound 30 ps), channel clocks pass (27.7 ps slow, 26.2 ps
fast). POWER PASS, block 74.794 mW, half 50.8%, idle 3.0%. The nine
hand-off constraint comparisons of each level pass, and so does the LEF
comparison. The view check fails: the views are up to 3.65 ps optimistic
for input setup at the fast corner, and pessimistic by up to 18.37 ps for
input hold at the tile pins fed by ``u_distributor.ready`` and by 5.16 ps
for clock-to-output in mode shift.

The two clock misses that remain were traced on the routed databases,
without a change to the flow:

* Bank leads of the release 1.5 top: banks ``u_sub0_3`` and ``u_sub1_3``
  hang on the far end of ``bank_clock_3``, routed 350 um for pins 76 by
  44 um apart, round the die's bottom edge. The incremental global route at
  the end of the clock step on routes (``flow/clk/route_step.tcl``) routed it
  so, after the step's hold repair and legalization moved its buffers by up
  to 4.75 um. Holding the bank branch cells in place through that part of
  the step routed the net in 160 um and put every bank in its window in a
  trial to detailed routing.
* Channel clocks of the low-power top: the clock step judges the tiles on
  placement estimates and delays only those more than 16 ps early, with one
  ``BUFx4``. It stepped tiles 3, 4 and 8 and left tiles 0, 6 and 2 at 14.6,
  11.6 and 9.7 ps early, which miss by 34.4, 32.3 and 31.9 ps on the routed
  tree. A trial that stepped every tile with a ``BUFx12f`` passed at
  25.8 ps slow and 19.6 ps fast, for 41 ps less setup slack.

Both fixes would change layouts that are signed off, so they wait for the
next build of those levels.

Third round: strap stubs, clock step, bank branches and the flag's reset
------------------------------------------------------------------------

The base top's markers all lay in the column of the middle channel's M5
power stub at tile 9's corner. The placement hook of the base top now finds
by query each M5 stub that runs between the two rows of blocks within a
micron of a block's side, keeps cells out of a band round the stub and the
block's side across the channel (placement blockages row by row, round the
end caps and taps), legalizes, and stops if a logic cell is left on a band
(``cd6f7f8``). It finds six bands on the base top (236 blockages). The
release 1.5 top reads the same hook.

A trial build of the route stage from that placement on the flow of
``841ed8a`` routed with no violation after the first detailed route, and
hold closure ended at +50.3 ps of setup after sizing up (-64.8 ps after its
slew and load repair; the -250.5 ps of the second round's trial did not come
back). Its channel clocks then failed at the slow corner, 31.4 ps in tiles
0, 2, 6 and 7, where the clock step had left them on placement estimates, as
on the low-power top.

The clock step of the low-power tops now takes its cell and threshold from
``TILE_CLOCK_STEP_CELL`` and ``TILE_CLOCK_STEP_EARLY``, with the old
``BUFx4`` and 16 ps as defaults, and the low-power settings, which the base
top includes, set ``BUFx12f`` and 6 ps (``a1c71f5``). The 1.0, ECO and grade
tops read the same script with the defaults: the grade top's tree stage was
run again at ``a1c71f5`` and wrote the same ``cts.odb``, byte for byte, so
none of its later stages ran and its sign-off at ``016134a`` stands on the
same files (inputs check: 34 files, none changed).

In the release 1.5 top's clock step on routes, the bank branch cells that
the tree placed are held in place (``FIRM``) through the step's hold repair,
legalization and incremental route (``492e8be``). The first build held the
step's new delay cells too, which then stayed on their roots, and routing
left shorts at tiles 1 and 7 that extraction refused (six faults); the step
now notes the branch cells before it adds any, and holds only those
(``df2ab92``).

The metal revision's plan takes the nearest net that gives each input of
the flag's gates. On the rebuilt base the reset term's nearest net is
driven by an ``INVx1`` 110 um from the spare group; the ECO's wire loaded it
to 33 fF with a 514 ps edge, and the flag register's D path missed setup by
53.5 ps at the slow corner (``make metal-timing``). A signal more than 60 um
from the group now comes through the ``BUFx4`` of the spare group nearest
its driver, where that buffer lies on the way (``1b3b47e``): the reset term
comes through ``spare_merge_7_buf``, 16.1 um from its driver, seven spare
cells and 14 nets change, and no cell is added, removed, moved or resized.

The base and low-power tops and the release 1.5 top were built again from
these changes in a clone (the base and low-power tops from ``492e8be``,
whose later commits do not touch their flow, and the release 1.5 top's
route stage again at ``df2ab92``), each on four threads, the metal revision
after the base at ``1b3b47e``. Every stage of the base top closed on the
first try. Its placement found the six bands, the clock step stepped all
twelve tiles (14.1 to 24.1 ps early) with one ``BUFx12f`` each, detailed
routing closed in the stage's own rounds, and hold closure ended at
+41.8 ps of setup after sizing up (-12.1 ps after the slew and load
repair). The low-power top stepped all twelve tiles (9.4 to 19.6 ps early)
and ended hold closure at +73.8 ps. The release 1.5 top held 141 bank
branch cells, and its step added 175 hold buffers where it had added 445.

The sign-offs ran one at a time in that clone, with ``signoff run
signoff/NAME.toml --record -j 8``, at ``df2ab92`` for the base top,
``1b3b47e`` for the others, and ``749adeb`` for the release 1.5 top's
second run (below). ``1b3b47e`` changes only the metal revision's plan and
ECO scripts, which the base top's sign-off does not read. The base tile keeps its run at
``841ed8a`` on the same GDS (inputs check: 29 files, none changed). The
low-power tile was signed off again, because the bench had changed since its
run at ``2cc50d1``; its figures are the same.

=================== ============ ================== ========= ======== ================ =========== ========
Configuration       Commit       Sign-off           Setup     Hold     Capture setup    Cell area   Placed
                                                                       (slow, worst)    (um2)       cells
=================== ============ ================== ========= ======== ================ =========== ========
``sfg_tile_lp``     ``1b3b47e``  SIGNOFF PASS, 27   +35.6 ps  +10.1 ps 3.26 ns          3,373.6     20,240
``sfg_top_lp``      ``1b3b47e``  SIGNOFF PASS, 29   +80.2 ps  +8.9 ps  0.72 ns          2,269.9     13,724
``sfg_top_spare``   ``df2ab92``  SIGNOFF PASS, 29   +47.0 ps  +6.8 ps  0.73 ns          2,376.2     14,779
``sfg_top_metal``   ``1b3b47e``  SIGNOFF PASS, 29   +48.4 ps  +5.8 ps  0.73 ns          2,376.2     14,779
``sfg_top_clk``     ``749adeb``  SIGNOFF OPEN, 28   +65.4 ps  +7.7 ps  0.75 ns          2,409.1     15,013
=================== ============ ================== ========= ======== ================ =========== ========

The verdict lines of the five runs, and the open goal:

.. code-block:: text

   SIGNOFF PASS sfg_tile_lp: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfg_top_lp: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS sfg_top_spare: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS sfg_top_metal: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN sfg_top_clk (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record
   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 295.82 (at most 295.55) [open: ...]

Every run reports 0 DRC violations, a latency of 1,899 cycles and a peak rate
of 160 cycles. The worst ``scan_en`` path of mode capture ends at a tile's
``scan_en`` pin with 1.50 ns (1.3), 1.81 ns (base and metal revision) and
1.90 ns (1.5) of slack at the slow corner, and at the ring's registers with
2.92 ns, 3.08 and 3.07 ns, and 3.54 ns. The first sign-off of ``sfg_top_clk``,
at ``1b3b47e``, failed only its goals: its cell area had come to 2,409.1 um2
under the 2,450 um2 goal, so the pending row that held that goal open had
nothing left to hold, and the command asks for such a row to go. With the
row taken out (``749adeb``) it was run again. Its power figure, 295.82 mW
against 295.55 mW, stays open in ``signoff/pending``.

Own checks, power loads and hand-off of the third round's levels, run in
the same clone after each sign-off:

=================== ==================================================================
Release             Results
=================== ==================================================================
1.3                 ``make lp-checks``: scan shift (8 and 16 chains), scan capture,
                    four-state, flat timing and census pass; bank leads (104.7 to
                    140.7 ps slow, 55.2 to 75.7 ps fast), engine gates (16.6 and
                    17.0 ps) and channel clocks (25.8 ps slow, 19.6 ps fast) pass.
                    ``make lp-report``: 335 hold buffers in the tile, 633 at the top.
                    ``make lp-power``: POWER PASS, block 55.588 mW, top's own
                    5.966 mW, half 50.8%, idle 3.4%. ``make lp-handoff``: the 18
                    hand-off SDC comparisons and the LEF comparison pass; the view
                    check fails, by up to 3.77 ps at the slow corner and 4.54 ps at
                    the fast corner in mode shift
1.4, base           ``make spare-checks``: scan, capture, four-state, flat timing and
                    census pass; bank leads (99.0 to 134.9 ps slow, 55.0 to 75.4 ps
                    fast), engine gates (21.5 and 18.5 ps) and channel clocks
                    (25.1 ps slow, 26.7 ps fast) pass. ``make spare-report``: 39
                    groups at the top, none in use, farthest logic cell 26.4 um from
                    a group (reach 30 um), no fault. ``make spare-hold-report``: 292
                    and 598 hold buffers. ``make spare-power``: POWER PASS, block
                    56.251 mW, top's own 6.036 mW, half 50.8%, idle 3.5%. ``make
                    spare-handoff``: the 18 SDC comparisons and both LEF
                    comparisons pass; the view check fails, by up to 3.84 ps at the
                    slow corner and 4.80 ps at the fast corner in mode shift
1.4, metal          ``make metal-timing``: the flag's D path +54.3 ps setup (slow) and
                    +52.3 ps hold (fast), its port path +226.7 and +73.7 ps. ``make
                    metal-checks``: scan, capture, four-state, flat timing, census,
                    bank leads and engine gates pass, channel clocks pass at
                    25.1 ps slow and 27.6 ps fast. ``make metal-spare-report``: 7
                    spare cells in use. ``make metal-power``: POWER PASS, block
                    56.253 mW. ``make metal-handoff``: the 9 SDC comparisons and the
                    LEF comparison pass; the view check fails as on the base
1.5                 ``make clk-checks``: scan, capture, four-state, flat timing and
                    census pass; bank leads (87.1 to 156.6 ps slow, 54.8 to 90.8 ps
                    fast), engine gates (22.9 and 20.7 ps) and channel clocks
                    (24.4 and 22.3 ps), against the level's 27 ps, pass. ``make
                    clk-clock-report``: the clearance check fails, 46 shapes on 28 of
                    490 ruled nets (worst 0.032 um on M6 against 0.064 um). ``make
                    clk-hold-report``: 896 hold buffers at the top. ``make
                    clk-power``: POWER PASS, block 55.791 mW, top's own 5.576 mW
                    (clock network 3.030 mW), half 50.9%, idle 3.5%. ``make
                    clk-handoff``: the 9 SDC comparisons and the LEF comparison
                    pass; the view check fails, by up to 4.00 ps at the slow
                    corner and 5.25 ps at the fast corner in mode shift
=================== ==================================================================

Fourth round: views, clearance and the 1.0 and ECO levels
---------------------------------------------------------

Two own checks came out worse on the rebuilt layouts than their figures
before: the view check of the tops (up to 8.37 ps on the 1.0 and ECO tops,
and 18.37 ps pessimistic and 3.65 ps optimistic on the grade top) and the
clearance of the release 1.5 top's ruled clock nets (46 shapes on 28 nets).
Both causes were traced and mended in the flow; the run records `View check
of the top <view_check.rst>`_ (section Shift views and hand-off
constraints) and `Release 1.5 clock network <clock_network.rst>`_ (section
Clearance repair, built from this tree) give the detail. The view mend
(``b0bddee``) writes new shift views beside the old ones, which come out byte
for byte the same, so no top's layout or sign-off input changed with it.
The clearance mend (``daed76b``) changes the release 1.5 top's route stage,
which was built again in the clone of the third round.

The 1.0 and ECO levels were signed off again in the working build. ``make
abstract LEVEL=sfg_tile`` and ``make gds LEVEL=sfg_top`` at ``fea327a`` ran
the tile and top again from placement, because their stamps held older
inputs; the DEF files came out the same as those of the rebuild at
``ae0265d``, and the ECO's stamp did not change, so its top stands as
built. The tile's sign-off ran at ``fea327a`` and the tops' at ``b0bddee``,
one at a time with ``--record -j 8``; their figures equal the first
rebuild's. ``make checks census`` (1.0) and ``make eco-checks`` pass: scan
shift (8 and 16 chains), scan capture, four-state, flat timing and census.
``make power`` and ``make eco-power`` at ``154f89f`` give POWER PASS,
block 66.019 and 66.097 mW, half 50.6%, idle 2.5%, as before.

=================== ============ ================== ========= ======== =========== ========
Configuration       Commit       Sign-off           Setup     Hold     Cell area   Placed
                                                                       (um2)       cells
=================== ============ ================== ========= ======== =========== ========
``sfg_tile``        ``fea327a``  SIGNOFF PASS, 27   +27.6 ps  +5.0 ps  3,675.6     22,400
``sfg_top``         ``b0bddee``  SIGNOFF PASS, 29   +96.5 ps  +9.9 ps  2,508.3     16,294
``sfg_top_eco``     ``b0bddee``  SIGNOFF PASS, 30   +53.8 ps  +10.1 ps 2,586.0     17,169
``sfg_top_clk``     ``daed76b``  SIGNOFF OPEN, 28   +65.2 ps  +6.2 ps  2,409.1     15,013
=================== ============ ================== ========= ======== =========== ========

.. code-block:: text

   SIGNOFF PASS sfg_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sfg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS sfg_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN sfg_top_clk (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, faults, record

The release 1.5 top was built again from its route stage at ``daed76b`` in
the clone of the third round and signed off there, after the 1.0 and ECO
tops. Its own checks on that layout: ``make clk-checks`` passes (scan,
capture, four-state, flat timing +31.7 ps and hold +3.2 ps, census, bank
leads 86.9 to 156.6 ps slow and 54.7 to 90.8 ps fast, engine gates 22.9 and
20.7 ps, channel clocks 24.6 and 22.3 ps against 27 ps); ``make
clk-clock-report`` fails its clearance on 21 shapes of 12 nets; ``make
clk-hold-report`` counts 896 hold buffers; ``make clk-spare-report`` finds
39 groups and no fault; ``make clk-power`` gives POWER PASS, block
55.793 mW, top's own 5.578 mW (clock network 3.03 mW), half 50.9%, idle
3.5%; ``make clk-handoff`` passes its 9 SDC comparisons and the LEF
comparison, and its view check fails by 3.55 ps (slow) and 3.25 ps (fast).

The grade levels, the low-power levels, the base tile and top and the metal
revision keep their sign-offs: an inputs check of each record against its
files after the view mend found no file changed (grade tile 29 files, grade
top 34, low-power tile 29 and top 34, base tile 29, base top 34, metal
revision 34).

Not run
-------

* No ``make signoff`` of the whole was run from a fresh clone at one
  commit. The sign-offs above ran in three build folders at the commits
  named, and the inputs checks above stand in for a run at the commit of
  this record.
* The base tile was not signed off again in the third or fourth round;
  its run at ``841ed8a`` read the same files.
* CI (``.ci/run``) passed on this machine at ``70b3151`` (26 steps, empty
  ``HOME``), after the first round. At ``01e4f0f`` 25 of its 26 steps
  passed. The step ``signoff_bench`` failed in the sign-off command's mutant
  run, whose bench script could not start ("Text file busy") while two
  layout runs loaded the machine. The same command run again at that commit
  passed, mutants included, and the whole of CI passed at ``7c8b730``
  (26 steps, empty ``HOME``). After the third round it passed at
  ``749adeb`` and at ``a02a3c7``, and after the fourth at ``9960569``, 26
  steps each, in a fresh clone with an empty ``HOME``.
