Release notes
=============

Release 1.5 (in progress)
-------------------------

Release 1.5 builds the top of release 1.4 in full again, from the second
patched copy of release 1.4, with a designed clock network, on the 1.4 base
tile as built (Specification, The top's clock network (release 1.5)). Its
configuration is ``signoff/sfg_top_clk.toml`` with the locked limits of the
1.4 top and a goal of 295.55 mW on the sign-off command's power figure,
which holds the top's own cells to 5.30 mW. It is not released: the release
run, one ``make signoff`` of all eleven configurations, has not been made,
and the figures here come from the working build at ``76a8e5e`` (build 14
of ``runs/clock_network.rst``). Its sign-off there (``signoff run
signoff/sfg_top_clk.toml --record``) gives SIGNOFF OPEN: 29 checks pass,
DRC among them, and the power goal is open at 295.84 mW against 295.55 mW.
Setup is +58.2 ps and hold +6.6 ps (base of 1.4: +61.6 and +6.9 ps). The
1.4 base tile gave SIGNOFF PASS (29 passed) in the same build.

================================ ============================= ==============================
Figure                           Base of release 1.4           Release 1.5, working build
================================ ============================= ==============================
channel clock pairs, slow; fast  30.2 ps (miss); 18.7 ps       21.4 ps; 16.9 ps (27 ps)
engine gates, slow; fast         28.0 ps; 18.1 ps              19.2 ps; 16.2 ps
bank leads, slow corner          96.6 to 133.6 ps              89.7 to 162.5 ps
bank leads, fast corner          52.7 to 74.7 ps               51.7 to 91.0 ps
top's own power, full load       6.030 mW                      5.596 mW (goal 5.30, missed)
top's clock network              3.538 mW                      3.091 mW
block power, full load           56.245 mW                     55.81 mW (target 55.52)
half rate; idle                  50.9%; 3.6%                   50.9%; 3.6% (60%; 15%)
top cell area                    2,385.4 um2                   2,423.2 um2
hold buffers, top                707                           839
flat timing, setup and hold      +31.7 ps, +3.2 ps             +31.7 ps, +3.2 ps
census, block; SLVT              99.4%; 0.0%                   99.4%; 0.0%
clock gates of the top           132                           101
================================ ============================= ==============================

The clock network by part at full load (``make clock-power``):

=============================== ============ ========== ==================
Part                            Release 1.4  Estimate   Release 1.5
=============================== ============ ========== ==================
tree above the clock gates      0.891 mW     0.55 mW    0.743 mW
ungated leaves                  0.443 mW     0.35 mW    0.580 mW
engine gates                    0.018 mW     0.018 mW   0.019 mW
tile branches                   0.120 mW     0.14 mW    0.088 mW
bank branches                   1.756 mW     1.28 mW    1.290 mW
unit gates                      0.051 mW     0.04 mW    0.049 mW
leaves below the unit gates     0.260 mW     0.26 mW    0.323 mW
clock network                   3.538 mW     2.62 mW    3.091 mW
=============================== ============ ========== ==================

The bank branches came out at their estimate. The tree above the gates and
the ungated leaves did not: balancing the trees behind the top's clock
gates against each other and against the tile's insertion delay needs delay
in the trees that the estimate did not price. The lowest power of any build,
5.32 mW, had those trees unbalanced, with the channel clocks at 47.7 ps.

Open in release 1.5:

* the power goal (``sfg_top_clk:goals:power_mw`` in ``signoff/pending``)
  after three attempts, and with it the block's 55.52 mW,
* the clearance check of the ruled clock nets (``clock-clearance``), with
  shapes of other nets under the rule's spacing after the repair: 25 on 16
  nets in the working build, 21 on 12 nets as built from this tree,
* the release run, with the hand-off views and the view check of the new
  top,
* no trial metal change was made on the new top, so the rule's protection
  against a later change is not shown.

Also in this release:

* ``make signoff`` runs five streams, each on its own cores, with sign-off
  runs at ``-j`` of those cores, layout steps at one fixed thread count, a
  lock on whole top sign-offs, and a log of load and memory.
* The five mutants that survive the sign-off's mutant check are proved
  unobservable at the ports of their units (``make mutant-tests``,
  ``runs/mutant_survivors.rst``), three of them under stated input rules.
  The command still counts them.
* The integration guide says how the next metal-only change keeps its
  inputs within the spare group's reach.

Changed in the build of every release (``runs/ring_status_scan_en.rst``):

* ``settings_applied`` is 1 once a transfer that started after the last
  update that changed a setting has been acknowledged. It read 1 at once
  after an update back to acknowledged values while a transfer of other
  values was in flight. The bench's ``ring_return`` run covers the case.
* Mode capture leaves ``scan_en`` free, so its turn from shift to capture is
  timed from the port with half the period at both levels, and the top
  bounds it at the ring's chain by the capture period.
* The low-power and spare-cell tiles buffer ``scan_en`` behind its port,
  put in on the routed tile.
* The low-power top's repair after power recovery takes six rounds, and
  hold closure sizes up where its slew and load repair leaves a path under
  the kept setup margin.
* Hold closure routes every net again, globally and in detail, where two
  more rounds of detailed routing leave a violation.
* The grade's top routes the die again where a clock net goes round after
  global routing, and its layout SDC keeps 25 ps more at the stream
  outputs.
* Placement, the clock tree, routing and the final stage count the level's
  constraints among their inputs, so a changed flow SDC rebuilds them.
* The base top of release 1.4 (and the release 1.5 top, on its hooks) keeps
  cells off the middle channel's M5 power stubs that stand at a block's
  side, where the stubs' via stacks left the cells' pins no track and
  detailed routing did not close.
* The low-power tops of releases 1.3 and 1.4 step every tile clock pin whose
  flops come more than 6 ps early, with one ``BUFx12f``, in place of one
  ``BUFx4`` beyond 16 ps, which left the channel clocks over 30 ps.
* The release 1.5 top holds its bank branch cells in place through the hold
  repair of its clock step on routes, which had sent one branch round the
  die's edge and two banks out of their lead windows.
* The metal revision's plan brings an input that lies more than 60 um from
  the spare group through the buffer of the spare group nearest its driver.
* Each tile's abstract also writes timing views of mode shift
  (``sfg_tile_shift_CORNER.lib``), with ``scan_en`` high and the dropped
  ``ld_data`` bits low as the top holds them, and the tile's view check
  compares them too. The views that the tops are built on do not change.
* The top's view check times both its sessions with the hand-off
  constraints, whose port budgets name the signed-off clock reference, and
  times mode shift on the shift views (``runs/view_check.rst``).
* The release 1.5 top's clearance repair blocks both sides of every ruled
  clock wire, and no longer opens its strips where the power grid crosses
  them (``runs/clock_network.rst``).

Release 1.4
-----------

Release 1.4 adds spare cells to the block and uses some of them for a change
of function made in metal alone. It has two parts, built beside releases 1.0
to 1.3, which build as released (Specification, Spare cells and a
metal-only ECO (release 1.4)):

* The base (``sfg_tile_spare``, ``sfg_top_spare``, ``make spare`` into
  ``build/spare``) is the function of release 1.1 built in full with the
  flow of release 1.3, with 20 groups of 14 spare cells in each tile and 39
  at the top. It differs from release 1.3 only by the spare cells and what
  placing them needs.
* The metal revision (``sfg_top_metal``, ``make metal``) changes the routed
  base top in its wiring alone, so that ``out_data[15]`` carries the
  window-start flag (Interface, Output stream). Six cells of the spare group
  beside the output registers make the flag, and the tile is that of the
  base.

Release 1.4 is the commit tagged ``v1.4`` (``4e6cdf5``). Its release run
(``runs/release_1_4.rst``) is one ``make signoff`` of ``4e6cdf5`` in a fresh
clone with an empty build folder, with nothing run by hand, in 206 minutes.
It gave SIGNOFF PASS for each of the ten configurations of the five
releases, and ended with eight failed steps, which hold the three open rows
of ``signoff/pending``. Every figure in this section comes from that run.
Its routed layouts equal, byte for byte, those of the working build at
``69fe02e``, whose figures ``c78770a`` recorded. A first run of ``0cb0f54``
was stopped when the hand-off LEF check of the base top named the ECO top of
release 1.1, which another stream of ``make signoff`` had not yet built. The
check now takes the routed 1.0 top, whose footprint and pins the ECO top
keeps, and ``4e6cdf5`` is that fix.

Sign-off
~~~~~~~~

========================== =================== =================== =================== ==============
Item                       ``sfg_tile_spare``  ``sfg_top_spare``   ``sfg_top_metal``   Run
========================== =================== =================== =================== ==============
sign-off command           SIGNOFF PASS,       SIGNOFF PASS,       SIGNOFF PASS,       release run
                           28 passed           30 passed           30 passed
setup, worst, slow corner  +36.2 ps            +61.6 ps            +61.6 ps            release run
hold, worst                +2.0 ps             +6.9 ps             +6.9 ps             release run
pins, pin order, outline   as release 1.0      as release 1.0      as the base top     release run
goals                      3 of 3              6 of 6              6 of 6              release run
testbench, RTL and netlist pass                pass                pass                release run
mutants caught, all and    30 of 30,           29 of 30,           29 of 30,           release run
control                    18 of 20            18 of 20            18 of 20
static IR drop             0.15% of 1%         0.92% of 2%         0.92% of 2%         release run
========================== =================== =================== =================== ==============

The bench of the metal revision is that of ``eco/metal/tb.patch``, which
checks the flag on every valid beat. The latency stays 1,899 cycles with a
spread of 0, and the peak rate one window every 160 cycles, in all three.

The base against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's figures are those of its release run at ``037fc90``, and the
base's those of the release run of 1.4. Power is
that of the standard cells at the typical corner, and the block is the
twelve tiles and the top's own cells.

================================ ============== ============== ==================
Figure                           Release 1.3    Base of 1.4    Limit
================================ ============== ============== ==================
tile power, full load            4.135 mW       4.185 mW       4.60 mW
top's own power, full load       5.788 mW       6.030 mW       none
block power, full load           55.41 mW       56.245 mW      60.7 mW
half rate                        50.7%          50.9%          60% of full load
idle                             3.2%           3.6%           15% of full load
tile cell area                   3,373.5 um2    3,421.9 um2    3,600 um2
top's own cell area              2,305.5 um2    2,385.4 um2    2,450 um2
hold buffers, tile and top       335, 704       292, 707       650, 1,200
setup, tile and top              +35.6, +71.8   +36.2, +61.6   met
                                 ps             ps
hold, tile and top               +10.1, +7.1 ps +2.0, +6.9 ps  met
flat timing, setup and hold      +29.9, +8.1 ps +31.7, +3.2 ps met
flops, block                     68,503         69,061         --
flops behind clock gates         99.5% of the   99.4% of the   92% at least
                                 block          block
SLVT cells                       0.0%           0.0%           35% at most
================================ ============== ============== ==================

Every target of release 1.3 holds for the base. The census counts a tile's
flops as gated through its engine gate, so the block's 432 ungated flops are
all the top's own, its 78 spare flops among them (tile 98.8% on its own,
top's own 88.8%). The 558 flops more than in release 1.3 are the spare
flops, 40 in each tile and 78 at the top. Power by group and the cost of the spare cells are given in Power,
section Spare cells (release 1.4).

Hold buffers by cause, from the grade report at the slow corner (release
1.3 from the working build at ``28706f9``, whose layouts its release run
reproduced):

========================== ============ ============ ============ ============
Class                      Tile 1.3     Tile base    Top 1.3      Top base
========================== ============ ============ ============ ============
bank inputs                0            5            0            0
tile input pins            0            0            0            122
output ports               40           79           0            0
flops fed by tile outputs  0            0            0            1
flops fed by input ports   158          165          142          137
flops fed by flops         119          21           263          136
scan paths                 18           22           299          311
all                        335          292          704          707
========================== ============ ============ ============ ============

Spare cells
~~~~~~~~~~~

A group holds two scan flops, nine gates, a ``BUFx4``, a tie-low and a
tie-high cell (Specification, Spare group). Regions are named after the
unit of the scan flop nearest the group. The figures are those of ``make
spare-report`` on the routed base levels.

============== ====== ======================== ========
Level          Groups Regions                  Cells
============== ====== ======================== ========
``sfg_tile``   20     ``back`` 9, ``resid`` 5, 280
                      ``init`` 4, ``ctrl`` 2
``sfg_top``    39     ``merge`` 19,            546
                      ``distributor`` 12,
                      ``scheduler`` 3,
                      ``ring`` 2,
                      ``ring_core`` 1,
                      ``channel`` 1,
                      ``merge_out`` 1
============== ====== ======================== ========

============================== ====================== ======================
Figure                         Tile                   Top
============================== ====================== ======================
spare cell area                35.0 um2, 1.02% of     68.2 um2, 2.86% of
                               3,421.9 um2            2,385.4 um2
farthest logic cell from a     15.1 um (reach 20 um)  26.2 um (reach 30 um)
group
spare flops, clock leaves      40 on 9 leaves         78 on 24 leaves
spare flops on ``ring_clk``    --                     4, on chain 15
============================== ====================== ======================

The block holds 12 x 280 + 546 = 3,906 spare cells, 488.2 um2 in all.

Metal revision
~~~~~~~~~~~~~~

The change sets ``out_data[15]`` from the register ``spare_merge_out_0_ff0``
through ``inv0`` and ``buf``, with the next-state logic D =
NAND2(NAND2(``out_valid``, ``out_last``), AOI21(``!out_valid``, flag,
reset)). The plan proved this mapping equal to the patched synthesis over
all 32 input states, and took each input from the net of the routed base
whose logic computes it.

================================ ==============================================
Item                             Result
================================ ==============================================
spare cells used                 6 of ``spare_merge_out_0``: ``nand0``, ``aoi``,
                                 ``nand1``, ``ff0``, ``inv0``, ``buf``
pin connections                  15
nets changed and routed again    12, with no routing violation
cells added, removed, moved,     0, 0, 0, 0
resized
frozen against the base top      base layers, clock tree, pins, pin order,
                                 outline and the layers M8, M9 and V8: 0
                                 changes
cell area                        2,385.4 um2, as the base top
wire length                      286,428 um, 264 um more than the base top
spare report                     6 cells in use, as the ECO's report lists, no
                                 fault
================================ ==============================================

The changed nets are the group's own nets (``valid_last_n``, ``hold_n``,
``next``, ``flag``, ``port``, the scan link of ``ff0`` and the tie-low net),
the four base nets that feed the group (``out_valid``, ``out_last``, the
inverted ``out_valid`` and the reset), and the constant net that drove
``out_data[15]`` with the other zero bits of the lanes.

