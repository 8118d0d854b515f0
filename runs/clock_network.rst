Release 1.5 clock network
=========================

The top of release 1.5 (``sfg_top_clk``) is the 1.4 base top built in full
again with a designed clock network on the 1.4 base tile. This record gives
the estimate that the design started from, then each build that decided
something, with its figures against the estimate and against the base of
release 1.4.

Estimate from the base of release 1.4
-------------------------------------

The estimate was made from the base of release 1.4 before the first build of
the new top was measured. ``make clock-power`` splits the top's clock network
at full load (the sign-off command's power check on the workload run, typical
corner) by part, and the parts add up to the clock network of ``make
power-groups``, 769 cells and 3.538 mW of the top's own 6.030 mW.

=================================== ====== ========= ========= =========== ==========
Part                                Cells  Internal  Switching Wire (fF)   Total (mW)
=================================== ====== ========= ========= =========== ==========
tree above the clock gates          140    0.505     0.386     399.8       0.891
ungated leaves (flops with no gate) 68     0.164     0.279     323.2       0.443
engine gates                        12     0.012     0.006     1.2         0.018
tile branches                       17     0.037     0.082     46.4        0.120
bank branches                       102    0.771     0.985     595.6       1.756
unit gates                          120    0.043     0.008     102.9       0.051
leaves below the unit gates         310    0.098     0.160     1,410.9     0.260
clock network                       769                                    3.538
=================================== ====== ========= ========= =========== ==========

The spare flops' own clock pins draw 0.096 mW more, counted among the
registers. Two parts stand out. The bank branches end in 57 ``BUFx24`` cells,
about one for each bank, because the branches were built to a 50 ps slew,
although the bank's timing tables are constant in the clock slew. Their
switching, 0.985 mW, is mostly the 60 bank clock pins of 25 fF each and
cannot be saved. The tree above the gates is up to 19 levels deep, because
the tree builder puts the tile's internal insertion delay (about 220 ps at
the slow corner) in front of every branch that leads to the top's own
registers, branch by branch.

=================================== ========= =================================================== ==========
Part                                1.4 (mW)  Lever                                               Estimate
=================================== ========= =================================================== ==========
tree above the clock gates          0.891     trunk, spine and one delay chain a column in place  0.55
                                              of delays repeated on every branch
ungated leaves                      0.443     hung on the column's late tap with the rest          0.35
engine gates                        0.018     none                                                0.018
tile branches                       0.120     a step buffer on all twelve branches                0.14
bank branches                       1.756     smaller leaf cells at a 100 ps slew, no ``BUFx24``  1.28
unit gates                          0.051     one synthesized gate an enable, up to 64 bits       0.04
leaves below the unit gates         0.260     none                                                0.26
spacing rule                        --        less coupling on the ruled nets                     -0.02
clock network                       3.538                                                         2.62
top's own power                     6.030                                                         5.11
=================================== ========= =================================================== ==========

The estimate reaches 5.11 mW against the goal of 5.30 mW without regrouping
the merge FIFO's gates. Those are gates of the RTL, one for each of the 32
entries, which stay ``ICGx1`` as in release 1.1, because the testbench's gate
probes bind to that cell.

Builds
------

Each build ran ``make clk`` from the working tree at four threads; figures
are the flow's final report (setup), the sign-off command's power check on
the workload run (``signoff run signoff/sfg_top_clk.toml --only power``,
top's own power = its figure less the banks' 240.03 mW), ``make
clock-power`` and ``make power-groups`` on that run, and ``make
clk-checks`` with the channel bound at 27 ps. Trials that stopped at the
clock tree give the flow's own clock log.

