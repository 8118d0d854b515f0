First power measurement at three loads
======================================

The power check of the sign-off command was run on the routed tile and the
routed top for the full-load, half-rate and idle runs of the testbench, each
over its steady or idle window, and the standard-cell power of the block was
summed from them. Both targets are met, the idle one with a small margin.

Commands::

   make power
   make power-top power-report
   signoff run signoff/sfg_tile.toml --only ir --out build/power/tile_ir_steady

``make power`` ran at ``abd6025`` on the tile layout of ``abb61a0``. The top's
layout was replaced by a new route while its idle run was in progress, so the
three top runs were repeated with ``make power-top`` on the layout routed
with the hold repair of ``ad80e7f`` (SHA-256 of ``final.def`` beginning
``5d6b2398``), and the digest was the same after the runs.

Window of the power check
-------------------------

Until now both levels' configurations named the workload run and no window,
so power was averaged over the whole run, with its start-up and its drain.
The run and its window now come from ``[vars]``, with the full-load run over
``steady_start_ns`` to ``steady_end_ns`` as the default, and ``-D`` selects
the other loads. Only ``[vars]`` and ``[power]`` changed, and both files
passed ``signoff validate``. The tile's power on the workload run rose with
the window, because start-up and drain no longer dilute it. The static drop
hardly moved. Its worst point lies at the clock leaf buffer
``clkbuf_leaf_1_core_clk`` (1.71 mV on VSS).

=========================== ============== ==================
Tile, workload run          Whole run      Steady window
=========================== ============== ==================
window                      0 to 9,610 ns  3,058 to 7,688 ns
power                       3.56 mW        4.91 mW
of which clock              1.36 mW        1.68 mW
static drop, worst rail     0.23%          0.24% (VSS)
=========================== ============== ==================

Figures
-------

The report script ended::

   load            tile mW   top own mW       block mW    ratio   target
   workload          4.910        8.267         67.182   100.0%       --
   half              2.669        5.909         37.936    56.5%      60%
   idle              0.490        3.679          9.557    14.2%      15%
   block = 12 x tile + top own; ratio is against the workload run

   POWER PASS

The top's report holds 277.86 mW on the full-load run, of which 269.59 mW is
macro power. In the top's ``power/instances.tsv`` the 60 banks draw
179.6 mW by their Liberty model, and the limits add 1.5 mW for each bank.
The tiles count zero there, because their abstract has no power data and the
tile's own whole-run report was not in place. The other 116,098 instances
(cells, fill and taps) sum to 8.27 mW, which is the top's own figure. The first set of
top runs, on the layout before the hold repair, gave 8.280, 5.907 and
3.672 mW, within 0.3% of these.

Every top run printed::

   FAIL  power        4 of 5 items passed
           fail pending/*: nothing fails under the pending row sfg_top:power: remove the row

The measurement items (annotated pins at 100%, total, and the period of both
clocks) passed. The pending row is stale, so the script judges the power
check by its own items and prints the row's text as a note. The row stands
in ``signoff/pending`` until the top's whole run removes it.

Tile activity for all twelve tiles
----------------------------------

The sum takes tile 0's activity for every tile. Both steady windows span
whole rounds of the round-robin order (24 windows at full load, 12 at half
rate), so each engine does the same work in them. To check this, the tile's
power was measured once more with ``u_tile_11`` as the measured copy, from a
configuration copied into the build folder.

========= =========== ============ ==================
Load      Tile 0      Tile 11      Share of full load
========= =========== ============ ==================
full      4.910 mW    4.837 mW     --
half      2.669 mW    2.627 mW     54.4% and 54.3%
========= =========== ============ ==================

Script check
------------

The script was run on copies of the reports with faults put in. With the
power section taken out of the tile's idle report it ended::

   Reading build/power/bad/tile_idle/report.json
     error: build/power/bad/tile_idle/report.json has no power section
   ...
   POWER FAIL: 2 problems

With the tile's half-rate power raised to 3.2 mW and the top's full-load
report put in place of its idle one, it failed on both::

   POWER FAIL: 3 problems
     build/power/bad/top_idle/report.json is not from the run test=idle,seed=1 (277.9 mW on the run test=workload,seed=1, mode func, corner TT)
     half at 65.9% of full load, above its 60%
     no ratio for idle, because a run is missing

Not checked
-----------

The routed top's static IR drop was not measured here. The top's whole
sign-off run on ``25ee450`` gave 0.78% on VDD (5.48 mV) and 0.56% on VSS.
The tiles drew no current in it, because the tile's own report held no
power figure, so the drop is low by the tiles' share of the current.

Glitch power, corners other than the typical one, mode shift and window
content other than seed 1 were not measured. Tile 11 was compared with tile 0 at full and
half load only.
