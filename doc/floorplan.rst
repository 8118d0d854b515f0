Floorplan
=========

Engine tile
-----------

The tile is a tall rectangle. Its height is set by the three banks that stand
in a column on its west side (``frame0``, ``frame1`` and ``resid``), and its
width by the engine's cell area. The ``ld_``, ``cmd_``, ``cfg_``, ``res_``,
clock, reset and scan pins lie on the north edge, which faces the channel in
both rows of the top. Each bank's ports lie on the edge that faces the bank,
level with the macro pins that they connect to, so every bank wire runs
straight across the pin gap on M4.

Sizes
~~~~~

The die is drawn on a grid of 2.16 um in y and 0.432 um in x. In y that is a
whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that an MX
copy at the top keeps its pins on track. In x it is a whole number of sites
(0.054 um) and of M5 tracks (0.048 um). The core stays 1.08 um (four rows,
twenty sites) inside the die on every side.

================================================ ============== ==========================================
Item                                             Value          Derivation
================================================ ============== ==========================================
bank column                                      128.4 um       3 x 42.0 + 2 x 1.2 between banks
die height                                       129.6 um       next multiple of 2.16 above the column
core height                                      127.44 um      129.6 - 2 x 1.08
synthesized cell area                            2,958 um2      first synthesis, 18,624 cells
the same with scan flops                         3,350 um2      5,376 flops at 0.0729 um2 more each
core width at 58%                                45.32 um       3,350 / 0.58 / 127.44
die width                                        47.52 um       next multiple of 0.432 above 45.32 + 2.16
start utilization                                57.9%          3,350 / (45.36 x 127.44)
================================================ ============== ==========================================

When synthesis moves the cell area by more than a few percent, you recompute
the width from these lines and set ``DIE_AREA`` and ``CORE_AREA`` in
``flow/sfg_tile/config.mk``. The height stays as long as the bank does.

Pins
~~~~

``floorplan.tcl`` finds the ports by name pattern and places each one
exactly once; it stops if a port is left over. Bank pins take their offsets
from the macro's own LEF, so they follow the macro view without numbers of
their own.

====================================================== ======= ======= ======================================================
Ports                                                  Edge    Layer   Position
====================================================== ======= ======= ======================================================
``frame0_*``, ``frame1_*``, ``resid_*``                west    M4      level with the macro pins, banks from north to south
``sub0_*``, ``sub1_*``                                 east    M4      level with the macro pins, in the two southern slots
``ld_*``                                               north   M5      western part
``cmd_*``, ``cfg_*``                                   north   M5      after ``ld_*``
``core_rst``, ``test_mode``, ``scan_en``, ``core_clk`` north   M5      middle
``scan_in*``, ``scan_out*``                            north   M5      after the clock
``res_*``                                              north   M5      eastern part
====================================================== ======= ======= ======================================================

The 223 north pins are spread evenly at a pitch of 0.192 um (four M5 tracks),
1.2 um clear of the corners. The bank slots below give the bottom edge of
each macro above the tile's origin. The top places its banks by the tile's
pins, so these offsets are the only place where the slots are set.

======== ====== ============= ====================
Bank     Edge   Slot (um)     Pins (um above slot)
======== ====== ============= ====================
frame0   west   86.976        0.060 to 41.388
frame1   west   43.776        0.060 to 41.388
resid    west   0.576         0.060 to 41.388
sub0     east   43.776        0.060 to 41.388
sub1     east   0.576         0.060 to 41.388
======== ====== ============= ====================

The north-east slot beside the sub banks is left empty, so the top's logic
there opens onto the channel.

Power grid
~~~~~~~~~~

The tile routes signals on M2 to M6. The supply pins are the M6 straps, which
the top reaches with stacked vias from M7.

============ ============ ============ ==============================
Layer        Width (um)   Pitch (um)   Use
============ ============ ============ ==============================
M1, M2       0.018        0.54         cell rails
M5           0.12         5.4          straps over the rows
M6           0.288        5.4          straps and supply pins
============ ============ ============ ==============================