.. list-table::
   :header-rows: 1
   :widths: 5 35 40 20

   * - Build
     - Change
     - Result
     - Decided
   * - T1
     - trunk, spine and six taps; every sink on its column's tap; one run
       of the tree builder on the taps, the gate nets and ``ring_clk``
     - the builder balanced all nets to one latency: the top's flops came
       out 450 ps below the taps, the tiles 124 ps ahead of them
     - engine gates on early taps, the rest behind a late chain
   * - T2
     - early taps for the engine gates, late chains of 5 and 7 ``BUFx4``
     - tiles 56 ps late on the top's flops with 5, 6 to 55 ps early with 7
     - 6, and a clock step of whole cells and step-buffer sizes
   * - 1
     - first full build: 6 late stages, step at placement, bank branches
       built to 100 ps of slew, one tree run for the late nets and the
       gate nets
     - 5.662 mW own, clock network 3.070 mW (estimate 2.62), 1,385 hold
       buffers, setup +45.3 ps; channel clocks 137.3 ps slow and 80.8 ps
       fast, bank leads up to 174.8 ps slow (fail), clearance 13 of 346
       nets (fail); global route overflow 10,406 tracks (1.4: 8,095)
     - gated flops about 100 ps after the ungated ones below one chain
   * - T3
     - one ``BUFx12f`` for each bank column
     - the latest bank led by 1.6 ps at the fast corner: the wire down a
       column is too resistive for one driver
     - a leaf cell for each bank
   * - 2
     - trees behind the gates first, then below the chains; columns
       levelled; bank trees of ``BUFx4`` to ``BUFx8``; lead bounds on
       each bank (40 ps fast, 140 ps slow)
     - 5.712 mW own, clock network 3.211 mW, 637 hold buffers, setup
       +26.0 ps; channel clocks 41.6 ps slow (fail) and 22.1 ps fast, bank
       leads pass (111.9 to 162.3 ps slow, 62.3 to 84.1 ps fast), engine
       gates 30.5 ps slow
     - the routed trees of the channel registers came out 15 to 25 ps
       later than their placement estimate at the slow corner
   * - 3
     - step again on the global routes (whole cells and sizes), banks
       behind the whole step cells, ungated flops behind a flop chain
     - 5.795 mW own, clock network 3.297 mW, 725 hold buffers, setup
       +40.1 ps; channel clocks pass at 25.3 ps slow and 20.3 ps fast,
       engine gates pass (25.4 and 19.7 ps), bank leads pass (110.4 to
       157.3 ps slow, 62.2 to 87.3 ps fast); the tree builder used 87
       ``BUFx16f`` and 24 ``BUFx24`` beyond its cell list
     - keep the closure, go after the tree's cells
   * - 4
     - tree cells held to ``BUFx12f`` (the tree builder sized beyond its
       list, so ``BUFx16f`` and ``BUFx24`` were out of use while it ran),
       bank trees of ``BUFx4`` and ``BUFx6f``, hold recovery keeping paths
       under 30 ps beyond the margin (at 20 ps two ends fell 16 ps under it)
     - 5.814 mW own, clock network 3.264 mW, 869 hold buffers; slack and
       electrical pass in sign-off (``--only``); the ungated flops' trees
       44 ``BUFx12f``, 0.586 mW
     - the ungated flops on a chain of their own
   * - 5
     - ``BUFx2`` chains (half the energy of ``BUFx4``); the ungated flops
       leave the chain two cells before its end, and their chain is set to
       the gated flops' time; one tree run for the chain ends and the gate
       nets; columns levelled at the chain's head
     - 5.319 mW own, clock network 2.735 mW (trunk 0.410, ungated 0.586,
       leaves 0.275, banks 1.263), 1,557 hold buffers; channel clocks
       47.7 ps slow and 36.7 ps fast, engine gates 36.1 ps fast (fail)
     - the gates' trees of one column differ by up to 60 ps
   * - 6
     - as 5 with the trees behind the gates built first and the chain ends'
       trees balancing them
     - 5.631 mW own, clock network 3.069 mW, 893 hold buffers; channel
       clocks 27.9 ps slow (fail by 0.9 ps) and 18.1 ps fast, engine gates
       pass (24.5 and 19.0 ps), bank leads 168.2 ps slow (fail by 0.2 ps)
     - the balance costs 0.30 mW of larger tree cells; pad the early gates
       with small cells instead
   * - 7
     - as 5, with the early gates of each column padded by ``BUFx2`` cells
       at their clock pins in place of the tree's balance
     - 5.62 mW own; channel clocks 34.1 ps slow and 33.0 ps fast, engine
       gates 34.1 ps fast (fail)
     - the pads cost as much as the tree's balance and balance worse
   * - 8
     - as 6, with ``BUFx4`` on the late chains again and ``BUFx2`` on the
       flop chains alone, since the ``BUFx2`` late chains split the corners
       by up to 22 ps after the step; slow bank bound 135 ps
     - 5.74 mW own; channel clocks pass (23.1 and 23.5 ps), engine gates
       pass, bank leads 168.2 ps slow on one bank (fail by 0.2 ps)
     - slow bank bound 125 ps
   * - 9
     - slow bank bound 125 ps
     - 5.73 mW own; bank leads pass; channel clocks 28.5 ps slow at the
       ``tile_reset`` registers of tiles 0 and 6 (fail), 18.5 ps fast
     - aim the step at the middle of the channel registers' spread, not
       their mean
   * - 10
     - the step aimed at the middle of the channel registers' spread (the
       build of ``caad00e``)
     - 5.70 mW own; channel clocks pass (20.0 ps slow, 16.5 ps fast),
       engine gates pass (19.7 and 17.1 ps), bank leads pass (85.8 to
       164.4 ps slow, 52.1 to 89.6 ps fast), setup +39.6 ps in the flow's
       report, clearance repair 18 shapes left
     - the working build of release 1.5

   * - 11
     - the flow's own cell limits set before the trees (the tree had sized
       inferred gates to ``ICG*DC`` cells that the flow forbids, and the
       spare report found their scan chains clocked from ``scan_en``)
     - spare report passes; channel clocks 28.4 ps slow (fail) at tile 3,
       where the step on the routes had added a whole cell and overshot
     - keep a whole cell on the routes only where it brings the tile nearer
   * - 12
     - a whole cell on the routes kept only where it brings the tile nearer
     - channel clocks pass (22.5 and 19.5 ps); bank lead 169.3 ps slow at
       the earliest bank of tile 3 (fail), whose tile the step had moved
       without its banks
     - hold the earliest bank to 155 ps on the routes after the step
   * - 13
     - the earliest bank held to 155 ps on the routes (``ca6dc78``)
     - every clock check passes; in sign-off ``ring_rst_n`` had lost its
       port buffer after detailed routing and 158 clock pins of the ring's
       gated flops had 76.3 ps of slew at the typical corner (limit 60 ps)
     - trees behind the ring's gates; keep the port buffers
   * - 14
     - trees behind the ring's gates built first; the buffer behind each
       input port dont-touch from global routing on (``76a8e5e``)
     - every clock check passes, 5.596 mW own (Working build, below)
     - the working build of release 1.5

