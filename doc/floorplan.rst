Floorplan
=========

Engine tile
-----------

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
tile                                         46.224 x 129.6   tile floorplan
bank (``fakeram_256x64``)                    16.72 x 42.0     macro view
pin gap between a bank column and its tile   2.16             40 sites, bank wires only
clearance between back-to-back columns       0.108            two sites, for the track snap of a tile
slot                                         84.092           2 x 16.72 + 2 x 2.16 + 46.224 + 0.108
six slots                                    504.55           6 x 84.092
channel                                      11.88            44 rows, within the 12 um limit
tile to core edge                            1.08             four rows, the macro row halo
core height                                  273.24           2 x 129.6 + 11.88 + 2 x 1.08
die                                          550.80 x 275.40  core plus 1.08 on each side, 2:1
west and east ends                           22.0 each        (548.64 - 504.55) / 2
============================================ ================ ============================================

At placement the macros cover 114,022 um2 (tiles 71,888, banks 42,134) of a
149,910 um2 core, and 25,530 um2 of rows remain for the top's own logic.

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

In the first placement, on a tile abstract of the planned size, all 8,220
bank-to-tile pin pairs were level and at most 2.19 um apart, and all 19,296
macro signal pins lay on a track.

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
because the generator's default spacing breaks the rule deck.

The static IR drop of the top is held to 2% of the supply. With 1.5 mW for
each bank, 40 mW assumed for each tile and the placed cells at default
activity (576 mW in all, typical corner, 0.7 V), the placed grid fed over its
M9 straps dropped 0.84% on VDD and 1.09% on VSS, worst at the upper tiles.
This is an estimate: the tile's power is a planning figure and the tile is
taken as one load at its centre.

Placement and scan
~~~~~~~~~~~~~~~~~~

Global placement is timing driven at a target density of 0.5. The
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

A core flop goes to the nearest link between two tile chains (or between a
chain end and its port) whose chain has room, and no chain takes more than a
tenth above an even share. The flops of one link follow each other along it.
The script checks that every tile chain sits on top chain ``(8t + c) mod 15``.