The flag's timing (``make metal-timing``, mode func):

=========================== ============ ============
Path                        Slow corner  Fast corner
=========================== ============ ============
D path, setup               +139.0 ps    +521.7 ps
D path, hold                +127.6 ps    +54.3 ps
port path, setup            +233.1 ps    +365.7 ps
port path, hold             +142.6 ps    +76.7 ps
=========================== ============ ============

The D path's setup starts at the core reset synchronizer, and every other
path at ``ff0``.

Checks
~~~~~~

================================ ======================= =======================
Check                            Base                    Metal revision
================================ ======================= =======================
spare report                     pass, both levels       pass
scan shift                       8 tile and 16 top       16 top chains pass
                                 chains pass
scan capture                     pass                    pass
four-state check                 pass                    pass, ``out_data[15]``
                                                         judged
flat timing                      pass, +31.7 ps, hold    pass, +31.7 ps, hold
                                 +3.2 ps                 +3.2 ps
census                           pass                    pass
bank leads, slow and fast        96.6 to 133.6 ps,       95.4 to 133.6 ps,
                                 52.7 to 74.7 ps, pass   52.2 to 74.7 ps, pass
engine gates, slow and fast      28.0 ps, 18.1 ps, pass  28.0 ps, 18.1 ps, pass
channel clocks, slow             fail, 30.2 ps           fail, 33.9 ps
                                 against 30.0 ps         against 30.0 ps
