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

The layout picture ``doc/images/sfg_top_eco.png`` is drawn from the ECO's
DEF by ``flow/common/image.tcl`` (``make image LEVEL=sfg_top
B=build/sfg_top_eco IMAGE=doc/images/sfg_top_eco.png -o
build/sfg_top_eco/final.gds``). At this scale it equals the 1.0 picture,
since the new cells sit in the channel beside the scheduler and the gates.

Timing, cells and power
-----------------------

The ECO top was signed off in its own configuration
(``signoff/sfg_top_eco.toml``, ``signoff run ... --record`` at ``8dccbf8``,
then the power and levels checks again at ``9f37082`` once the tile had its
own run). Equivalence with the patched synthesis passed on all 3,775
registers and outputs, and ``frozen`` passed for pins, pin order, outline,
placement and clock tree. The standard-cell power loads, census, scan shift
and capture, four-state check and flat timing ran on the ECO top through
``make eco-checks`` and ``make eco-power`` at ``9f37082``.

===================================== ============== ============== ===================
Figure                                1.0 top        ECO top        Run
===================================== ============== ============== ===================
setup, worst, slow corner             +43.5 ps       +36.8 ps       sign-off
hold, worst, fast corner              +8.0 ps        +7.8 ps        sign-off
worst engine gate enable, slow        --             +36.8 ps       sign-off
synthesized cells, own                8,448          8,493          sign-off
placed cells, own                     17,727         18,599         sign-off
hold buffers                          3,522          3,522          final DEF
timed endpoints, three modes          50,199         50,199         sign-off
power with banks, full load           305.8 mW       306.0 mW       sign-off
standard cells, full load             65.94 mW       66.02 mW       ``make eco-power``
half rate, share of full load         50.5%          50.5%          ``make eco-power``
idle, share of full load              2.4%           2.4%           ``make eco-power``
flops behind clock gates, block       99.6%          99.6%          ``make eco-checks``
flat timing, setup and hold           +20.2, +5.1 ps +14.4, +5.1 ps ``make eco-checks``
static IR drop                        0.96%          0.96%          sign-off
===================================== ============== ============== ===================

The hold buffers are the 3,400 ``hold*`` and 122 ``port_hold_*`` cells of
the start database; the ECO's hold repair found one endpoint under its 10 ps
margin, at 6.8 ps on a start path it may not touch, and added none. The
worst setup path of the ECO top is the enable of engine 4's gate, which
release 1.0 did not have in this form: its latest input is ``countdown[0]``
through the copied zero test. Flat timing loses 5.8 ps of setup on that path
for the same reason. The countdown stays behind its 24 clock gates, so the
census and the idle power do not move.

Not run or not checked
----------------------

The ECO was not made metal-only, since 1.0 has no spare cells. The cells of
the replaced 1.0 logic stay in place with unloaded outputs, which leak a
little and are counted in the power above. The view check of the ECO top
fails with the same figures as the 1.0 top (``signoff/pending``), because
the tile and the boundary nets are unchanged.
