Top clock plan: bank branches, ring chain end and flat arrivals
===============================================================

These runs rebuild both levels in a build folder of their own, first at
``1ad9f7c`` (the layout of ``a681eee`` again, cell for cell) and then with
the changes of ``d5f4eb7`` and ``cdb2c04``. The tile is unchanged, and its
views are identical to those of its passing run. Figures that cross a tile
pin rest on the tile's timing views and are estimates, except those of the
flat timing check. Commands::

   make abstract LEVEL=sfg_tile BUILD=build/clk NUM_CORES=8
   make gds LEVEL=sfg_top BUILD=build/clk NUM_CORES=8
   make flat-timing scan-shift xcheck BUILD=build/clk
   signoff run <copy of signoff/sfg_top.toml on build/clk> --only slack,electrical,clocks --out build/clk/so_timing

Cause of the hold buffers
-------------------------

The top carried about 15,200 hold buffers, 3,719 and 4,462 after the tree,
7,068 at global routing and 43 on the input ports. Most of them sit on the
tiles' bank writes. On the routed layout of ``a681eee``, the write to
``u_sub0_3`` at the fast corner reads::

   131.9 ^ u_tile_3/core_clk (sfg_tile)
   324.2 v u_tile_3/sub0_wdata[5] (sfg_tile)
   270.3 ^ u_sub0_3.u_ram/clk (fakeram_256x64)
    55.0   library hold time
    57.8   slack (MET), after three hold buffers of 54 ps in all

Without the buffers this end has +3.9 ps against the flow's margin of 10 ps.
The bank's hold is 55 ps at every corner, because its view is typical only,
while the tile's clock-to-output shrinks to about 57 ps at the fast corner.
With 5% of early and late derate on both clock paths, a write meets hold
without delay cells only where the bank's lead on the tile flops is about
26 ps or more at the fast corner. The read data into the tile bounds the
lead from above (hold failed at 144 ps of lead at the slow corner, so the
flow holds it to 120 ps). The read data has ample setup: the tile's budget
takes 210 ps from the bank, so a lead of -35 ps would still fit.

The old plan fed all 60 banks from one root in the channel, tapped from the
top's low threshold register tree. Its lead was 88 ps at the slow corner
and 36 ps at the fast one, a ratio of 0.41, while the tile's own tree of
regular threshold buffers keeps 0.55 of its delay (247 ps to 135 ps).
Because the lead is the tile's insertion less the banks' branch below the
common point, the low threshold branch (0.62) took 52 ps off the lead. The
banks also spread over 32 ps at the fast corner, and the tiles over 22 ps,
so many pairs were left with less than 10 ps of lead.

Candidates
----------

================================= ================================================= ============================
Candidate                         Cost                                              Outcome
================================= ================================================= ============================
bank clock from the tile's tree   a new tile output: RTL, LEF, views and the        not built
                                  tile's sign-off again, against the RTL freeze
another launch of the writes      a falling-edge launch puts negative-edge flops    not built
                                  on the chains; a later register adds a cycle
                                  to each of seven passes (1,899 to 1,906)
top tree of regular threshold     none in latency                                   hold buffers 8,223 after the
cells, one bank root                                                                tree and at global routing,
                                                                                    which then overflowed
top tree of regular threshold,    none in latency                                   1,219 and 4,845 hold
a bank branch at each tile pin                                                      buffers, 12 shorts left by
                                                                                    detailed routing
low threshold top tree, a bank    none in latency                                   988 and 2,418 hold buffers,
branch at each tile pin                                                             routed clean, chosen
================================= ================================================= ============================

The first two were judged from the paths and the RTL alone, and no layout
was built for them. The other three were judged at the clock step and at
global routing.

The chosen plan gives each tile's five banks a branch of regular threshold
buffers whose root stands at the tile's clock pin and is fed from that
pin's net. The lead is then the tile's insertion delay less a branch of the
same cells, and does not depend on where the top's tree reaches another
tile. Ten branches needed no delay buffer, and two got one ``BUFx4``::

   Clock: banks of tile 3 behind 0 BUFx4_ASAP7_75t_R, for a lead of 106.3 ps slow and 48.5 ps fast
   Clock: banks of tile 1 behind 1 BUFx4_ASAP7_75t_R, for a lead of 70.1 ps slow and 32.3 ps fast
   Clock with banks, fast: top flops 299.2 ps, tile flops -16.6 ps (-24.5 to -5.6), banks -60.9 ps (-88.1 to -27.9)
   [INFO RSZ-0032] Inserted 988 hold buffers.

