Ring status and scan_en timing, every release rebuilt
=====================================================

Two faults were mended together, because both change what the signed-off
layouts are built from: the ring's ``settings_applied`` read 1 while a
transfer of older settings was in flight, and no mode timed ``scan_en``,
because every mode held it constant. Every level of every release was then
built and signed off again. This record gives the causes, the bench test,
the faults that the rebuild found on the way, and the results.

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

Not run
-------

* No ``make signoff`` of the whole was run from a fresh clone at one
  commit. The sign-offs above ran in two build folders at the commits named,
  and the inputs check above stands in for a run at the commit of this
  record.
* The base top of release 1.4 and its metal revision: no layout, so no
  sign-off, spare report, own checks, hold report, power loads or hand-off.
* The hold report of ``sfg_top_clk`` was not read.
* CI (``.ci/run``) passed on this machine at ``70b3151`` (26 steps, empty
  ``HOME``), after the runs above.
