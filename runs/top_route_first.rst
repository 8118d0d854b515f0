Top clock tree and routing
==========================

This run takes the top from placement through the clock tree and routing to
GDS at commit ``7d81c90``, with the top synthesized afresh from the RTL of
``47ac100`` (8,206 cells, 3,703 registers) and the routed tile's abstract
that stood in the build folder. The tile's views were written from a tile
flow that ran in parallel, so every figure that rests on them is an
estimate. Commands::

   make gds LEVEL=sfg_top NUM_CORES=8
   signoff run signoff/sfg_top.toml --only slack,electrical,clocks --out build/top_close/so1

Clock tree
----------

The first tree, with the banks taken off and the tiles left to the tree
builder, balanced each tile against the longest path of its internal tree.
The tile flops came 15 ps early at the slow corner and 17 ps early at the
fast corner. One buffer in front of each tile pin that came more than
16 ps early trimmed that. Hanging the banks on nearby nets of the finished
register tree slowed the whole register tree by 60 to 110 ps, because the
bank wires loaded its trunks. The banks therefore got a tree of their own,
fed from one trunk net chosen for its lead.

With the banks fed for a lead of 144 ps at the slow corner (67 ps fast),
global routing left 274 hold misses on the read data into the tiles
(``u_tile_2/resid_rdata[18]`` at -14.5 ps after 4,286 hold buffers). The
lead is now chosen against both corners.

================================== ============= =============
Clock step report, placement       Slow corner   Fast corner
================================== ============= =============
top flops, mean arrival            521 ps        325 ps
tile flops against top flops       +11 ps        -16 ps
bank clock pins against top flops  -84 ps        -53 ps
================================== ============= =============

Routing
-------

The first route left 8 router markers, all M4 spacing between the
obstructions of back-to-back banks at x = 104.578 and 360.754 um, where the
tile snap had left the two columns 0.02 um apart::

   violation type: Metal Spacing
       srcs: inst:u_resid_1.u_ram inst:u_sub1_0.u_ram
       bbox = (104.5780, 2.7360) - (104.5980, 44.7360) on Layer M4

The slots now leave four sites between the columns, and the route closed
with no marker. Global routing still reports edges over the adjusted
capacity in the channel (tightest 130% at 214 um, 135 um), all with free
tracks, and detailed routing converges within its rounds.

Sign-off figures
----------------

================================ ================ ================
Figure                           First route      After the fixes
================================ ================ ================
router markers                   8                0
worst setup slack, func SS       --               +38.6 ps
worst hold slack, func SS / FF   -14.5 ps (grt)   -14.9 / -21.5 ps
hold misses, func FF             274 (grt)        42
clock skew, core_clk             --               28.9 ps
port skew                        --               15.5 ps
clock slew at a register         --               38.0 ps
================================ ================ ================

The clocks check passes at every corner. The hold misses are the input
stage of the distributor, whose flops sit behind one clock gate 47 ps after
the mean arrival that the ``-min 0`` input budget counts from, and the first
flop of scan chain 4::

   fail hold/func/FF: -0.0215 ns (at least 0), scan_in[4] to u_distributor.g_column[0].data[20]$_DFF_P_/SI; 42 of 16619 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_distributor.g_half[1].data[23]$_DFF_P_/D 0.3308 ns (at most 0.32)

A hold repair on the extracted routed wires (layout constraints, 10 ps
margin) added 2,958 buffers for 285 ends and left 2,940 router markers, so
it was taken out again. The next attempt should repair in the functional
mode only, with no margin, or move the distributor's input gate to an
earlier tree net.

Scan
----

Chains 0 to 14 now end on top flops with a synchronous reset, such as
``u_scheduler.cmd_valid[5]`` and ``u_merge.out_valid``, and the
``scan_out[3]`` budget miss of the placed top is gone. The four-state check
and the scan shift check were not run again on this layout.

Not checked
-----------

No whole sign-off run was made: the tile's own whole run had not finished.
DRC, LVS, IR drop, power and the levels check were not run. The layout
picture in ``doc/images/sfg_top.png`` is of this route.