The top's tree of regular threshold buffers was tried for the flat timing
miss. At placement it brought the tile flops to +8.6 ps slow and -3.5 ps
fast of the top's, but its hold repair at global routing put about 1,700
buffers on the result buses of tiles 1 and 7 into the merge, and detailed
routing left 12 shorts between 168.6 and 169.2 um in x, 134 and 142 um in y
after 13 rounds. It is not in the flow.

Ring chain end
--------------

Chain 15 ended on ``u_ring.applied[26]``, which has no reset. The stitching
now moves the reset flop nearest to the chain's last flop to its end, here
``u_ring.settings[26]$_SDFF_PP1_``. The four-state check passes::

   2126 core and 197 ring cycles checked, 0 unknown outputs, 144 positions out, last in cycle 2095
   XCHECK PASS

The scan shift simulation passed on all 16 top chains, 128 bits each with no
unknown or wrong bit.

Results
-------

============================================ ================ ================
Figure                                       ``a681eee``      ``cdb2c04``
============================================ ================ ================
tile registers, mean arrival, slow / fast    514.1 / 291.4 ps 470.6 / 266.5 ps
top registers, mean arrival, slow / fast     510.2 / 319.0 ps 464.2 / 285.1 ps
tile less top, slow / fast                   +3.9 / -27.6 ps  +6.4 / -18.6 ps
flat setup, slow func / shift                +21.8 / +724.4   +21.8 / +582.9
flat setup, fast func / shift                +180.4 / +836.8  +238.9 / +767.1
flat hold, slow func / shift                 +12.5 / +12.5    +19.2 / +19.2
flat hold, fast func / shift                 -6.8 / -6.8      -13.9 / -13.9
hold on the tile's views, fast               +8.9 ps          +5.5 ps
hold buffers (repair and input ports)        15,183           3,479
top's placed cells                           33,951           18,382
setup, sign-off, slow                        +46.0 ps         +97.9 ps
hold, sign-off, worst corner                 +8.8 ps          +3.9 ps
clock skew / port register spread            23.4 / 12.0 ps   19.7 / 12.5 ps
============================================ ================ ================

The arrivals and flat slacks come from ``make flat-timing`` (flat sessions,
extracted parasitics), in picoseconds. The sign-off figures of ``a681eee``
are those of its whole run, and those of ``cdb2c04`` come from the partial
run above, which passed its 65 items. The hold buffers count the cells
named by the hold repairs and the input port repair in the final DEF.

Still missing
-------------

Flat hold misses by 13.9 ps at the fast corner in both modes, on the input
stream, 7.1 ps more than before. The tile flops still run 18.6 ps ahead of
the top's at the fast corner, because the top's tree is built of low
threshold buffers and the tile's of regular ones, and the tree builder
balances a tile pin at the slow corner only. The layout was routed again
with fewer hold buffers, and the mean arrivals moved. Hold on the tile's
views meets by 5.5 ps. The whole sign-off run of the top was not made.

Power
-----

The three power checks of the top ran on the layout of ``cdb2c04`` with a
copy of the top's sign-off configuration, from a clean export of that
commit, and the tile's three runs of ``abd6025`` were taken over, because
the tile is unchanged. ``scripts/power_report.tcl`` on those six reports
ended with ``POWER PASS``.

========= ================= ================= ================
Load      ``a681eee``       ``cdb2c04``       Target
========= ================= ================= ================
full      67.18 mW          65.30 mW          --
half      37.94 mW, 56.5%   36.90 mW, 56.5%   60%
idle      9.56 mW, 14.2%    9.31 mW, 14.3%    15%
========= ================= ================= ================

The top's own standard cells drew 6.39, 4.88 and 3.43 mW (8.27, 5.91 and
3.68 before), of which the clock drew 3.50, 3.37 and 3.24 mW.

Low threshold tile tree
-----------------------