channel clocks, fast             18.7 ps, pass           18.7 ps, pass
power loads                      POWER PASS              POWER PASS
hold buffers                     292 and 707             292 and 707
hand-off SDC, LEF                9 of 9 at both levels,  9 of 9, LEF equal to
                                 LEF pass                the base top's
view check                       tile pass, top fails 2  fails 2 of 4
                                 of 4
================================ ======================= =======================

Changes
~~~~~~~

* Spare groups are placed after detailed placement, into free sites round
  grid points over the rows, with every logic cell held, and are fixed,
  tied and stitched ahead of the nearest scan flop of their clock.
* The tile hangs its spare flops on the nearest ungated leaf after the tree
  is built, and the top joins its spare flops to the clock root before the
  tree. The register of ``out_last`` and the ``merge_out`` group's flops
  hang on the leaf of ``out_valid``.
* The tile closes hold on its extracted wires after the hold recovery, as
  the top does, and hold closure routes again while markers remain.
* The base top's power recovery takes 30 ps of room above the margin of
  release 1.1.
* The ECO stage of the metal revision plans the change from the patched
  synthesis, edits the spare group's pins, routes the changed nets with
  every other net held, and splices them into the base layout
  (Integration, Making a metal-only change).
* ``make spare-report`` checks the spare cells of a routed level.
* The hand-off LEF check of a top compares it with the routed 1.0 top,
  which ``make signoff`` builds before its streams start, in place of the
  ECO top of release 1.1, which keeps the same footprint and pins.

