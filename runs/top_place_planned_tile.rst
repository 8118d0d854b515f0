Top placement on a planned tile abstract
========================================

This run places the top level with the top's real netlist and a tile abstract
of the planned size, at commit ``760ac8e``, to check the floorplan, the macro
placement, the grid and the scan stitching before the tile is placed. All of
its timing figures are estimates.

The netlist comes from synthesis of ``rtl/sfg_top.sv`` with the tile as a
black box: 8,771 cells, 3,982 of them registers, 154 clock gates. The tile
abstract was written from the tile's own pin and grid scripts on a netlist
that has only the tile's ports, so its outline (46.224 x 129.6 um), pins and
M6 supply pins are the tile's, but it has no cells. Its timing model registers
every port with a 60 ps setup time and a 90 ps clock to output, with no clock
latency. Paths into and out of the tiles are therefore placeholders, and only
the paths among the top's own registers mean something. The run was

::

    SFG_TILE_LEF=... SFG_TILE_LIB=... make place LEVEL=sfg_top

with a build folder of its own.

Results
-------

======================================== ====================================
Figure                                   Value
======================================== ====================================
die                                      550.80 x 275.40 um
core utilization (macros, cells, taps)   78% (116,286 of 149,910 um2)
placed cells, taps included              10,441 (95% RVT, 4% LVT)
worst setup slack, ideal clocks          +86.0 ps
total negative slack                     0
worst hold slack, ideal clocks           +41.0 ps
bank-to-tile pin pairs level             8,220 of 8,220, gap 2.19 um at most
macro signal pins on a track             19,296 of 19,296
final overflow of global placement       0.10
static IR drop, VDD and VSS (estimate)   0.84% and 1.09%
======================================== ====================================

The worst path runs inside the distributor, from the round-robin pointer to
the ready flag through 17 cells, all of it logic:

::

    Startpoint: u_distributor.engine[1]$_SDFFE_PP1P_
    Endpoint: u_distributor.ready$_SDFF_PP0_
                  797.0   data arrival time
                  882.9   data required time
                   86.0   slack (MET)

The next ones run from ``u_merge.read_pointer`` to ``u_merge.out_values``
(+112.7 ps) and from the ``s_axis_tlast`` port to
``u_distributor.candidate[0]`` (+129.9 ps). The ring's crossings into the core
domain keep about 700 ps of their 941 ps bound.

The IR figures come from the placed grid fed over its M9 straps at 0.7 V,
with 1.5 mW for each bank, 40 mW assumed for each tile and default activity
for the top's cells (576 mW in all). The worst points are the upper tiles.

Scan
----

Chains 0 to 14 hold 3,798 core flops besides their six or seven tile chains,
and chain 15 holds the 165 ring flops. Synchronizer stages (8 flops) stay off
the chains. The core flops are uneven across the chains: 13 chains take 267 to
279 flops each, but chain 11 takes 150 and chain 12 only 33, because the
flops go to the nearest link with room, and few lie near the links of those
two chains. The longest chain is still within a tenth of an even share.

Correction
----------

In this run the flow's two corners listed only the kit's cell libraries, and
the stage report read only the bank view, so the placer saw the tiles and the
banks as black boxes, and the stage report the tiles. A separate timing with
the planned tile view loaded gave the same worst path, because that view has
fixed port delays that do not grow with the load. ``top_place_placed_tile.rst``
records the fix.

Not checked
-----------

The clock tree, routing and the tile's real timing were not run. The hold
figure uses ideal clocks. The IR drop rests on an assumed tile power, with the
tile taken as one load at its centre.