The tile's tree was built of regular threshold buffers and the top's of low
threshold ones, and the two scale differently from the slow to the fast
corner. With the tile's tree built of the top's buffer list
(``CTS_BUF_LIST`` in ``flow/sfg_tile/config.mk``) and the bank branches of
the same cells, the tile flops of the final build came 14.7 ps and 9.6 ps
early at the two corners before the pin delays, and the four tile pins
whose flops came more than 16 ps early at the slow corner got one
``BUFx4`` each::

   Clock after the tree, slow: top flops 465.1 ps, tile flops -14.7 ps (-24.5 to -7.8)
   Clock after the tree, fast: top flops 283.2 ps, tile flops -9.6 ps (-18.1 to -3.5)
   Clock: 4 tile clock pins delayed by one BUFx4_ASAP7_75t_L
   Clock with banks, slow: top flops 463.5 ps, tile flops -0.3 ps (-9.8 to +14.5), banks -88.9 ps (-107.0 to -71.4)
   Clock with banks, fast: top flops 282.4 ps, tile flops -1.7 ps (-6.0 to +5.4), banks -46.5 ps (-64.3 to -28.8)

These lines are the clock step's estimates at placement. The bank figures
are the banks' clock arrival against the top flops, not their lead on the
tile flops, which the step gives per tile as 81.0 to 100.5 ps slow and
38.7 to 54.2 ps fast. The lead keeps 0.48 to 0.54 of itself at the fast
corner, less than the tile's insertion delay does, because the lead is the
difference of two delays that each keep about 0.6.

The first route of that layout left 20 shorts in one channel gcell beside
the pin field of tiles 1 and 7 (x 168 to 169 um, y 131 to 135 um), where 56
slew buffers and 55 distributor and merge flops stood within 5 um. Padding
every top cell by two sites in global placement and one in legalization
(``flow/sfg_top/config.mk``) brought the tightest gcell from 124% to 118% of
what detailed routing can fill, and the route ended with no violation.

The same build also places each tile port buffer beside its pin
(``flow/sfg_tile/place_ports.tcl``), for the timing views, which is
described in ``runs/handoff_views.rst``. The tile then met setup by
+32.3 ps and hold by +10.2 ps at sign-off (``--only slack,electrical,clocks``).

============================================ ================ ================
Figure                                       ``cdb2c04``      ``6b52ed4``
============================================ ================ ================
tile registers, mean arrival, slow / fast    470.6 / 266.5 ps 444.6 / 266.7 ps
top registers, mean arrival, slow / fast     464.2 / 285.1 ps 437.9 / 266.8 ps
tile less top, slow / fast                   +6.4 / -18.6 ps  +6.7 / -0.1 ps
flat setup, slow func / shift                +21.8 / +582.9   +28.2 / +743.4
flat setup, fast func / shift                +238.9 / +767.1  +272.2 / +845.1
flat hold, slow func / shift                 +19.2 / +19.2    +22.9 / +22.9
flat hold, fast func / shift                 -13.9 / -13.9    +6.2 / +6.2
hold buffers at the top                      3,426            3,271
top's placed cells                           18,382           17,198
setup, sign-off, slow                        +97.9 ps         +49.6 ps
hold, sign-off, worst corner                 +3.9 ps          +6.7 ps
============================================ ================ ================

The ``6b52ed4`` column is the build in ``build/tilebuf`` with the flow of
that commit: ``make abstract LEVEL=sfg_tile``, ``make gds LEVEL=sfg_top``,
``make flat-timing``, ``make scan-shift xcheck`` (all three passed) and the
sign-off command with ``--only slack,electrical,clocks`` on a copy of each
level's configuration pointed at that folder. Hold buffers count the cells
named ``hold*`` in the final DEF, which gives 3,426 for ``cdb2c04`` against
the 3,479 above that also count the input port repair. The flat setup of
+28.2 ps is a path inside a tile. The top's worst setup path is now the
input stream into a clock gate enable (``s_axis_tvalid`` to
``clockgate$_13/ENA``, +49.6 ps), whose budget counts from the top registers'
mean arrival; why it lost 48 ps against ``cdb2c04`` was not traced. The
three power loads of this layout are measured in the closing sign-off run.
