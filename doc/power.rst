Power
=====

Sackville-SFG must draw little standard-cell power when the input slows or
stops. Standard-cell power is that of the twelve engine tiles and the top's
own cells, without the 60 bank macros. With the block idle (blanking, no
input) it must be at most 15% of full load, and at half input rate at most
60%. Full load is one window every 205 cycles, which carries three color
fields at 4K and 120 Hz.

Both targets are met on the routed layouts. The block draws 67.2 mW at full
load, 56.5% of that at half rate and 14.2% idle.

Loads and windows
-----------------

Each load is one run of the top-level testbench at the 941 ps clock period,
with the ring clock at 10 ns. Power is averaged over a window that the run
prints as a pair of ``FIGURE`` lines, so that start-up and the final drain are
left out.

========= ========================== =================================== ========================== ================
Load      Run                        Input                               Window                     Length
========= ========================== =================================== ========================== ================
full      ``test=workload,seed=1``   36 windows, one every 205 cycles    ``steady_start_ns`` to     4,920 cycles,
                                                                         ``steady_end_ns``          windows 13 to 36
half      ``test=half,seed=1``       20 windows, one every 410 cycles    ``steady_start_ns`` to     4,920 cycles,
                                     (4K at 60 Hz)                       ``steady_end_ns``          windows 9 to 20
idle      ``test=idle,seed=1``       ring configured, no input           ``idle_start_ns`` to       8,000 cycles
                                                                         ``idle_end_ns``
========= ========================== =================================== ========================== ================

The full-load window starts after the first twelve windows, when every
engine has had one, and the half-rate window after the first eight. Both
span 4,920 cycles, which is two rounds of the twelve engines at full load
and one round at half rate.

How the figures are made
------------------------

Each level's figure comes from the power check of the sign-off command. The
check simulates the level's final netlist over the run, takes the activity of
every pin in the window, and computes power with the extracted parasitics at
the typical corner (TT, 0.7 V, 25 C) in mode ``func``. Activity comes from a
simulation without cell delays, so glitch power is not included.

* The tile's run places the routed tile netlist under every tile instance of
  the top and reports the power of ``u_tile_0``. The tile holds no macro, so
  its whole power is standard-cell power.
* The top's run simulates the tiles as RTL and the banks as macros. Its
  report gives the banks and tiles as macro power, which includes the
  1.5 mW per bank that the top's sign-off limits add for IR analysis. The
  top's own standard-cell power is its total power less its macro power.

The block's standard-cell power is then 12 times the tile's plus the top's
own. This takes the activity of tile 0 for all twelve tiles. Windows go to
the engines in round-robin order, so in the steady state every engine repeats
the same work once a round, shifted by its place in the round. Over a window
of whole rounds every tile therefore does the same amount of work, and only
the content of its windows differs. With no input no tile has work. To
confirm this, the tile's run was repeated with ``u_tile_11`` as the measured
copy. It drew 4.84 mW at full load and 2.63 mW at half rate, 1.5% and 1.6%
below tile 0, and the same share of full load within 0.1 points.

Results
-------

All figures are in mW. The ratio is the block's power against its power at
full load.

========= ======= =========== ======= ======= ======= ========================================
Load      Tile    Top's own   Block   Ratio   Target  Run, commit
========= ======= =========== ======= ======= ======= ========================================
full      4.910   8.267       67.18   100%    --      ``make power``, ``abd6025``
half      2.669   5.909       37.94   56.5%   60%     ``make power``, ``abd6025``
idle      0.490   3.679       9.56    14.2%   15%     ``make power``, ``abd6025``
========= ======= =========== ======= ======= ======= ========================================

The tile's layout is that of ``abb61a0``, and the top's was routed with the
hold repair of ``ad80e7f``. The run record is ``runs/power_first.rst``.

Idle power is almost all clock. The tile's clock tree draws 0.449 mW of its
0.490 mW idle, and the top's 3.48 mW of its 3.68 mW, because the trunks, the
spine along the channel and the bank clock branches keep toggling while the
clock gates at the registers are closed. The idle margin is small. Another
0.5 mW of idle power anywhere in the block raises the idle ratio by about
0.75 points, so recheck it after any change to the top's clock tree or to
the tile's clock gating.

Static IR drop
--------------

Of the 3% static IR drop allowed on each rail, the tile takes 1% and the top
2%.

======= ============== ============ ========================================================
Level   Drop, worst    Limit        Run
======= ============== ============ ========================================================
tile    0.23%          1%           whole sign-off run on ``f11cac0``, power of the whole
                                    workload run (3.56 mW)
tile    0.24% on VSS   1%           ``--only ir`` on ``bba6b18``, power of the full-load
        (1.71 mV)                   window (4.91 mW)
top     0.78% on VDD   2%           whole sign-off run on ``25ee450``, power of the
        (5.48 mV)                   full-load window (277.9 mW), tiles at no power
======= ============== ============ ========================================================

The top's figure is an estimate. Its run found no power figure in the tile's
own report, so the twelve tiles drew no current in it, and the banks drew
their model's power plus 1.5 mW each. The tiles' 59 mW at full load would
add about a fifth to the top's current. Before the top's whole run, run the
tile's whole sign-off into its default folder (``build/signoff/sfg_tile``),
so that each tile counts with the power of its own run.

Running the measurement
-----------------------

``make power`` runs the six power checks one after the other into
``build/power/tile_LOAD`` and ``build/power/top_LOAD`` and then runs
``scripts/power_report.tcl``. The script prints each level's figures and the
table above, and ends with ``POWER PASS`` or ``POWER FAIL``. It fails when a
ratio is above its target, or when a report, its power section, its window
or a figure is missing. ``make power-report`` runs the script alone on the
reports in place. The six checks take about 15 minutes with 4 cores.

The power run and its window are set in ``[vars]`` of each level's sign-off
configuration. A whole sign-off run measures the full-load window. To measure
another load, override the variables::

   signoff run signoff/sfg_tile.toml --only power -D workload=test=idle,seed=1 \
     -D power_from=idle_start_ns -D power_to=idle_end_ns --out build/power/tile_idle

Not measured
------------

* Glitch power, because the activity comes from a zero-delay simulation.
* Any corner other than the typical one, and mode ``shift``.
* Each tile's own activity. The sum uses tile 0 for all twelve, which was
  checked against tile 11 at full and half load only.
* The switching power of the top's nets that tile outputs drive. At the top
  the tile is a macro without power data, so these nets count zero there, and
  the tile's run counts each output against its 5 fF port load instead.
* Window content other than that of seed 1.
* The banks' power, which is left out of the targets. The figures of the
  bank model are not those of a real macro.