Taps stand at both ends of every row and every 25 um along it, so that every
cell lies within the kit's 30 um of a tap.

Scan
~~~~

The floorplan swaps every ``DFFHQN`` flop for the ``SDFH`` flop of the same
drive and threshold, ties its ``SE`` pin to ``scan_en`` and joins the test
enable of every clock gate to ``scan_en``, including the gates that synthesis
inferred. Because ``SDFH`` has only ``QN``, every chain inverts at each flop.

After a first global placement, ``place_scan.tcl`` cuts the core into eight
vertical strips of equal flop count, one for each chain. A chain runs south
through the west half of its strip and back north through the east half, so
both of its ends lie near the north edge. ``scan_in[c]`` feeds the first
flop, and the last flop drives ``scan_out[c]``. The chain order is written
to ``scan_chains.txt`` in the flow's report folder for the shift
simulation. The tile has no synchronizer, so no chain ends on one.

Placement
~~~~~~~~~

Global placement is timing driven, at a target density 5% above the lower
bound that the cell area sets. The layout SDC (``flow/sfg_tile/constraints.sdc``)
is the functional SDC with ``scan_en`` released, so that placement buffers
its tree and hold repair later covers the chains.

Top level
---------

The top level is a rectangle twice as wide as it is tall, because the data
flows from west to east. A plain channel runs through the middle from the
west edge, where the input stream enters, to the east edge, where the output
stream leaves. Six tiles stand in a row on each side of it. The lower tiles
``u_tile_0`` to ``u_tile_5`` are placed R0 and the upper tiles ``u_tile_6`` to
``u_tile_11`` MX, so the tile edge with the ``ld_``, ``cmd_``, ``cfg_``,
``res_``, scan and clock pins faces the channel in both rows. Tiles ``t`` and
``t + 6`` form one column and share one copy of the broadcast bus.

Each tile has its five banks in two columns beside it, with the macro's pin
edge facing the tile: ``frame0``, ``frame1`` and ``resid`` to the west,
``sub0`` and ``sub1`` to the east. The east column of one tile stands back to
back with the west column of the next. Both columns start at the tile's outer
edge, so the 44 um beside each two-bank column opens onto the channel and
takes top logic, as do the channel itself and the two ends of the die.

Sizes
~~~~~

The sizes below follow from the tile's floorplan and the bank macro. When the
tile changes size, you recompute them and set ``DIE_AREA`` and ``CORE_AREA``
in ``flow/sfg_top/config.mk``. The macro placement reads every other size
from the database and stops if the six slots or the two rows do not fit the
core.

============================================ ================ ============================================
Item                                         Size (um)        Derivation
============================================ ================ ============================================
tile                                         47.52 x 129.6    tile floorplan
bank (``fakeram_256x64``)                    16.72 x 42.0     macro view
pin gap between a bank column and its tile   2.16             40 sites, bank wires only
clearance between back-to-back columns       0.108            two sites, for the track snap of a tile
slot                                         85.388           2 x 16.72 + 2 x 2.16 + 47.52 + 0.108
six slots                                    512.33           6 x 85.388
channel                                      11.88            44 rows, within the 12 um limit
tile to core edge                            1.08             four rows, the macro row halo
core height                                  273.24           2 x 129.6 + 11.88 + 2 x 1.08
die                                          550.80 x 275.40  core plus 1.08 on each side, 2:1
west and east ends                           18.2 each        (548.64 - 512.33) / 2
============================================ ================ ============================================

The macros cover 116,038 um2 (tiles 73,903, banks 42,134) of the 149,910 um2
core, and 23,481 um2 of rows remain for the top's own logic.

Macro placement
~~~~~~~~~~~~~~~

``floorplan_macros.tcl`` finds the tiles by the name ``u_tile_<t>`` and the
banks by ``u_<bank>_<t>`` on the ``fakeram_256x64`` master. It places each
tile in its slot and each bank in its column, then moves the bank along the
column until its pins are level with the tile pins on the same nets. The
bank's pin positions therefore follow the tile's pin plan without any numbers
of their own. ``place_macro`` puts every macro on the manufacturing grid with
its pins on the routing tracks. The script stops on a missing or extra macro,
an overlap or a macro outside the core.

