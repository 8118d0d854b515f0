Top placement on the routed tile's abstract
===========================================

This run places the top level at commit ``ddf28bd`` with the top's netlist and
the views of the routed tile (``make abstract LEVEL=sfg_tile``: LEF and one
timing view a corner, from the tile flow of commit ``0c32571``, 47.52 x
129.6 um). It is the first run with the tile's clock tree in its views, which
give a clock tree path of 215 to 276 ps at the tile's clock pin. The tile's
RTL was still a working copy, and the top's clocks are ideal, so the figures
are estimates. The run was ``make place LEVEL=sfg_top``.

Cause and fix
-------------

With the scan stitching of commit ``e7efef9``, thirteen scan inputs failed,
each on a wire from the south edge straight into tile 0 or tile 1:

::

    Startpoint: scan_in[5] (input port clocked by core_clk)
    Endpoint: u_tile_0 (rising edge-triggered flip-flop clocked by core_clk)
                          470.5  470.5 v input external delay
         1   10.7   31.7  148.5  708.3 v load_slew2214/Y (BUFx6f_ASAP7_75t_L)
                         -215.1  725.9   clock network delay (ideal)
                         -260.9  437.0   library setup time
                                -281.5   slack (VIOLATED)

The scan input keeps half of the period for its own budget, and the tile's
clock pin must see the clock 215 ps ahead of the top's registers so that the
tile's tree lines up with them. What is left does not carry a wire of about
150 um from the south edge to the channel. The stitching now starts each
chain with the core flop nearest to its first tile, so the port drives a top
register and that register drives the tile.

============================================ ================ ================
Figure                                       Before           After
============================================ ================ ================
worst setup slack, slow corner               -281.5 ps        +66.8 ps
total negative slack                         -2,698.1 ps      0
endpoints under 0 ps                         13               0
worst hold slack, ideal clocks               not read         +47.7 ps
============================================ ================ ================

Results
-------

======================================== ====================================
Figure                                   Value
======================================== ====================================
die                                      550.80 x 275.40 um
core utilization (macros, cells, taps)   79% (118,328 of 149,910 um2)
placed cells, taps included              10,726 (96% RVT, 4% LVT)
final overflow of global placement       0.10
bank-to-tile pin pairs level             8,220 of 8,220, gap 2.19 um at most
macro signal pins on a track             19,224 of 19,224
static IR drop, VDD and VSS (estimate)   0.93% and 0.55%
======================================== ====================================

The timing includes scan flops, clock gates, 5% OCV and the setup
uncertainty. The worst paths are

::

    66.8  u_merge.fill[4]$_SDFF_PP0_/QN -> u_merge.fill[5]$_SDFF_PP0_/D
    67.2  u_tile_5/scan_out[5] -> u_tile_7/scan_in[4]
    72.7  u_distributor.engine[3]$_SDFFE_PP1P_/QN -> u_tile_3/scan_in[6]
    75.8  u_distributor.engine[3]$_SDFFE_PP1P_/QN -> u_distributor.ready$_SDFF_PP0_/D
    77.4  u_merge.read_pointer[4]$_SDFFE_PP0P_/QN -> u_merge.out_values[35]$_DFF_P_/D
    89.4  u_tile_6/scan_out[7] -> u_tile_8/scan_in[6]

Each interface keeps more than 100 ps: the broadcast into the tiles (worst
+150.6 ps at ``u_tile_2/ld_data[37]``), the settings (+178.7 ps), the results
into the merge (+569.1 ps), the bank read data into the tiles (+256.8 ps), the
input stream (+148.5 ps) and the output stream (+195.0 ps). No wire along the
channel needs an extra pipeline stage at placement. The closest paths are in
the merge's fill count and read pointer and in the distributor's choice of
the next engine, all logic rather than wire.

Scan
----

3,963 flops were stitched (3,798 on core_clk, 165 on ring_clk) and the
8 synchronizer flops stayed off the chains. Chain 12 took only 20 core flops
and chain 11 165, the others 265 to 279.

Not checked
-----------

Clock trees, routing, hold at the fast corner and the shift mode were not
run. The IR drop assumes 40 mW for each tile, taken as one load at its
centre.
