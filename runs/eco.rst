Release 1.1 ECO
===============

Release 1.1 takes the enable of each engine's clock gate
``g_tile_clock[t].u_tile_gate`` from the top's own registers (specification,
Bank enables and clock gates). The change is made as an ECO on the routed top
of release 1.0, whose RTL, constraints and layout scripts stay as they are, so
that ``make`` still rebuilds both 1.0 databases. The tile is not touched.

The change is functional, not metal-only. Release 1.0 holds no spare cells,
and the new enable needs new logic in every engine: the countdown gains a
synchronous clear, a tail value and a decrement while the engine is ready,
the hold's reload loses three terms, and each engine gate gets a new enable
function. None of this can be made by rewiring cells that are already placed.

How the ECO is made
-------------------

``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of the project
(``make eco-src``), whose RTL is synthesized like the 1.0 top
(``make eco-synth``). ``flow/sfg_top_eco/eco.tcl`` then reads the routed 1.0
top, ``build/sfg_top/final.odb``, and makes these changes with OpenROAD's
commands.

#. The fan-in cones of the 180 changed registers and gates (9 countdown bits
   and 5 hold bits of each engine, and each engine gate's enable) are copied
   from the patched netlist down to registers, macros and ports. Registers
   keep their 1.0 instances and names. Where a start cell of the same
   function already drives the same signals, even behind a repair buffer, it
   is reused instead of copied.
#. Synthesis of the patched RTL takes the countdown off its 24 clock gates,
   because of its new clear. The ECO keeps the 1.0 clock tree instead, and
   widens each of those gates' enables by an OR with ``busy`` or a non-zero
   countdown, which keeps them open wherever the new countdown can change.
   That takes 5 cells for each engine.
#. The new cells are placed between the drivers of their inputs and the loads
   of their outputs, and legalized into free sites with every start cell
   locked. Fill is taken out first and put back last.
#. Slew, load, setup and hold are repaired with every start cell and every
   untouched net held by ``set_dont_touch``, so only the new cells and the
   changed nets can be sized or buffered. The repair keeps 20% of the slew
   and load limits and 50 ps of setup in hand for the wires that routing adds.
#. The nets whose pins changed are routed again by incremental global
   routing and detailed routing, and the flow's final report and GDS merge
   run on the result.

The cells of the replaced 1.0 logic stay in place with their outputs
unloaded, because no start cell may be removed. The clock checks count their
170 unloaded drivers, which have no parasitics, apart from the loaded ones.

Size
----

The goals of ``signoff/sfg_top_eco.toml`` were set from the patched
synthesis before the ECO ran (``scripts/eco_estimate.py``): 882 cells in the
changed cones and 60 added by hand, 1,434 nets touched.

================================ ========= ==================================================
Figure                           ECO       Goal
================================ ========= ==================================================
cells added                      872       990 at most (942 estimated, 5% for repair)
cells removed                    0         0
cells moved                      0         0
cells resized                    0         no goal
nets rerouted                    2,345     2,868 at most (twice the 1,434 touched nets)
================================ ========= ==================================================

Of the 872 cells, 794 were copied from the patched netlist, 60 were added for
the countdown's clock gates and 18 are repair buffers. 88 gates of the cones
were found among the start cells. The router rerouted about 950 nets beside
the changed ones.
