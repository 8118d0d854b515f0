First sign-off of the routed tile
=================================

The tile was rebuilt from its committed RTL through routing, GDS and the
timing views, and the sign-off command was run whole on it three times. The
last run passed every check.

Commands::

   make abstract LEVEL=sfg_tile NUM_CORES=8
   make equiv-routed LEVEL=sfg_tile
   make scan-shift-tile
   signoff run signoff/sfg_tile.toml
   signoff run signoff/sfg_tile.toml --record

Build
-----

Synthesis of the RTL at ``47ac100`` gave 18,333 cells, 5,395 of them flops,
with 790 clock gates. The floorplan is unchanged from ``tile_place_first.rst``
(47.52 x 129.6 um). The floorplan and placement scripts reported::

   Scan: 5395 flops swapped, 793 clock gates, 790 gate enables tied to scan_en
   Clock gating: 5371 of 5395 flops behind gates (99.6%)
   Scan chain 0: 674 flops, 484 um from flop to flop

The placed tile met setup by 34.7 ps and hold by 16.3 ps with ideal clocks,
at 60% utilization, with 22.4% of its cells at the low threshold and none at
the super-low one. Detailed routing ended with no violation.

First whole run
---------------

The first run (layout of ``47ac100``) passed every layout, timing and deck
check. Two checks failed on the design itself::

   OPEN  structure    6 of 7 items passed
           fail unread_input: 72 unread inputs not listed under [[allow]] what = "unread_input":
           frame0_rdata[12], frame0_rdata[13], frame0_rdata[14], frame0_rdata[15], frame0_rdata[28] and 67 more
   FAIL  bench        11 of 12 items passed
           fail run/test=framing,seed=1: BENCH FAIL, after: 6133.4 ns  ERROR error_clear still reads 1 after 3 reads

The 72 inputs are bits 15:12 of every pixel and subframe lane and bits 15:14
of every residual lane. The tile registers only the bits that carry a value
and rebuilds the zero or sign extension, so these pins have no load by
design. They are listed under ``[[allow]]`` in ``signoff/sfg_tile.toml``
with that reason. The framing run failed in the top's ring and testbench,
not in the tile, and passed in the later runs after the testbench was
corrected. The other failures were pending rows under which nothing failed
any more, and those rows were removed.

Hold margin
-----------

Worst hold was 7.2 ps at the fast corner, on a scan path from
``u_back.held_row[17]`` to ``u_back.line[7][129]/SI``, and 9.2 ps on the
input ``cfg_clamp_lo[5]`` at the slow corner. Flat timing at the top reads
hold inside a block a few picoseconds worse than the block alone, so hold
was repaired to a 10 ps margin (``HOLD_SLACK_MARGIN`` in
``flow/sfg_tile/config.mk``). A 15 ps margin was also tried and rejected,
because it took 476 more hold buffers for 0.3 ps.

===================================== ============ ============ ============
Figure, sign-off                      no margin    10 ps        15 ps
===================================== ============ ============ ============
flow commit                           ``47ac100``  ``abb61a0``  trial only
hold buffers, after the tree          457          518          927
hold buffers, after global routing    257          284          351
setup, slow corner                    +22.4 ps     +29.9 ps     +30.6 ps
hold, worst corner                    +7.2 ps      +9.3 ps      +9.6 ps
global route overflow                 8 tracks     1 track      --
placed cells                          21,714       21,802       --
cell area                             3,586 um2    3,594 um2    --
===================================== ============ ============ ============

Passing run
-----------

The third run, on ``f11cac0`` with the layout of ``abb61a0``, ended::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: 15387 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sfg_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The clock reaches the tile's
registers at a mean of 273.4 ps at the slow corner, 190.2 ps at the typical
one and 143.8 ps at the fast one, with 19.4 ps of skew and a port register
spread of 10.2 ps. Static drop is 0.23% against the tile's 1%. Power on the
workload run is 3.56 mW, of which 1.36 mW is clock power.

The routed netlist was proved equal to the RTL with ``scan_en`` at 0 and the
scan outputs removed. The same job failed as it should after one AND2 of the
routed netlist was changed to an OR2. The chain shift simulation passed on
the routed netlist, 128 bits through each of the eight chains with no
unknown or wrong bit.

Not checked
-----------

The deck ran on 36 of the die's 65 windows, as the command samples them. A
second draw of 36 windows (``--only drc --seed 2``) also passed.
The tile's timing views were not compared with its flat timing in the top.