============ ========== ================ =================
Row          Tile       West banks       East banks
============ ========== ================ =================
lower (0-5)  R0         MY               R0
upper (6-11) MX         R180             MX
============ ========== ================ =================

With the routed tile's abstract, all 8,220 bank-to-tile pin pairs were level
and at most 2.19 um apart, and all 19,224 macro signal pins lay on a track.

Ports
~~~~~

``floorplan_pins.tcl`` constrains the ports by side and the placer then puts
them where their wires are shortest. Buses keep their bit order.

========================================== ======== ==========================================
Ports                                      Edge     Position
========================================== ======== ==========================================
``s_axis_*``                               west     centred on the channel, on M4
``out_*``                                  east     centred on the channel, on M4
``core_clk``                               north    middle, above the back-to-back bank columns
``core_rst_n``, ``ring_*``                 north    western third, on M5
``test_mode``, ``scan_en``, ``scan_*``     south    anywhere, on M5
========================================== ======== ==========================================

Keep-outs
~~~~~~~~~

Rows stop 1.08 um from every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), and the
tap step drops row pieces that are too short for a tap. ``floorplan_keepout.tcl``
then places a hard placement blockage over each pin gap, where only the bank
wires run, and over any row still shorter than 14 um, from which it removes
the taps. In the first floorplan no such row was left. The channel, the
spaces beside the two-bank columns and the die ends stay open for cells.

Power grid
~~~~~~~~~~

Signals route on M2 to M7, and on M1 only inside the cells. Power runs on M8
and M9, and the M9 straps are the top's supply pins.

============ ================ ================= =========================================
Layer        Width (um)       Pitch (um)        Use
============ ================ ================= =========================================
M1, M2       0.018            0.54 (rails)      cell rows
M5           0.12             5.4               over cells and banks, to the bank M4 pins
M7           0.544            10.8              over each tile only, to its M6 pins
M8           1.6              10.8              mesh
M9           1.6              10.8              mesh and supply pins
============ ================ ================= =========================================

Each bank's M4 supply pins join the M5 straps that cross it. Each tile's M6
supply pins join M7 straps over the tile, which join the M8 mesh. The M7
straps are needed because M6 and M8 both run horizontally. The V6 cuts of the
M5 to M8 stacks use a pitch of 0.078 um and the V8 cuts a pitch of 0.114 um,
because the generator's default spacing breaks the rule deck. Each M5 to M8
stack has at most six rows of cuts. A stack as tall as the 1.6 um M8 strap
leaves M6 pads 1.536 um tall, and the rule deck allows M6 to be 0.64 um wide
at most.

The static IR drop of the top is held to 2% of the supply. With 1.5 mW for
each bank, 40 mW assumed for each tile and the placed cells at default
activity (577 mW in all, typical corner, 0.7 V), the placed grid fed over its
M9 straps dropped 0.93% on VDD and 0.55% on VSS.
This is an estimate: the tile's power is a planning figure and the tile is
taken as one load at its centre.

Placement and scan
~~~~~~~~~~~~~~~~~~

Global placement is timing driven at a target density of 0.5. A setup
repair follows the sizing step of placement, so that a long wire that stays
within its slew limit still gets a buffer when it misses the clock. The flow
reads the tile and bank views in both of its corners. The
floorplan swaps every flop for its scan twin except the synchronizer stages,
which stay plain and off the chains. After a first global placement,
``place_scan.tcl`` stitches the chains.

=========== ======== ========================================================================
Chains      Clock    Contents
=========== ======== ========================================================================
0 to 14     core_clk tile chains in increasing ``m = 8t + c`` as the RTL links them, with the
                     top's own flops on the link nearest to each
15          ring_clk the ring's flops, from the west, each to the nearest one left
=========== ======== ========================================================================

