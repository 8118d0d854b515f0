Tile routing with port budgets against the tree
===============================================

The tile was taken through the clock tree, routing and the final stage to
produce the abstract that the top needs. Both runs start from the placement
of ``tile_place_first.rst`` (47.52 x 129.6 um).

Commands::

   make abstract LEVEL=sfg_tile

Cause and fix
-------------

In the first run the flow repaired timing right after the clock tree with the
SDC as read at placement. Before the tree the port delays count from the
ideal clock edge, so after the tree every input port seemed to arrive about
300 ps early and every output about 300 ps late. Repair added hold buffers
on almost every input, and the routed tile still missed setup by 17 ps on
``scan_out`` paths, whose budget is half the period.

The fix is a hook after the clock tree (``flow/common/cts_budgets.tcl``). It
reads the constraints again with the tree marked as built, so that each port
delay counts from the mean clock arrival at the registers, and only then
repairs setup and hold. The stock repair at that point is switched off. The
layout SDC also times ``scan_en`` for hold only, since it is static in
function and has 10 ns in shift: counted against the tree, the scan enable
tree to the clock gates missed the 941 ps period by 351 ps, a check that
neither sign-off mode makes.

========================== ================== ==================
Figure                     stock repair       tree budgets
========================== ================== ==================
flow commit                ``0c32571``        ``15304d8``
hold buffers               3,944              792
setup WNS, routed          -16.5 ps           +10.6 ps
setup TNS, routed          -54.5 ps           0
hold, routed               3 ends fail        +6.6 ps
DRC after routing          0                  0
global route overflow      0                  0
utilization, routed        69%                63%
clock skew after the tree  26.6 ps            18.9 ps
========================== ================== ==================

Slack here is from the flow's final report, with both corners loaded and
parasitics from extraction. The repair lines of both runs are in
``tools/logs/sfg_tile_cts.txt``.

Not checked
-----------

Sign-off was not run on this layout. The routed netlist was not proved
against the RTL, and the scan chains were not simulated.