Open items
~~~~~~~~~~

* Channel clocks miss at the slow corner. On the base top, the tile reset
  register ``u_ctrl.rst`` of tiles 5 and 8 is clocked 30.2 and 30.1 ps away
  from its channel register ``tile_reset[5]`` and ``tile_reset[8]``,
  against the 30.0 ps bound. On the metal revision, 82 register pairs of
  tile 11 also miss, by up to 33.9 ps (``u_ctrl.res_data[32]`` against
  ``u_merge.g_tile[11].held[32]``), for a reason traced to the change's wiring: the layouts differ only in the changed nets, and their new wires couple to the gated clock net ``_12672_`` of tile 11's merge registers, whose capacitance rose from 2.97 to 4.10 fF in the check's own extraction. The fast corner
  passes at 18.7 ps on both. Release 1.3 passed at 26.7 ps.
* ``view-check``: both tops of release 1.4 are pessimistic on the tile's
  views in mode shift, by up to 4.20 ps at the slow corner and 5.45 ps at
  the fast corner, against the 3 ps bound. The tile's view check passes.
* The view checks and channel clocks fail in the release run as in the
  working build, so ``make signoff`` ends with eight failed steps.
* No fix of the channel clocks was tried. The base top's clock step puts
  one buffer more at the clock pins of tiles 0, 1, 4, 6 and 7 (pins at
  about 325 ps, the others at 295 to 305 ps at the slow corner), and tiles 5
  and 8 are the earliest; a fix would move the early tile pins towards the
  channel registers and route the metal revision's new wires away from the
  gated clock net, and needs a new base and a new revision. Both tops
  built from the tree after the release, with the new clock step, pass
  (Changed in the build of every release, above).
* The sign-off runs of ``make signoff`` take every core each, so the four
  streams loaded the 15 cores of the release run's machine about fourfold
  and used up to 41 of its 47 GB. The layout steps keep their pinned four
  threads.
* The surviving mutants stand as in release 1.3, and the bank model is the
  typical-only stand-in, so bank paths and power are estimates.

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3`` (``037fc90``), a low-power build
of release 1.1 at 1.0625 GHz (941 ps): the same function (the frozen RTL
with ``eco/rtl.patch``), cycle timing, outline, pins, floorplan, macro
placement and grid. Standard-cell power at full load is 16% lower than in
release 1.1 (55.41 against 66.02 mW in the release run of 1.3), and cell
area is lower as well, each cut at its cause. The levels are
``sfg_tile_lp`` and ``sfg_top_lp``, built in full by ``make lp`` into
``build/lp`` (Specification, Area and power recovery). It is meant as the
1.0625 GHz block for new integrations, with release 1.1 as its signed-off
fallback. Releases 1.0, 1.1 and 1.2 build as
before, and ``make signoff`` builds and signs off all seven configurations of
the four releases. ``make signoff`` first builds every configuration of
release 1.2 at ``2d2b3a1``, whose release commit ``ad075e0`` left the
grade's steps out.

Sign-off
~~~~~~~~

The release run of 1.3 (``runs/release_1_3.rst``) is one ``make signoff``
of ``037fc90`` in a fresh clone with an empty build folder, with nothing run
by hand. It gave SIGNOFF PASS for each of the seven configurations of the
four releases: ``sfg_tile``, ``sfg_top``, ``sfg_top_eco``,
``sfg_tile_1200``, ``sfg_top_1200``, ``sfg_tile_lp`` and ``sfg_top_lp``. It
ended with four failed steps, the hand-off steps of the 1.0, ECO, grade and
low-power tops, which hold the open rows ``view-check`` and
``handoff-check``. Every level's routed layout equals that of the working
build at ``28706f9`` (Run record Release 1.3 recovery, run 18). It is the
first run of all seven configurations from one command, and the figures
below come from it.