Each chain starts with the core flop nearest to its first tile. The tile's
clock pin must see the clock about 215 ps ahead of the top's registers, so
that the tile's own tree lines up with them, and a wire from the scan input
on the south edge straight to the tile does not fit what that leaves of the
half period. Every
other core flop goes to the nearest link between two tile chains (or between
a chain end and its port) whose chain has room, and no chain takes more than a
tenth above an even share. The flops of one link follow each other along it.
The script checks that every tile chain sits on top chain ``(8t + c) mod 15``.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the middle of the north edge and drops to the
channel, where the tree builder spreads it along the channel to the twelve
engine clock gates, the other clock gates and the top's flops. Each engine
gate (``g_tile_clock[t].u_tile_gate``) drives its tile's clock pin and the
branch of that tile's five banks, so an idle engine stops its whole tile
and its banks. Each tile's timing view gives the insertion delay from its
clock pin to its flops, and the tree builder balances the tile pins against
the registers by that delay, so that a tile's port flops and the top's flops
at the other end of each channel path see nearly the same edge. Both levels
build their trees from the same low threshold buffers (``BUFx4`` to
``BUFx24``), so the tile's insertion delay and the top's tree scale alike
from the slow to the fast corner. ``cts_tree.tcl`` and ``cts_banks.tcl``
hold every step. They find the banks, tiles and tree buffers by query and
contain no instance names.

The steps are:

#. The clock wires are priced on M5, where the tree is routed.
#. The 60 bank clock pins are taken off their engine's clock before the
   tree is built. The tree builder would otherwise put them on one macro
   tree with the tiles and clock them about 250 ps ahead of the tile flops,
   which breaks the hold of the read data into the tiles.
#. The tree builder builds the register and tile tree with a skew bound of
   25 ps.
#. The tree builder balances a tile against the longest path of its
   internal tree, which leaves the tile flops early by half the spread of
   that path. Each tile pin whose flops come more than 16 ps early at the
   slow corner gets one ``BUFx4`` in front of it. The low-power tops of
   releases 1.3 and 1.4 step every tile pin whose flops come more than
   6 ps early, with one ``BUFx12f``, about half a ``BUFx4``
   (``TILE_CLOCK_STEP_CELL``, ``TILE_CLOCK_STEP_EARLY``): with the
   ``BUFx4`` at 16 ps, tiles left 10 to 15 ps early came out over 30 ps
   from their channel registers on the routed tree.
#. Each tile's five banks get a branch of their own. Its root buffer
   stands at the tile's clock pin and is fed from the net of that pin,
   behind the engine gate, and the tree builder builds the rest of the
   branch from the same buffers. A branch gets one ``BUFx4`` after another
   at its root for as long as that raises the smaller of its two lead
   margins (below).

The clock step steers each branch by the mean lead of its five banks at
placement estimates, to 20 ps or more at the fast corner and 120 ps or less
at the slow corner. Both targets lie inside the lead window below, to which
the routed layout is held bank by bank.

Because a branch starts at its own tile's clock pin, the lead is the tile's
insertion delay less the branch, and both are built of the same cells, so
one tile's banks do not depend on where the top's tree reaches another
tile. The clock step reports each group against the top flops, and
``make flat-timing`` gives the routed arrivals (``runs/closing.rst``).

Bank lead window
~~~~~~~~~~~~~~~~

A bank's lead ``L`` is the arrival at its tile's flops less the arrival at
the bank's clock pin. The tile flops' arrival is the tile clock pin's plus
the insertion delay ``I`` of the tile's timing view, midway between the
view's shortest and longest clock path at the pin's slew, as the clock step
takes it. The branch delay from the tile pin to the bank is then
``b = I - L``. The branch hangs on the tile pin's net, where the paths to the
tile and to its banks part, so only the branch and the view's arcs carry the
5% derate and reconvergence removes the rest. A hold check must keep the
repair margin ``m``, so that a lead inside the window needs no hold buffer on
a bank path. Each of the four bank paths then gives one limit:

