Top placement on the placed tile's abstract
===========================================

This run places the top level at commit ``e7efef9`` with the top's netlist and
an abstract of the placed tile. All of its figures rest on that abstract and
are estimates.

The tile was synthesized and placed by the tile's own flow (20,293 cells, 5,376
registers, 60% utilization, +23.2 ps at placement). Its LEF was written from
the placed database with ``write_abstract_lef -bloat_occupied_layers``, and its
slow and fast timing views with ``write_timing_model``, each in a session of
its own, from the tile's view SDC and placement parasitics. The tile has no
clock tree yet, so the views carry no clock latency. Once the tile is routed,
its outputs will come later by its insertion delay, and the paths out of the
tiles below will lose that much slack unless the top's tree allows for it. The
top netlist has 8,794 cells, 3,971 of them registers.

Cause and fix
-------------

The first placement with these views failed four endpoints. Every one ran
from the last flop of a tile chain in tile 10 or 11 to a scan output on the
south edge:

::

    Startpoint: u_tile_11 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[3] (output port clocked by core_clk)
         1   30.5  196.8  330.0  330.0 ^ u_tile_11/scan_out[5] (sfg_tile)
                   296.2   76.2  406.2 ^ output207/A (BUFx2_ASAP7_75t_R)
                             442.5   data required time
                             -86.3   slack (VIOLATED)

The tile pin drove 30 fF of wire, about 170 um from the channel down to the
port buffer, unbuffered because its slew stayed under the limit. The flow had
not seen the path at all: with two corners it reads only the corner library
lists, which held the kit's cells alone, so the tiles and banks were black
boxes to the placer and to the repair. Two changes fixed it. The tile and
bank views now stand in both corner lists, and a setup repair runs after the
sizing step of placement (``place_repair.tcl``), which buffered the four wires.

============================================ ================ ================
Figure                                       Before           After
============================================ ================ ================
worst setup slack, slow corner               -86.3 ps         +45.4 ps
total negative slack                         -114.0 ps        0
failing endpoints                            4                0
worst hold slack, ideal clocks               +41.0 ps         +41.1 ps
============================================ ================ ================

Results
-------

======================================== ====================================
Figure                                   Value
======================================== ====================================
die                                      550.80 x 275.40 um
core utilization (macros, cells, taps)   78% (116,325 of 149,910 um2)
placed cells, taps included              10,880 (96% RVT, 3% LVT)
final overflow of global placement       0.10
bank-to-tile pin pairs level             8,152 of 8,152, gap 2.19 um at most
macro signal pins on a track             19,224 of 19,224
static IR drop, VDD and VSS (estimate)   0.84% and 1.09%
======================================== ====================================

The timing includes scan flops, clock gates, 5% OCV and the setup
uncertainty, with ideal clocks. The worst paths after the fix are

::

    45.4  u_tile_11/scan_out[5] -> scan_out[3]
    47.3  u_tile_10/scan_out[5] -> scan_out[10]
    61.2  u_tile_11/scan_out[1] -> scan_out[14]
    65.8  u_distributor.engine[3]$_SDFFE_PP1P_/QN -> u_distributor.ready$_SDFF_PP0_/D
    91.9  u_tile_11/scan_out[2] -> scan_out[0]
   106.6  u_distributor.engine[3]$_SDFFE_PP1P_/QN -> u_distributor.candidate[2]$_SDFFE_PP0P_/D
   117.6  scan_in[0] -> u_tile_0/scan_in[0]
   118.7  u_merge.read_pointer[3]$_SDFFE_PP0P_/QN -> u_merge.out_values[34]$_DFF_P_/D

No path along the channel comes within 120 ps of the period, so the RTL needs
no extra pipeline stage there at this point. The closest RTL path is the
distributor's choice of the next engine, 17 cells deep. The scan outputs of
chains 0 to 14 all end in tiles 10 and 11, in the upper row, so their wires
cross the lower row to the south edge. They meet in function with the
buffers, but they will be the first paths to fail once the tile's clock
latency appears.

Scan
----

Chains 0 to 14 hold 3,798 core flops besides their tile chains and chain 15
the 165 ring flops. Chain 12 took only 20 core flops and chain 11 180, while
the rest took 256 to 279. Test time is set by chains 0 to 5, which pass
through seven tile chains each, and the top adds at most 279 flops to any
chain.

Not checked
-----------

The tile RTL was the working copy, not yet committed. Clock trees, routing
and hold at the fast corner were not run. The IR drop assumes 40 mW for each
tile, taken as one load at its centre.