========================== =================== =================== ================
Item                       ``sfg_tile_lp``     ``sfg_top_lp``      Run
========================== =================== =================== ================
sign-off command           SIGNOFF PASS        SIGNOFF PASS        release run
clock, mode func           941 ps              941 ps              release run
setup, worst, slow corner  +35.6 ps            +71.8 ps            release run
hold, worst                +10.1 ps            +7.1 ps             release run
pins, pin order, outline   as release 1.0      as release 1.0      release run
power, full load           4.135 mW            5.788 mW own,       release run
                                               block 55.41 mW
cell area                  3,373.5 um2         2,305.5 um2 own     release run
hold buffers               335                 704                 release run
scan shift and capture     8 chains pass       16 chains pass      release run
four-state check           --                  pass                release run
flat timing                --                  +29.9 ps, hold      release run
                                               +8.1 ps
latency, spread, peak      --                  1,899, 0 and 160    release run
                                               cycles
half rate, idle            --                  50.7%, 3.2% of      release run
                                               full load
static IR drop             0.17% of 1%         0.85% of 2%         release run
flops behind clock gates   99.6%               99.5% of the block  release run
SLVT cells                 0.0%                0.0%                release run
bank leads, channel        --                  pass at both        release run
                                               corners
hand-off SDC, LEF          9 of 9, LEF pass    9 of 9, LEF pass    release run
========================== =================== =================== ================

Targets
~~~~~~~

The recovery's targets (Specification, Area and power recovery, Targets)
were set against the first build of the release 1.1 function with the
scripts of release 1.0 (Run record Release 1.3 recovery, run 1). Release 1.3
meets each of them in its release run (the table above, and Releases side by
side below), and every target of release 1.1 holds for it as well.

==================================== ==================== ====================
Target                               Limit                First build, run 1
==================================== ==================== ====================
block standard-cell power, full load 60.7 mW at most      65.96 mW
tile power, full load                4.60 mW at most      5.006 mW
top's own power, full load           none                 5.889 mW
tile cell area                       3,600 um2 at most    3,675.6 um2
top's own cell area                  2,450 um2 at most    2,562.0 um2
hold buffers, tile                   650 at most          999
hold buffers, top                    1,200 at most        2,548
==================================== ==================== ====================

Releases side by side
~~~~~~~~~~~~~~~~~~~~~

Every figure of this table comes from the release run of 1.3
(``runs/release_1_3.rst``, commit ``037fc90``), which built every release
from an empty build folder. Power is that of the standard cells at
full load, and the block is 12 tiles and the top's own cells. Areas are cell
areas.

================================ ==================== ==================== ====================
Figure                           Release 1.1          Release 1.2          Release 1.3
================================ ==================== ==================== ====================
commit, tag                      ``9f37082``, v1.1    ``ad075e0``, v1.2    ``037fc90``, v1.3
configurations                   ``sfg_tile``,        ``sfg_tile_1200``,   ``sfg_tile_lp``,
                                 ``sfg_top_eco``      ``sfg_top_1200``     ``sfg_top_lp``
clock, mode func                 941 ps (1.0625 GHz)  833 ps (1.2 GHz)     941 ps (1.0625 GHz)
sign-off, tile and top           SIGNOFF PASS, both   SIGNOFF PASS, both   SIGNOFF PASS, both
setup, tile and top, slow        +27.6, +36.8 ps      +37.2, +47.2 ps      +35.6, +71.8 ps
hold, tile and top               +5.0, +7.8 ps        +8.0, +12.2 ps       +10.1, +7.1 ps
block power, full load           66.02 mW             74.64 mW             55.41 mW
tile power                       5.005 mW             5.654 mW             4.135 mW
top's own power                  5.958 mW             6.789 mW             5.788 mW
half rate, idle                  50.5%, 2.4%          50.7%, 2.9%          50.7%, 3.2%
tile cell area                   3,675.6 um2          3,683.8 um2          3,373.5 um2
top's own cell area              2,711.0 um2          2,605.4 um2          2,305.5 um2
hold buffers, tile and top       999, 3,461           1,015, 2,832         335, 704
SLVT cells, block                0.0%                 4.4%                 0.0%
open                             ``view-check``       ``view-check``,      ``view-check``
                                                      ``handoff-check``
================================ ==================== ==================== ====================

Cells of every level
~~~~~~~~~~~~~~~~~~~~

The figures come from the release runs, whose 1.0 levels equal the closing
rebuild, and the release run of 1.3 gave every one of them again. The
low-power rows come from the release run of 1.3.

=============== ================= ================= =============== =============
Level           Synthesized cells Placed cells      Die (um)        Utilization
=============== ================= ================= =============== =============
``sfg_tile``    18,487            22,400            47.52 x 129.6   63.6%
``sfg_top``     8,448 own         17,727 own        550.8 x 275.4   79.1%
ECO top         8,493 own         18,599 own        550.8 x 275.4   79.4%
grade tile      19,165            22,579            47.52 x 129.6   63.7%
grade top       8,439 own         17,215 own        550.8 x 275.4   79.1%
low-power tile  18,131            20,239            47.52 x 129.6   58.4%
low-power top   8,493 own         14,015 own        550.8 x 275.4   78.9%
=============== ================= ================= =============== =============