::

   write hold    c_min - 1.05 b >= h_bank + u_hold + m     L >= I - (c_min - h_bank - u_hold - m) / 1.05
   read hold     0.95 b + q_early >= h_read + u_hold + m   L <= I - (h_read + u_hold + m - q_early) / 0.95
   write setup   c_max + s_bank + u_setup <= T + 0.95 b    L <= I - (c_max + s_bank + u_setup - T) / 0.95
   read setup    1.05 b + q_late + s_read + u_setup <= T   L >= I - (T - q_late - s_read - u_setup) / 1.05

The tile's figures depend on the clock pin's slew and the pins' loads, so
they are read with the timer on the routed top of release 1.0, at the
extremes over all twelve tiles and all five banks. ``c_min`` is taken at the
tile's output pin, ahead of any hold buffer of the top, and ``c_max`` at the
bank pin, with the top's chip enable gate and wires. Both carry the view's
5% derate. All times are in picoseconds.

============ ============================================================ =============== ===============
Symbol       Figure                                                       Slow (SS)       Fast (FF)
============ ============================================================ =============== ===============
``T``        clock period                                                 941             941
``h_bank``   bank hold time with the 10% derate                           55              55
``s_bank``   bank setup time with the 10% derate                          55              55
``q_early``  bank clock-to-output with the early derate                   196.2           196.2
``q_late``   bank clock-to-output with the late derate                    239.8           239.8
``u_hold``   hold uncertainty                                             8               8
``u_setup``  setup uncertainty                                            28              28
``m``        hold repair margin (``HOLD_SLACK_MARGIN``)                   10              10
``I``        view insertion at the routed pin slews (29 to 43 ps SS,      215.8 to 218.0  126.5 to 127.2
             16 to 23 ps FF)
``c_min``    shortest view clock-to-output at a bank request pin          358.6           194.5
``c_max``    latest request arrival at a bank pin after the tile pin      566.3           300.0
``h_read``   largest hold check of the view at a read data pin            223.0           132.1
``s_read``   largest setup check of the view at a read data pin           145.5           90.4
============ ============================================================ =============== ===============

Each limit takes the end of the range of ``I`` that makes it tighter, and
the window is rounded inward to whole picoseconds.

============== ============== ============== ==============
Path           Limit          Slow (ps)      Fast (ps)
============== ============== ============== ==============
write hold     least lead     -54.0          11.5
read hold      most lead      168.7          175.0
write setup    most lead      522.9          713.9
read setup     least lead     -284.6         -427.8
window                        -54 to 168     12 to 175
============== ============== ============== ==============

The writes bound the lead from below at the fast corner and the reads bound
it from above at the slow corner, while both setup limits lie hundreds of
picoseconds away. The read limit takes the largest hold check of any bank,
which is that of ``frame0``. The ``sub1`` pins check 171.2 ps at most at SS,
which would allow about 55 ps more lead for those banks alone. On the write
of ``u_resid_0`` (without the top's hold buffer on it) and the read of
``u_frame0_9`` at FF, the inequalities give the timer's slack within 2 ps.

The bank figures rest on the macro's typical view with the 10% derate, so
both limits are estimates. When the memory has slow and fast views, or the
tile has new views, you read the figures again and compute the window anew.
Note that the tile's bank budgets assume a lead of 20 to 130 ps (Timing
constraints, Tile port budgets). The window reaches beyond that range
because it reads the present tile's own arcs, so a lead outside 20 to
130 ps but inside the window rests on this tile's margins.

``make bank-leads`` times the routed top at both corners with the layout's
parasitics, prints every bank's lead and each tile's earliest and latest
bank, and names each bank outside the window with its lead. It fails on a
bank outside the window, on a driver that the parasitics leave unannotated,
and on a missing input. The window stands in ``mk/clocks.mk``
(``BANK_LEAD_WINDOW_slow`` and ``BANK_LEAD_WINDOW_fast``). By default the check
reads ``build/sfg_top/final.odb`` and the SPEF of the flow's results beside
it. For another layout you give the database, and the SPEF where it lies
elsewhere::

   make bank-leads CLOCK_DB=build/sfg_top_eco/final.odb

