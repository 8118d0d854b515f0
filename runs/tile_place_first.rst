First placement of the tile
===========================

The tile was placed twice on the first synthesized netlist (18,624 cells).
Both runs swap in the scan flops at the floorplan, stitch eight chains after
a first global placement, and repair and legalize the placement. Timing is
at the slow corner with ideal clocks, 5% derate and 28 ps of setup
uncertainty. The tile RTL was that of the working tree before
``sfg_tile.sv`` and ``sfg_engine_ctrl.sv`` were committed.

Commands::

   make place LEVEL=sfg_tile
   make equiv LEVEL=sfg_tile
   env FLOORPLAN_LEVEL=sfg_tile FLOORPLAN_DEF=build/sfg_tile/placed.def \
     openroad -no_init -exit scripts/check_floorplan.tcl

Cause and fix
-------------

The first run sized the core so that the synthesized cells filled 58% of it,
which gave a die of 42.336 x 129.6 um. The scan swap adds 0.0729 um2 to each
of 5,376 flops, so the floorplan already held 65% before any repair, and the
floorplan check, which counts the flops at their scan size, read 65.4%
against the 58% target.

The second run widened the die to 47.52 um, so that the netlist with scan
flops fills 57.9% of the core. Setup slack fell by 10 ps, since paths to the
bank pins got longer, and stayed positive.

========================== ================ ================
Figure                     42.336 x 129.6   47.52 x 129.6
========================== ================ ================
flow commit                ``badef57``      ``0c32571``
core area                  5,120 um2        5,781 um2
start, with scan flops     65.4%            57.9%
placed utilization         68.6%            61%
placed cells               20,248           20,262
setup WNS                  +25.1 ps         +15.4 ps
setup TNS                  0                0
hold WNS (ideal clocks)    +16.0 ps         +17.4 ps
trial global route         no overflow      no overflow
regular threshold cells    74.6%            75.0%
low threshold cells        25.4%            25.0%
========================== ================ ================

No path fails at placement, so there are no failing registers to report.
The worst path of the second run lies in the residual unit, from
``u_resid.column_odd_pipe`` to ``u_resid.window_even_b``, through six full
adders and an AND-OR carry tree (851 ps of a 866 ps budget).

Checks
------

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0
and the scan outputs removed. The floorplan check passed all 15 targets,
among them the pin sides and every chain traced from ``scan_in`` to
``scan_out``. Each of the eight chains holds 672 flops::

   Scan: 5376 flops swapped, 836 clock gates, 833 gate enables tied to scan_en
   Clock gating: 5356 of 5376 flops behind gates (99.6%)

The early sign-off run on ``build/sfg_tile/placed.def`` passed the lock,
placement (taps), exceptions, constrained and sdc checks. Hold at this stage
is with ideal clocks and says little.