Placed cells are the sign-off command's count. The layout's own stage report
gave 17,739 for the 1.0 top, because it counts the 12 tiles as cells
(``runs/cell_count_trace.rst``). The ECO top's synthesized count is that of
the patched RTL, from which the ECO copied its logic, and the grade levels
are synthesized from the same RTL at 833 ps. Utilization is cell area over core
area, and the top's counts its 12 tiles and 60 banks as placed area.

Changes
~~~~~~~

* Synthesis puts up to 32 register bits behind one clock gate in the tile
  (165 gates for 793), the tree may size the gates that synthesis inferred,
  and the RTL's own gates stay ``ICGx1`` for the testbench's probes
  (``make lp-gate-cells``).
* The clock tree's leaves aim at 80 ps in the tile and 70 ps at the top at
  the slow corner, so that a gate drives its cluster with no leaf buffer.
* The scan chains are ordered again after the clock tree, by the tree across
  the tile's chains and leaf by leaf within each run at the top. The chains
  keep their lengths and ends.
* The top holds each tile's mean bank lead at the fast corner to 40 ps, and
  the tile's request hold budget is -20 ps instead of -35 ps.
* After routing, hold buffers that leave 20 ps beyond the margin are taken
  out, the top is sized down for power where paths keep its release 1.1
  margin of +36.8 ps, and a last step repairs slew and load and holds every
  register input to 3 ps of hold slack on the extracted wires.
* ``make power-groups`` splits each level's power by clock network,
  registers, combinational logic and hold buffers.

Open items
~~~~~~~~~~

* ``view-check``: every top timed on the tile's views is pessimistic against
  flat timing at a few boundary nets (``signoff/pending``). The low-power
  top is off by up to 7.3 ps on a scan path between two tiles at the fast
  corner and 3.4 ps at a merge register at the slow corner, at the kinds of
  pin traced in release 1.0; its figures were not traced further.
* The hold recovery and the sizing judge paths on the estimates of global
  routing, and only their last step and the sign-off read the routed wires.
* The planned skew at the stream capture flops has an empty window and is
  not built. The top's shallower tree was not tried.
* The bank lead window's least leads are those that the request budget
  guarantees with the tile's repair margin counted. Without it the fast limit
  would be 48 to 49 ps, against routed leads of 55.1 ps and more.
* The surviving mutants 5, 99 and 104 stand as in release 1.1.

Release 1.2
-----------

Release 1.2 is the commit tagged ``v1.2`` (``ad075e0``). It adds a
second speed grade of the block at 1.2 GHz (833 ps) beside release 1.1: the
same function (the frozen RTL with ``eco/rtl.patch``), engines, banks,
cycle timing, outline, pins, floorplan, macro placement and grid, so that the
grade drops into the place of the release 1.1 block. Modes shift and capture
and the ring clock stay at 100 MHz. The levels are ``sfg_tile_1200`` and
``sfg_top_1200``, built in full by ``make grade`` into ``build/grade_1200``
(Specification, Speed grade 1.2 GHz). Releases 1.0 and 1.1 build as before,
and ``make signoff`` signs off all five configurations.

Sign-off
~~~~~~~~

The figures of this table are those of the release run of release 1.2
(``runs/release_1_2.rst``).

========================== =================== =================== ================
Item                       ``sfg_tile_1200``   ``sfg_top_1200``    Run
========================== =================== =================== ================
sign-off command           SIGNOFF PASS        SIGNOFF PASS        release run
clock, mode func           833 ps              833 ps              release run
setup, worst, slow corner  +37.2 ps            +47.2 ps            release run
hold, worst                +8.0 ps             +12.2 ps            release run
pins, pin order, outline   as release 1.0      as release 1.0      release run
SLVT cells                 4.2%                7.6%, 4.4% of the   release run
                                               block
scan shift and capture     8 chains pass       16 chains pass      release run
four-state, flat timing    --                  pass                release run
power loads                --                  POWER PASS          release run
LEF against release 1.1    pass                pass                release run
========================== =================== =================== ================

Targets and results
~~~~~~~~~~~~~~~~~~~

Every figure of this table comes from the release run of release 1.2
(``runs/release_1_2.rst``, commit ``ad075e0``), which rebuilt release 1.1
and the grade side by side, and the release run of 1.3 (``037fc90``) gave
the same figures for both. The release 1.1 column gives the ECO top, and the
1.0 top beside it is in ``runs/eco.rst``. The grade's bench, power and IR
runs are those of release 1.1 at 833 ps, with one window every 205 cycles
(4K at 135.6 Hz) for full load, one every 410 cycles for half rate, and no
input for idle. Setup and hold stand in the sign-off tables of releases 1.1
and 1.2.

====================================== ===================== ====================== ====================== =====================
Target                                 Limit                 Release 1.1, 941 ps    Grade 1.2, 833 ps      Run
====================================== ===================== ====================== ====================== =====================
window latency, last beat to last beat 2,000 cycles at most  1,899 cycles           1,899 cycles           top sign-offs
latency spread, windows and runs       0                     0                      0                      top sign-offs
peak throughput, source always valid   166.7 cycles a window 160.0 cycles           160.0 cycles           top sign-offs
capture mode hold, tile and top        met                   +5.0 and +7.8 ps       +8.0 and +12.2 ps      sign-offs
flat timing across the hierarchy       met                   +14.4 ps, hold +5.1 ps +29.8 ps, hold +9.0 ps ``make eco-checks``,
                                                                                                           ``make grade-checks``