Bank lead window at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade of 1.2 GHz (Specification, Speed grade 1.2 GHz) keeps the
four inequalities above and every figure of their table but the period,
which is 833 ps. ``T`` enters the two setup limits alone. The write setup
limit falls by (941 - 833) / 0.95 = 113.7 ps and the read setup limit rises
by (941 - 833) / 1.05 = 102.9 ps, while both hold limits stay where they
were.

============== ============== ============== ==============
Path           Limit          Slow (ps)      Fast (ps)
============== ============== ============== ==============
write hold     least lead     -54.0          11.5
read hold      most lead      168.7          175.0
write setup    most lead      409.2          600.2
read setup     least lead     -181.7         -325.0
window                        -54 to 168     12 to 175
============== ============== ============== ==============

Hold still sets both ends, and the setup limits lie 128 ps or more beyond
them. The window is therefore the one of release 1.0, and
``make bank-leads`` holds the grade's top to the same limits. The grade's
tile has arcs of its own, so you read ``c_min``, ``c_max``, ``h_read``,
``s_read`` and the range of ``I`` again on the grade's routed top before the
window is taken as final. The bank's figures stay estimates from its typical
view.

The grade keeps the clock step of release 1.0, which steers each tile's mean
lead at placement estimates to 20 ps or more at the fast corner and 120 ps or
less at the slow corner, and the tile's bank budgets keep their lead of 20 to
130 ps (Timing constraints, Speed grade budgets). Both lie inside the window.

Lower slow targets were tried on the grade's first layouts, by an override of
the clock step that was then taken out (Run record Speed grade closure). At
60 ps the band between the two targets was one buffer step wide, and the
clock step put two buffers at the roots of eight tiles, whose fast leads fell
to 15 to 18 ps. At 70 ps every root took one buffer, for 57 to 67 ps slow and
30 to 34 ps fast. In both cases the hold repair padded the bank inputs, which
release 1.0 leaves almost bare (287 hold buffers on bank inputs against 2),
and at 60 ps two bank address paths missed setup by up to 18.8 ps through
that padding. The tile's bank request ports gain nothing from a lower lead,
because they keep over 300 ps of setup slack at 833 ps, so the targets of
release 1.0 stand. ``make clocks`` on the grade's routed top gives the
routed leads.

Bank lead window of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The low-power tile of release 1.3 takes a hold budget of -20 ps on its bank
requests (Timing constraints, Low-power budgets), so its request pins may
change sooner than those of release 1.0. The write hold limit is taken from
what that budget guarantees rather than from the tile's arcs, and the window
of each corner becomes:

============== ============== ============== ==============
Path           Limit          Slow (ps)      Fast (ps)
============== ============== ============== ==============
write hold     least lead     45             40
read hold      most lead      168            175
window                        45 to 168      40 to 175
============== ============== ============== ==============

The derivation is in the specification (Area and power recovery, Bank leads
and budgets). The clock step steers each tile's mean lead at placement
estimates to 40 ps or more at the fast corner (``BANK_LEAD_LEAST_FAST`` in
``flow/sfg_top_lp/config.mk``) and stops with an error where a branch cannot
reach it. ``make bank-leads`` on the low-power top holds every routed bank to
this window (``BANK_LEAD_WINDOW_lp_slow`` and ``BANK_LEAD_WINDOW_lp_fast`` in
``mk/clocks.mk``).

Tile clock pins
~~~~~~~~~~~~~~~

The tile's channel budgets take every top register at the other end of a
channel path to be clocked within 30 ps of the tile's flops (Timing
constraints, Tile port budgets). The engine clock gates and the tile clock
pins are held to this bound. At both corners, every register that launches
a tile's ``core_rst``, ``ld_``, ``cmd_`` or ``cfg_`` inputs or captures its
``res_`` outputs must see the edge within 30 ps of that tile's flops. A spread of the twelve pins does no harm as long as each tile meets
its own registers, and a gate's delay is part of its pin's arrival, so this
bound takes the place of a bound on either spread. Clock gates are left out
of the registers, because a gate's enable is timed against the gate's own
clock pin.