The power target was missed in every build that closed the clocks. The
three attempts at it were the structure itself (builds 1 to 3), smaller
cells in the trees and bank branches (build 4), and small cells on the
chains with the ungated flops on a chain of their own (builds 5 to 8). The
lowest figure, 5.319 mW in build 5, came with the trees behind the gates
left unbalanced, which put the channel clocks at 47.7 ps. Balancing the
gates' trees, in the tree or with pads, cost about 0.3 mW in every form
tried (builds 6 and 7).

Working build
-------------

Build 14 (``76a8e5e``) against the estimate and the base of release 1.4
(power check on the workload run, ``make power-groups`` and ``make
clock-power`` on it; ``make clk-checks``; ``make clk-hold-report``; ``make
clk-clock-report``):

=============================== ============ ========== ==================
Part                            Release 1.4  Estimate   Build 14
=============================== ============ ========== ==================
tree above the clock gates      0.891 mW     0.55 mW    0.743 mW
ungated leaves                  0.443 mW     0.35 mW    0.580 mW
engine gates                    0.018 mW     0.018 mW   0.019 mW
tile branches                   0.120 mW     0.14 mW    0.088 mW
bank branches                   1.756 mW     1.28 mW    1.290 mW
unit gates                      0.051 mW     0.04 mW    0.049 mW
leaves below the unit gates     0.260 mW     0.26 mW    0.323 mW
clock network                   3.538 mW     2.62 mW    3.091 mW
registers                       1.396 mW     --         1.393 mW
combinational                   1.044 mW     --         1.013 mW
hold buffers                    0.053 mW     --         0.099 mW
top's own power                 6.030 mW     5.11 mW    5.596 mW
=============================== ============ ========== ==================

Clock report in brief (``make clk-clock-report``, slow corner): the trunk
``clock_trunk_0`` (``BUFx16f``) under the port at x = 275.4 um, the spine
drivers at x = 156.0 and 412.1 um, six early taps at the columns' clock
pins, 486 ruled nets of 856 clock nets, 101 clock gates. The clearance
check fails on 25 shapes of 16 ruled nets, worst 0.032 um on M6 against
0.064 um, after the repair left them; on the 1.4 base top, with no rule, it
fails on all 396 ruled nets.