pins, pin order and outline            as release 1.0        as release 1.0         as release 1.0         frozen checks
die area, tile                         6,160 um2 at most     6,158.6 um2            6,158.6 um2            tile sign-offs
die area, top                          151,700 um2 at most   151,690 um2            151,690 um2            top sign-offs
static IR drop, tile                   1% of the supply      0.18%                  0.23%                  tile sign-offs
static IR drop, top                    2% of the supply      0.96%                  0.95%                  top sign-offs
flops behind clock gates               92% at least          99.6% of the block     99.5% of the block     census
SLVT cells                             35% at most           0.0% of the block      4.4% of the block      census
idle power, standard cells             15% of full load      2.4% (1.58 mW)         2.9% (2.14 mW)         power loads
half-rate power, standard cells        60% of full load      50.5% (33.37 mW)       50.7% (37.88 mW)       power loads
full-load power, standard cells        none                  66.02 mW               74.64 mW               power loads
====================================== ===================== ====================== ====================== =====================

Changes
~~~~~~~

* Repair may take super-low threshold cells. Synthesis maps to regular and
  low threshold cells as before, hold buffers are swapped back to low
  threshold after routing, and every session that times a grade layout
  loads the super-low threshold libraries and stops on a cell without a
  Liberty view.
* The grade takes its pins from the routed 1.0 levels and fixes them, and
  both grade configurations hold pins, pin order and outline by ``[frozen]``.
* The distributor's input stage (the cone of ``s_axis_tvalid`` and
  ``s_axis_tlast``) is kept at the west pins, and the grade top's detailed
  routing is closed by a further pass and repaired on extracted wires.
* The constraints of the grade differ from release 1.0 in the period of mode
  func and what counts from it (Timing constraints, Speed grade budgets).
* ``make channel-clocks`` reads the clock at the tiles' port registers,
  ``make grade-report`` gives the plan's gap paths, hold buffers by cause and
  the threshold share, and ``make handoff`` of the top also writes its LEF,
  which ``lef-check`` holds to the release 1.1 block.
* The 12 cells between the 1.0 top's stage report and its sign-off count
  are the engine tiles (``runs/cell_count_trace.rst``).

Open items
~~~~~~~~~~

* ``view-check``: the grade top timed on the tile's views is pessimistic
  against flat timing by up to 8.2 ps in mode shift, as in release 1.1.
* ``handoff-check``: the plain hand-off SDC of the grade top reads
  ``s_axis_tready`` 7.4 ps pessimistic at the slow corner, because one
  output delay cannot carry the clock credit of both registers behind the
  port.
* No check holds a level to the planned 20% of SLVT cells, which the grade
  stays far below.
* The surviving mutants 5, 99 and 104 stand as in release 1.1.

Release 1.1
-----------

Release 1.1 is the commit tagged ``v1.1`` (``9f37082``). It changes the top
``sfg_top`` by an ECO on the signed-off 1.0 database. The enable of each engine's clock gate ``g_tile_clock[t].u_tile_gate``
is taken from the top's own registers: the scheduler's countdown, which
stood still once an engine reported ready, now times the tail of
back-projection 3 to 16 cycles after its last bank write, and the tile's
``res_valid`` leaves the enable. A row gap in the results can no longer stop
a tile in mid-pass. The specification derives the rule and its margins
(Bank enables and clock gates). No register was added, and the tile is
unchanged.

The RTL, constraints and layout scripts of release 1.0 stay as they were, so
``make`` still rebuilds both 1.0 databases. The RTL and testbench changes
stand as ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src``
applies to a copy of the project, and their independent reading is in the
design review (Reading of the engine gate enable, release 1.1).
``flow/sfg_top_eco/eco.tcl`` copies the
changed logic from the synthesized patched RTL into the routed 1.0 top,
places it in free sites and routes the changed nets (``runs/eco.rst``).
``make signoff`` builds release 1.0, applies the ECO and signs off the tile,
the 1.0 top and the ECO top.

Sign-off
~~~~~~~~

The figures of this table are those of the release run of release 1.1
(``runs/release_1_1.rst``), which reproduced every recorded figure. Its
``make signoff`` ended with two failed steps, the view checks of the 1.0 and
the ECO top, which stand open below.

========================== =================== =================== =================== ================
Item                       ``sfg_tile``        ``sfg_top`` 1.0     ``sfg_top`` ECO     Run
========================== =================== =================== =================== ================
sign-off command           SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS        release run
modes                      func, shift,        func, shift,        func, shift,        release run
                           capture             capture             capture
setup, worst, slow corner  +27.6 ps            +43.5 ps            +36.8 ps            release run
hold, worst                +5.0 ps             +8.0 ps             +7.8 ps             release run
cells added, moved,        --                  --                  872, 0, 0           release run
removed
scan shift and capture     8 chains pass       16 chains pass      16 chains pass      release run
four-state check           --                  pass                pass                release run
flat timing                --                  pass                pass                release run
census                     --                  pass, whole block   pass, whole block   release run
power loads                --                  pass                pass                release run
tile views against flat    --                  open                open                release run
========================== =================== =================== =================== ================