``make engine-gates`` reports, for each engine and corner, the delay of
``g_tile_clock[t].u_tile_gate.u_icg`` from its clock input to its gated
clock, the tile pin's arrival, the tile flops' arrival and the earliest and
latest of the tile's registers, with the spread of the gate delays and of
the pins. It finds each gate by walking up from the tile pin through
buffers, and fails on an offset beyond the bound (``CHANNEL_OFFSET`` in
``mk/clocks.mk``), on a tile that is not clocked through its own gate, and
on a missing input. Both checks run together as ``make clocks``. Their
results on the routed top of release 1.0 are in the run record Clock leads
of release 1.0.

Hold repair
~~~~~~~~~~~

Hold is repaired three times, each time against the layout constraints,
which time both modes at once:

#. After the tree, with a margin of 10 ps (``HOLD_SLACK_MARGIN``). The
   repair stops at a cap of 20% of the instances, so ``cts_banks.tcl`` runs
   a second pass with a margin of -1 ps for any ends that still miss. At a
   margin of 0 ps the repair also pads ends that already meet. With the
   banks on their tiles' branches the first pass stays well short of the
   cap.
#. At global routing, by the flow's own repair with the same margin.
   ``route_repair.tcl`` then repairs slew once more, because hold buffers
   on long channel nets came out over the slew limit once extracted.
#. After detailed routing, on extracted wires, for the input ports alone
   (``route_ports.tcl``).

The input ports need the last step. Their budgets count from the mean
clock arrival, which shares no clock path with the capture flop, so an
input end carries the whole early and late spread of the tree. The repair
of long wires at global routing also buffers the scan inputs from the south
edge after the last hold repair has seen them. ``route_ports.tcl`` gives
every input end under 5 ps of hold slack one ``BUFx2`` for each 12 ps that
it lacks and routes the touched nets again.

In the closing rebuild (``runs/closing.rst``) the repair after the tree
added 1,265 hold buffers, the repair at global routing 2,135 and the input
port repair 61, so hold buffers are 3,461 of the top's 17,739 placed cells.

The ring clock ``ring_clk`` has its own tree of about 50 buffers for the
ring's 168 flops.

The speed grade's top routes the whole die again after global routing where
a clock net's guides run more than twice its pins' span and 40 um
(``flow/sfg_top_1200/route_global.tcl``). The incremental routes after the
repairs move the nets beside an overflowing channel, and one of them took a
leaf net of the column 4 and tile 3 gates round the die's bottom edge,
which put their registers about 90 ps behind the tiles' flops. The grade's
layout SDC also asks 25 ps more of the stream outputs and
``s_axis_tready``. Flat timing takes their reference, the mean clock
arrival, over the tiles' flops too, and read ``out_data[53]`` 23 ps later
than the top's views on the routed die.

Where detailed routing leaves a violation that two more rounds do not
mend, the hold closure of the low-power flow takes the wires off every net
and routes the whole die again, globally and in detail. Such a marker lies
where the wires already there leave too few tracks, so routing again from
them puts the same nets back.

The base top of release 1.4, and the release 1.5 top built on its hooks,
keep standard cells off the middle channel's M5 power stubs where a stub
stands within a micron of a tile's or bank's side
(``flow/sfg_top_spare/place_post.tcl``). A stub runs from one row of blocks
to the other with a via stack on every rail, and where it stands at a
block's corner, the nets from the merge to the corner pins all pass its
stacks, and the pins of cells under it reach no track. The hook finds such
stubs by query after detailed placement, puts placement blockages over a
band from 0.4 um beyond the stub and the block's side, across the channel,
round the end caps and taps, legalizes, and stops if a logic cell is left on
a band. The base top has six bands.

Scan chain ends
~~~~~~~~~~~~~~~

Each of chains 0 to 14 ends on a top flop with a synchronous reset, the one
nearest to the chain's scan output among those left (for example
``u_scheduler.cmd_valid[5]``). The scan output therefore leaves a top
register that is clocked at the mean arrival, rather than a tile flop, and
it shows a known value in function mode once the core reset has acted.
Synthesis names such flops ``$_SDFF*``, and the stitching picks them by
that name.