Clock checks of build 14: channel clocks 21.4 ps slow and 16.9 ps fast,
engine gates 19.2 and 16.2 ps, bank leads 89.7 to 162.5 ps slow and 51.7
to 91.0 ps fast, all within their bounds. Flat timing +31.7 ps setup and
+3.2 ps hold, as the 1.4 base. Census 99.4% of the block's flops behind
gates (88.7% of the top's own), no SLVT cell. Global route overflow before
the extra passes: not compared for build 14; builds 1 to 3 ran 9,243 to
10,406 tracks against 8,095 for the 1.4 base, and every build routed with
no violation left.

Clearance repair, built from this tree
--------------------------------------

Built from this tree with the ring's new status logic and the held bank
branches, the top failed the clearance check on 46 shapes of 28 ruled
nets, against 25 on 16 in build 14. The route stage of that layout was run
again in a scratch folder, with snapshots after the first detailed route and
before the repair, and it reproduced the layout exactly (82 shapes before
the repair, 46 after). All 46 shapes lie in the middle channel (y 133.3 to
142.1 um), mostly beside tiles 1, 7, 4 and 10.

=========================================================== ======
Step that put the other net beside the clock wire           Shapes
=========================================================== ======
first detailed route (a pin or cell blockage)               7
route fixes after detailed routing                          3
the clearance repair                                        36
=========================================================== ======

No clock wire moves in the repair. Its detailed route shifts other nets to
make room for the nets that it moves, 64 of the 76 neighbours listed were
not among those, and the repair blocked the sides of the clock wires only
inside the moved nets' boxes. Its strips beside a clock wire were also cut
open wherever a supply rail or strap crossed on the layer above or below: a
strip below ``clknet_0_clock_flop_2_0_out`` on M6 was open for x 217.256 to
217.696 um round an M5 strap, and ``net350`` was routed into that gap. Its
passes went 49, 53, 47, 53, 46, 53, 47, 52 and it stopped at its eighth
with 46. The count after the first detailed route is mostly the router's
draw: from the same global route, other router seeds gave 40 to 66 shapes
with the bank branch cells held, and 39 to 56 without, so holding them did
not cause the rise, and no held cell's pin stands beside a failing shape.

The repair now blocks both sides of every ruled shape and cuts its strips
only round pins (``daed76b``). Trials from the snapshot before the repair:

=================================== ================ ===========
Repair                              Shapes (nets)    Repair time
=================================== ================ ===========
as before                           42 (27)          579 s
every clock wire guarded            31 (20)          245 s
power grid not cut                  23 (14)          922 s
both, as committed                  20 (12)          1,428 s
strips also at wire ends            36 (23)          833 s
=================================== ================ ===========

These scratch sessions read no extracted wires, so they differ a little
from the flow. The release 1.5 top was then built again from its route
stage in the clone of the third round (``make clk`` at ``daed76b``, four
threads); its passes went 82, 26, 24, 24 (taken back), 23, 22, 21, 23 and
23 (both taken back), and the stage took 22 minutes, the repair 20 of them.

====================================== ============================ ============================
Figure                                 Before (``749adeb``)         After (``daed76b``)
====================================== ============================ ============================
clearance (``make clk-clock-report``)  46 shapes on 28 nets,        21 shapes on 12 nets,
                                       worst 0.032 um on M6         worst 0.018 um on M2
routing violations                     0                            0
bank leads, slow; fast                 87.1 to 156.6; 54.8 to       86.9 to 156.6; 54.7 to
                                       90.8 ps                      90.8 ps
channel clocks, slow; fast (27 ps)     24.4; 22.3 ps                24.6; 22.3 ps
engine gates, slow; fast               22.9; 20.7 ps                22.9; 20.7 ps
sign-off setup; hold                   +65.4; +7.7 ps               +65.2; +6.2 ps
hold buffers, top                      896                          896
====================================== ============================ ============================

Of the 21 shapes left, seven are the pins and blockage from the first
detailed route, which the repair cannot mend because it never moves a clock
net, three come from the route fixes (one between two ruled nets), and
eleven, on M2 and M3, are wires that the repair moved where its strips are
cut open round the cells' M1 pins. The check still fails, and the row
``clock-clearance`` stays in ``signoff/pending``. The sign-off at
``daed76b`` gives SIGNOFF OPEN on the power goal alone, as before (295.82
mW), with DRC passing; its worst hold path, from
``u_distributor.g_column[2].data[72]`` to ``g_half[1].data[50]/SI`` at the
fast corner, is the same as before and lost 1.5 ps, which was not traced. One layout was built with
the new repair, so 21 is one draw of the router.