Changes
~~~~~~~

* The engine gate's enable reads top registers only, and stays open to
  cycle 266 of back-projection 3 (the last bank write is in cycle 250).
* Mode ``capture`` (``test_mode`` 1, ``scan_en`` 0, both clocks at 100 MHz)
  is timed at both levels and on the ECO top, with plain hand-off SDC files,
  and the scan check applies one capture cycle between two loads.
* The bench predicts the engine gate from the tile pins and the pass
  timeline, asserts that it is open whenever a bank enable, unit gate or
  result of its engine is active, checks that no tile or bank clock edge
  follows 16 idle cycles, and puts core resets into the tail of
  back-projection 3.
* The bank lead window is derived per corner from the bank's derated hold,
  setup and clock-to-output, and ``make clocks`` holds every bank's lead and
  every engine gate's delay, pin arrival and enable slack to it on the routed
  top.
* The cause of the view check's differences is traced (``runs/view_check.rst``).

Open items
~~~~~~~~~~

* ``view-check``: the top timed on the tile's views stays pessimistic
  against flat timing by up to 7.7 ps for scan input setup and 4.8 ps for
  clock-to-output, for causes that a timing view cannot express
  (``signoff/pending``). It holds for the 1.0 and the ECO top alike.
* The cells of the replaced 1.0 logic stay in the ECO top with unloaded
  outputs, because no start cell may be removed.
* The surviving mutants 5, 99 and 104 of the verification plan (Known
  misses).
* The bank model is a typical-only stand-in, so bank paths, the lead window
  and power rest on estimates.

Release 1.0
-----------

Release 1.0 of Sackville-SFG is the commit tagged ``v1.0`` (``477b2f5``). It holds the RTL of
the subframe generator, its reference model and testbench, the constraints
and layout scripts of the engine tile ``sfg_tile`` and the top ``sfg_top``,
and the scripts that rebuild and sign off both levels and write their
hand-off views. ``make signoff`` rebuilds everything from an empty build
folder.

Sign-off
~~~~~~~~

========================== =================== =================== ==========================
Item                       ``sfg_tile``        ``sfg_top``         Run
========================== =================== =================== ==========================
sign-off command           SIGNOFF PASS        SIGNOFF PASS        closing rebuild of
                                                                   ``e680f74``
setup, worst, slow corner  +27.6 ps            +43.5 ps            closing rebuild
hold, worst                +5.0 ps             +8.0 ps             closing rebuild
static IR drop             0.18% of 1%         0.96% of 2%         closing rebuild
scan shift                 8 chains pass       16 chains pass      closing rebuild
four-state check           --                  pass                closing rebuild
flat timing                --                  pass                ``57dc455``, closing
                                                                   layout
census                     pass, whole block   pass, whole block   closing rebuild
power loads                pass, whole block   pass, whole block   closing rebuild
tile views against flat    --                  open, one net       closing rebuild
========================== =================== =================== ==========================

The release run, a full rebuild of the release commit, reproduced every
figure of this table and is recorded in ``runs/release.rst``. Its flat
timing passed on the release layout.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each engine's tile and banks stop their clock at a gate of the top while
  the engine holds no window, which took idle power from 15.5% of full
  load, where the low threshold clock trees had brought it, to 2.4%. This
  gate (``58ea978``) is the one RTL change after the freeze at
  ``47ac100``, made for the power targets, and its case and independent
  reading are in the design review (Review of the engine clock gate,
  Reading of the engine clock gate).
* Both levels build their clock trees from the same low threshold buffers,
  and each tile's banks hang on a branch fed at that tile's clock pin, which
  took the top's hold buffers from about 15,200 to about 3,500 and brought
  tile and top registers within 5 ps of each other at both corners.
* The minimum core reset is seven cycles, derived from the reset path to the
  tile registers, and the ring scan chain ends on a register with a reset
  value, so the four-state check passes.
* The tile's bank budgets follow from the lead window of the bank clocks.
* The testbench checks every bank's chip enable and the engines' gated
  clocks cycle by cycle, starts from a random register state, and steps a
  core reset through every cycle of a settings transfer.

Hand-off
~~~~~~~~

``make handoff LEVEL=sfg_tile`` and ``make handoff LEVEL=sfg_top`` write the
views into ``build/<level>/handoff``: the tile's LEF, its timing views at the
slow, typical and fast corners, both levels' GDS (the top's with the twelve
tiles merged), netlists, parasitics, and plain SDC files of each mode and
corner. The integration notes (Integration, Hand-off files) list every file.
The bank macro is a typical-only stand-in, so every figure that rests on it
is an estimate.

Open items
~~~~~~~~~~

* ``view-check``: on the tile boundary, the top timed on the tile's views
  differs from flat timing by more than 3 ps at a few nets, by up to 7.7 ps,
  always on the pessimistic side for setup (``signoff/pending``).
* The findings of the readings of both clock changes that are marked open in
  ``doc/design_review.rst``, among them a bank lead window that is applied to
  each tile's mean at placement estimates, and an engine gate hold that
  nothing checks in simulation.
* The surviving mutants listed in the verification plan (Known misses).
* Capture mode (``test_mode`` 1, ``scan_en`` 0) is not timed.
