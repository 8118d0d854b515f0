Integration
===========

``sfg_top`` is a hard block of 550.80 x 275.40 um on ASAP7. It holds twelve
copies of the engine tile ``sfg_tile`` in two rows about a central channel,
their 60 bank macros and the logic of the top level. The input stream enters
on the west edge and the output stream leaves on the east edge. The clocks,
the resets and the register ring enter on the north edge, and the test ports
lie on the south edge.

Release 1.1 is ``sfg_top`` of release 1.0 changed by an ECO
(``runs/eco.rst``): the enable of each engine's clock gate is taken from the
top's own registers, and 872 cells were added without moving any placed
cell. Pins, pin order, outline, clock tree and tile are those of release
1.0, so the LEF, the port budgets and the tile views below serve both
releases. You integrate the ECO top, whose build is ``build/sfg_top_eco``
and whose sign-off is ``signoff/sfg_top_eco.toml``.

Both levels and the ECO top pass the sign-off command, and the project's own
checks pass apart from the items under Open items. Unless a table names
another run, every figure here comes from the closing rebuild of ``e680f74``
(``runs/closing.rst``), which the release run of release 1.1 reproduced.

Clocks
------

The two clocks are asynchronous to each other. ``core_clk`` clocks
everything but the register ring, and ``ring_clk`` clocks the ring alone.
Settings and status cross between them through a request and acknowledge
handshake, so you need no phase or frequency relation between them, except
that ``ring_clk`` must not be faster than ``core_clk``. The minimum ring
reset relies on that.

The block is timed in three modes. In mode ``func`` you hold ``test_mode``
and ``scan_en`` at 0. In mode ``shift`` both are 1, and in mode ``capture``
``test_mode`` is 1 and ``scan_en`` turns to 0 for the capture edge. Both
clocks run at 100 MHz in the two test modes, and ``scan_en`` must reach its
port within half the period (5,000 ps) after the last shift edge, because
mode capture times it from there to the capture edge. Each mode is signed off at the slow corner (SS, 0.63 V, 100 C), the
typical corner (TT, 0.7 V, 25 C) and the fast corner (FF, 0.77 V, 0 C), with
extracted parasitics and a 5% derate on cells and nets.

``core_clk`` enters at the middle of the north edge and drops to the channel.
Its tree runs along the channel to the top's flops, its clock gates and one
gate for each engine, which drives that engine's tile clock pin and a branch
of its five banks. An engine gate stops the tile and its banks once the
engine has been idle for 16 cycles. In release 1.1 its enable reads only top
registers (the tile reset, the load valid, a 16-cycle hold, and the
scheduler's busy state and countdown), and stays open to cycle 266 of the
engine's last pass (specification, Bank enables and clock gates). The tree balances each tile pin against
the top registers by the insertion delay inside the tile, and both levels
build their trees from the same low threshold buffers, so the two stay
aligned at every corner. Each bank is clocked ahead of the tile flops that
write it, by the lead in the table. ``ring_clk`` has a tree of its own for
the ring's flops.

The port budgets count from the mean clock arrival at the top registers, not
from the clock pin. They hold as given when your neighbouring registers are
clocked at that arrival, so your clock must reach the ``core_clk`` and
``ring_clk`` pins earlier than those registers by the insertion delay in the
table below.

================================================ =============== ============== ===================================
Figure                                           ``core_clk``    ``ring_clk``   Source
================================================ =============== ============== ===================================
period, mode func                                941 ps          10 ns          top constraints
period, mode shift                               10 ns           10 ns          top constraints
uncertainty, setup and hold                      28 ps, 8 ps     28 ps, 8 ps    top constraints
insertion delay, pin to top registers, SS        591.1 ps        372.6 ps       top sign-off
insertion delay, pin to top registers, TT        434.2 ps        277.3 ps       top sign-off
insertion delay, pin to top registers, FF        344.0 ps        223.4 ps       top sign-off
port registers off the mean arrival, SS          25.6 ps         22.4 ps        top sign-off
port registers off the mean arrival, TT          18.4 ps         23.4 ps        top sign-off
port registers off the mean arrival, FF          15.8 ps         25.3 ps        top sign-off
tile pin to tile registers, SS                   233.7 ps        --             tile sign-off
tile pin to tile registers, TT                   168.9 ps        --             tile sign-off
tile pin to tile registers, FF                   132.7 ps        --             tile sign-off
bank lead on the tile flops, SS                  73.7 to 91.2 ps --             top clock step
bank lead on the tile flops, FF                  38.0 to 46.6 ps --             top clock step
bank lead allowed, SS                            120 ps at most  --             Floorplan, section Clock tree
bank lead allowed, FF                            20 ps at least  --             Floorplan, section Clock tree
================================================ =============== ============== ===================================

The clock figures of the top rest on the timing views of the tile and on the
typical-only view of the bank, and are estimates.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each enters a two-stage
synchronizer in its clock domain, which synchronizes assertion as well as
release, so you can assert and release the two resets in any order and at
any phase of either clock. The constraints bound each reset pin to its first
synchronizer stage at 941 ps and check no hold on it.

=============== ===================== =================================================
Reset           Minimum length        Effect
=============== ===================== =================================================
``core_rst_n``  7 ``core_clk`` cycles the core registers are cleared, and windows being
                                      loaded or processed are lost. The ring keeps its
                                      settings.
``ring_rst_n``  4 ``ring_clk`` cycles the ring returns to its reset values and
                                      ``ring_ready`` falls. Windows in flight go on.
=============== ===================== =================================================

After a core reset, ``s_axis_tready`` stays low until the reset path to the
tiles has released and the core has taken the first settings transfer that
the ring starts after both resets have ended. No beat is taken while the
logic behind the port is in reset. A ring reset alone does not hold first
beats back. A window whose initial pass starts before the core takes the
reset values uses the settings that the core holds. The behaviour at each edge and the derivation of the minimum
lengths are given in the interface specification, section Resets.

Ports
-----

The block has 240 signal pins. The constraints drive each input with
``BUFx4_ASAP7_75t_R`` and load each output with 5 fF, so check your drivers
and loads against these. A budget below is the largest delay outside the
block, counted from the mean clock arrival. The smallest delay is 0 ps on all
ports, so hold is checked against a neighbour that changes its data right at
the edge.

================== ===================================== ============ ====================== ==================================
Group              Ports                                 Edge, layer  Clock                  Budget
================== ===================================== ============ ====================== ==================================
input stream       ``s_axis_tdata[127:0]``,              west, M4     ``core_clk``           360 ps into the block, 360 ps
                   ``s_axis_tvalid``, ``s_axis_tlast``,                                      out of it for ``s_axis_tready``
                   ``s_axis_tready``
output stream      ``out_valid``, ``out_data[63:0]``,    east, M4     ``core_clk``           380 ps
                   ``out_last``
core clock, reset  ``core_clk``, ``core_rst_n``          north, M5    --                     941 ps to the synchronizer
register ring      ``ring_clk``, ``ring_rst_n``,         north, M5    ``ring_clk``           5 ns in and out, 941 ps for
                   ``ring_shift``, ``ring_update``,                                          ``ring_rst_n``
                   ``ring_in``, ``ring_out``,
                   ``ring_ready``
test               ``test_mode``, ``scan_en``,           south, M5    ``core_clk``, chain 15 half the period in and out,
                   ``scan_in[15:0]``, ``scan_out[15:0]``              on ``ring_clk``        ``test_mode`` static
================== ===================================== ============ ====================== ==================================

The stream budgets also hold in mode shift, because the neighbours' delays
do not follow the period. Half the period is 470.5 ps in mode func and 5 ns
in mode shift. ``test_mode`` is held constant in each mode and has no
budget.

The input stream pins lie on the west edge and the output stream pins on
the east edge, both centred on the channel, and ``core_clk`` lies at the
middle of the north edge. The placer sets each pin within its edge, so take
the exact positions from the LEF of the hand-off or the top's DEF.

The input stream follows AXI4-Stream. A window is 128 beats of eight 12-bit
pixels in 16-bit lanes, and the upper four bits of each lane are ignored.
``s_axis_tready`` is high for each beat of a window after its first, but it
holds a first beat back until an engine is free and 32 cycles have passed
since the previous window, so your source must accept backpressure at the
start of a window.

The output stream has no backpressure, so your sink must take a beat in each
cycle in which ``out_valid`` is high. A window leaves as 144 beats in raster
order with ``out_last`` on the last. Its last beat leaves 1,899 cycles after
the last input beat of the window, the same for all windows, and with the
source always valid the block takes a window every 160 cycles (both from the
top sign-off run). The interface specification gives both
streams and the framing rules in full.

Supply and power grid
---------------------

The block has one power net, ``VDD``, and one ground net, ``VSS``. Their pins
are the M9 straps of the top grid, 51 for each net, 1.6 um wide at a pitch of
10.8 um and running the height of the core. The ``VDD`` and ``VSS`` straps
of a pair are 2.0 um apart. The M8 straps below them have the same width and
pitch and run horizontally. Under the mesh, M7 straps over each tile join its
M6 supply pins, and M5 straps join the M4 supply pins of the banks and the
cell rails. Signals route on M2 to M7 and the supply on M8 and M9, so the
block uses all layers up to M9.

The static IR drop on each rail is held to 3% of the supply. The top takes 2%
and the tile 1%, because their drops add. Each level is analysed with ideal
supplies at its pins, the top at its M9 straps, so the drop in your grid up
to the M9 straps is not part of this 3%.

======= ======= ================== ================== ==========================
Level   Limit   ``VDD``            ``VSS``            Run
======= ======= ================== ================== ==========================
top     2%      0.96% (6.72 mV)    0.75% (5.22 mV)    top sign-off
tile    1%      0.18% (1.23 mV)    0.18% (1.28 mV)    tile sign-off
======= ======= ================== ================== ==========================

The figures of the top are estimates. In that run each tile draws the
5.005 mW of the tile's run, and each bank draws the power of its view plus
1.5 mW, the figure that the sign-off limits set for IR analysis. The run
counts 305.8 mW for the block on the full-load workload at the typical
corner. The standard-cell power at each load is given in Power, section
Results.

Bank macro
----------

Each bank is an ASAP7 ``fakeram_256x64`` (16.72 x 42.0 um, pins on one 42 um
edge on M4) inside the wrapper ``sfg_sram_256x64``, placed at the top as
``u_<bank>_<t>.u_ram`` beside tile ``t``. It is a stand-in for a real memory.
Its timing view is typical only, so the constraints derate it by 10%, and its
50 ps setup and hold times count as 55 ps. The GDS of the top holds an empty
cell for each bank, and DRC and LVS take the bank as its LEF pins. Paths
through a bank, and the power and IR drop of the top, are therefore
estimates.

When a real memory replaces the stand-in, you change the wrapper and its
simulation model, and then run these steps again:

#. The testbench, the equivalence proofs and the scan shift check, on the new
   wrapper.
#. The floorplan, layout, abstract and sign-off of the tile. The tile height
   follows from three banks in a column, and the bank pins of the tile take
   their positions from the macro LEF.
#. The bank budgets of the tile (Timing constraints, sections Bank requests
   and Bank read data), from the real setup, hold and clock-to-output. The
   10% derate can go once the memory has slow and fast views.
#. The sizes, macro placement and bank supply connection of the top
   (Floorplan, section Top level), its clock tree with the bank lead limits,
   its hold repair and its routing. About 15,000 of the 34,000 placed cells of
   the top are hold buffers, most of them on the bank writes, and their number
   follows the hold time of the bank.
#. The sign-off of both levels, with the memory GDS merged so that DRC and
   LVS see it, and with its real power in the IR analysis.

``make signoff`` rebuilds and signs off both levels from a clean checkout.

Scan
----

Scan is full. All flops except the synchronizer stages are on a chain, and no
chain mixes clocks. For a shift, you set ``test_mode`` and ``scan_en`` to 1
and run both clocks at 100 MHz, because chain 15 shifts on ``ring_clk``.
``scan_en`` drives the scan enable of each flop and the test enable of each
clock gate. ``test_mode`` must stay constant for the whole test. It holds the
chip enables of the banks low, so the chains neither write nor test the
banks.

========= ============ ================== ===========================================
Chains    Clock        Flops on a chain   Contents
========= ============ ================== ===========================================
0 to 5    ``core_clk`` 4,984 or 4,985     seven tile chains each and top core flops
6 to 14   ``core_clk`` 4,103 to 4,311     six tile chains each and top core flops
15        ``ring_clk`` 164                the flops of the ring
========= ============ ================== ===========================================

Chain ``c`` of tile ``t`` has the index ``m = 8t + c`` and sits on top chain
``m mod 15``, in increasing ``m``. Each tile has eight chains of 674 or 675
flops. The lengths come from ``make scan-shift`` in the closing rebuild,
which shifted 128 bits through each chain at 100 MHz with no
unknown or wrong bit. The scan flop (``SDFH``) has only an inverted output,
so the data inverts at each flop, and your pattern tool must trace the sense
of each chain from the netlist.

A capture cycle is one ``core_clk`` edge with ``scan_en`` at 0 and
``test_mode`` at 1, timed as mode capture at both levels. The top's gates
then follow their enables, so each tile and its banks capture only where the
loaded top state opens its engine gate, and hold their loaded values
otherwise. In release 1.1 that state is top registers alone, so the tiles'
own loaded values cannot change which tiles capture; in release 1.0 the
enable also read each tile's ``res_valid`` pin. ``make scan-shift`` loads
the chains, applies one capture cycle between two loads and checks which
tiles captured (``runs/capture.rst``).

Register ring
-------------

The register ring is a 42-bit shift register on ``ring_clk``. It holds the
back-projection step shift, the two clamp limits, the engine enable mask, a
clear request for the framing error, and two status bits. The field layout
and the rules for each field are in the interface specification, section
Register ring.

``ring_ready`` is a registered output that is low while the ring is held in
reset. Shifts and updates are ignored while it is low, so your ring master
must wait for it after each ring reset. To write the ring, you shift 42 bits
in with ``ring_shift``, then give one edge with ``ring_update`` high and
``ring_shift`` low. Shifting the ring round once reads it back on
``ring_out``. The ring sends its settings to the core continuously, and bit
41 (``settings_applied``) reads 1 once a transfer that started after your
last update that changed a setting has been acknowledged. The reset values
enable all twelve engines, so the block runs without any write once the core
has taken the first transfer after the resets.

Hand-off files
--------------

``make handoff LEVEL=NAME`` writes the views of a routed level into
``build/NAME/handoff/``, and ``make eco-handoff`` writes those of the ECO top
into ``build/sfg_top_eco/handoff/`` under the same names. ``make signoff``
ends with all three. The views are built, never committed. The tile's views
are the same for both releases.

============================ ============================================== =========== =========== =========================
File                         Purpose                                        Corner      Mode        Target
============================ ============================================== =========== =========== =========================
``sfg_tile.gds``             routed tile layout, for the chip's GDS merge   all         all         ``make handoff``
``sfg_tile.lef``             abstract for placement and routing above it    all         all         ``make abstract``
``sfg_tile_slow.lib``        timing model, written in its own session       slow        all         ``make abstract``
``sfg_tile_typical.lib``     timing model, written in its own session       typical     all         ``make abstract``
``sfg_tile_fast.lib``        timing model, written in its own session       fast        all         ``make abstract``
``sfg_tile_shift_*.lib``     timing models of mode shift, three files       one each    shift       ``make abstract``
``sfg_tile.v``               routed netlist, for simulation and LVS         all         all         ``make handoff``
``sfg_tile.spef``            routed parasitics                              every       all         ``make handoff``
``sfg_tile.MODE.CORNER.sdc`` constraints in plain SDC, nine files           one each    one each    ``make handoff``
``sfg_top.gds``              top layout with the twelve tiles merged        all         all         ``make gds``
``sfg_top.v``                routed netlist of the top, tiles as instances  all         all         ``make handoff``
``sfg_top.spef``             routed parasitics of the top's own nets        every       all         ``make handoff``
``sfg_top.MODE.CORNER.sdc``  constraints in plain SDC, nine files           one each    one each    ``make handoff``
============================ ============================================== =========== =========== =========================

The SPEF of each level is one extraction with the platform's rules, which
hold a single set of RC values for every corner, so the same file serves
slow, typical and fast. The top's SPEF covers its own nets only. Read the
tile's SPEF at each tile instance for flat timing. The timing models
``sfg_tile_CORNER.lib`` are written from
``constraints/sfg_tile.abstract.sdc``, which leaves ``scan_en`` free, so
each holds the arcs of every mode. The top's layout and sign-off read them.
The models ``sfg_tile_shift_CORNER.lib`` are written in the same sessions
with the constants that the top gives the tile in mode shift
(``constraints/sfg_tile_shift_view.sdc``): ``scan_en`` high and bits 15:12
of every ``ld_data`` lane low. Use them when you time mode shift.

The plain SDC files need no helper of the sign-off installation. Each
holds one mode at one corner, with every port budget written against the
ideal clock edge from the routed clock arrivals of that corner, and says at
its head that it is generated and by which script
(``scripts/handoff_sdc.tcl``). The SDC files in ``constraints/`` source the
sign-off helper ``at_mean_arrival`` and are not meant for your tools.

The tile's timing models agree with the tile's own timing on its routed
wires within 0.64 ps at every corner, the shift models in mode shift too.
Timed on the models of its mode, every top agrees with flat timing within 3
ps at all but a few boundary nets, and no model is optimistic by more than
2.62 ps. A model has no wire behind its pins, so where a tile output hold
buffer drives a long top wire, and where the top's clock buffer drives the
tile's clock pin as one 9.17 fF load, the timer reduces the load differently
from flat timing. There the late clock-to-output at the slow corner is
pessimistic by up to 4.47 ps on the 1.0 and ECO tops and by 3.55 to 3.77 ps
on the tops of releases 1.3 to 1.5 (3.25 ps at the fast corner on the
release 1.5 top). In mode shift the function model is also up to 9.5 ps
pessimistic for the scan input setup of the tile flops behind the dropped
``ld_data`` bits, because a model cannot carry the top's constant at those
bits to the flops behind them. The shift models carry it. Time a top with
the hand-off constraints, whose port budgets name the clock reference of
sign-off: a flat session that measures the reference itself takes the mean
arrival over the tiles' registers too, and moves every port budget (run
record View check of the top, and Open items below).

The banks are ``fakeram_256x64``, whose Liberty is a typical-only stand-in
used at every corner with twice the derate of the cells, and whose GDS cell
is empty. Every figure that rests on the bank model is an estimate, and the
top's GDS has no bank layout.

Speed grade 1.2 GHz
-------------------

Release 1.2 is a second grade of the same block, closed at 833 ps in mode
func (specification, Speed grade 1.2 GHz). It drops into the place of the
release 1.1 block: its outline, pins, pin order, pin shapes and supply pins
are those of release 1.0, which the frozen checks of both grade
configurations and ``make grade-handoff`` (``lef-check``, against the
routed DEF of the release 1.1 top and the tile LEF of release 1.0) hold.
Function, cycle timing, resets, scan chains and the register ring are those
of release 1.1.

For an integrator the grade differs in these points:

=================================== ================================ ================================
Item                                Release 1.1                      Grade 1.2
=================================== ================================ ================================
``core_clk`` in mode func           941 ps                           833 ps
stream port budgets                 360 ps and 380 ps                the same, as absolute delays
``set_max_delay`` of the crossings  941 ps                           833 ps
and resets
cells                               RVT and LVT                      RVT, LVT and 4.4% SLVT
hand-off views                      ``build/sfg_top_eco/handoff``,   ``build/grade_1200/sfg_top/handoff``,
                                    ``build/sfg_tile/handoff``       ``build/grade_1200/sfg_tile/handoff``
top LEF                             ``sfg_top.lef`` of the 1.0 or    ``sfg_top.lef``, same footprint
                                    ECO hand-off                     and pins
tile timing models                  ``sfg_tile_CORNER.lib``          new models of the grade tile,
                                                                     written with the SLVT Liberty
=================================== ================================ ================================

The grade's hand-off files have the names of the table in Hand-off files and
hold the same kinds of view, and the plain SDC files carry the grade's
period. Time the grade with the grade tile's models only: the release 1.1
models describe another netlist. Each view session must load the SLVT
Liberty of the kit as well, or the paths through those cells drop out of
timing without a message. The grade's open items are those of release 1.1,
and the plain SDC of the grade top reads ``s_axis_tready`` 7.4 ps
pessimistic at the slow corner (Open items).

Low-power build (release 1.3)
-----------------------------

Release 1.3 (``037fc90``, tag ``v1.3``) is a low-power build of release 1.1
at 941 ps (specification, Area and power recovery), signed off in its
release run (``runs/release_1_3.rst``). It drops into the place of the release 1.1 block:
outline, pins, pin order, pin shapes and supply pins are those of release
1.0, which the frozen checks of both low-power configurations and
``make lp-handoff`` (``lef-check``) hold. Function, cycle timing, resets,
scan chain lengths and ends, and the register ring are those of release 1.1.

For an integrator the low-power build differs in these points:

=================================== ================================ ================================
Item                                Release 1.1                      Release 1.3
=================================== ================================ ================================
tile clock insertion, view midway   127.0 ps fast, 217.6 ps slow     129.6 ps fast, 226.2 ps slow
tile request hold budget            -35 ps                           -20 ps, with every bank leading
                                                                     its tile by 40 ps fast and
                                                                     45 ps slow
clock gates in the tile             793, of 6 bits or so             165, of up to 32 bits
clock pin slew, slow corner aim     37.5 ps                          80 ps in the tile, 70 ps at
                                                                     the top
order of the scan flops             by place                         by the clock tree; the chains
                                                                     keep their lengths and ends
hand-off views                      ``build/sfg_top_eco/handoff``,   ``build/lp/sfg_top/handoff``,
                                    ``build/sfg_tile/handoff``       ``build/lp/sfg_tile/handoff``
tile timing models                  ``sfg_tile_CORNER.lib``          new models of the low-power
                                                                     tile
=================================== ================================ ================================

Time the low-power top with the low-power tile's models only: the release 1.1
models describe another netlist, with another insertion and a request budget
that holds its requests longer. A top of your own that places the tile must
lead each bank by 40 ps or more at the fast corner, or take the tile's hold
at the bank pins from its models. The scan chains keep their lengths and
ends, but the tile's chains trade flops and every chain takes a new order, so
scan patterns are generated again from the low-power netlists.

Spare cells and the window-start flag (release 1.4)
---------------------------------------------------

Release 1.4 has two parts (specification, Spare cells and a metal-only ECO
(release 1.4)). The base is the function of release 1.1 with groups of
spare cells at both levels, built with the flow of release 1.3. The metal
revision is the base top with the window-start flag on ``out_data[15]``,
made from spare cells in the wiring alone. The revision is the block that
you integrate. Both drop into the place of releases 1.1 and 1.3: outline,
pins, pin order, pin shapes and supply pins are those of release 1.0, which
the frozen checks and ``lef-check`` hold, and the revision's LEF equals the
base top's. Release 1.4 (``4e6cdf5``, tag ``v1.4``) gave SIGNOFF PASS at
all three of its levels in its release run (``runs/release_1_4.rst``), and
every figure here is that run's, which equals the working build's at
``c78770a``.

For an integrator release 1.4 differs from release 1.3 in these points:

=================================== ================================ ================================
Item                                Release 1.3                      Release 1.4
=================================== ================================ ================================
``out_data[15]``                    0 on every beat                  the window-start flag
tile clock insertion, view midway   129.6 ps fast, 226.2 ps slow     129.6 to 130.8 ps fast, 220.0 to
                                                                     221.7 ps slow, by tile
top scan chains 0 to 14             4,103 to 4,985 flops             4,091 to 5,035 flops
top scan chain 15 (``ring_clk``)    164 flops                        168 flops
tile scan chains                    674 or 675 flops                 674 to 691 flops
hand-off views                      ``build/lp/sfg_top/handoff``,    ``build/spare/sfg_top_metal/handoff``,
                                    ``build/lp/sfg_tile/handoff``    ``build/spare/sfg_tile/handoff``
tile timing models                  models of the low-power tile     models of the base tile
=================================== ================================ ================================

The tile's insertion comes from the channel clock report of the revision.
The mean ``core_clk`` insertion from the pin to the top registers is
529.2 ps slow, 385.3 ps typical and 303.7 ps fast in the revision's
sign-off. Time the revision with the base tile's models only. The spare
flops sit on the scan chains, so scan patterns are generated again from the
netlists of release 1.4.

Window-start flag
~~~~~~~~~~~~~~~~~

``out_data[15]`` is 1 on the first valid beat of every window and 0 on every
other valid beat (Interface, Output stream). It lets the bit-plane formatter
find a window's start without counting beats, also after a core reset that
cut a window short. The bit comes from the spare flop
``spare_merge_out_0_ff0`` on the ungated ``core_clk``, through an inverter
and the group's ``BUFx4``, and meets the output budget of the ``out_*``
ports (380 ps) as follows on the revision built from this tree (``make
metal-timing`` at ``1b3b47e``, mode func):

=========================== ============ ============
Path                        Slow corner  Fast corner
=========================== ============ ============
``out_data[15]``, setup     +226.7 ps    +364.2 ps
``out_data[15]``, hold      +134.8 ps    +73.7 ps
flag register D, setup      +54.3 ps     +470.1 ps
flag register D, hold       +128.2 ps    +52.3 ps
=========================== ============ ============

The flag's register hangs on the clock leaf of the registers of
``out_valid`` and ``out_last`` (``clknet_leaf_77_core_clk``). Its reset
term comes from an ``INVx1`` 110 um from the group, through the ``BUFx4`` of
the group ``spare_merge_7`` beside that inverter: the plan sends each input
that lies more than 60 um from the group through the buffer of the spare
group nearest its driver, and without it the D path missed setup by
53.5 ps.

Spare cells
~~~~~~~~~~~

Each group holds 14 regular-threshold cells in one row: two scan flops
(``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, an
``AOI21x1``, an ``OAI21x1``, an ``XOR2x2``, a ``BUFx4``, a ``TIELOx1`` and a
``TIEHIx1`` (specification, Spare group). A cell is named
``spare_<region>_<index>_<cell>``, where the region is the unit of the
nearest scan flop. The groups stand on a grid over the rows, 20 in the tile
and 39 at the top, and every logic cell is within 15.1 um of a group in the
tile and 26.2 um at the top. At the top they stand in the channel, the
distributor at the west end, the merge at the east end and the ring, with
the group ``spare_merge_out_0`` between the output registers. The release
notes give the groups by region.

The groups are tied, clocked and chained as follows:

* Every gate input and each flop's D is on the group's tie-low net
  (``spare_<region>_<index>_low``), and every gate output is open. The
  tie-high cell is left for a change that needs a constant 1.
* A spare flop is stitched into a scan chain just ahead of the scan flop
  nearest its group, and its SE is on that neighbour's scan enable net. Its
  QN is an ordinary chain link. Groups beside a ``ring_clk`` flop form the
  region ``ring`` on top chain 15.
* In the tile each spare flop hangs on the nearest ungated leaf of
  ``core_clk`` after the tree is built (40 flops on 9 leaves), so the tile's
  insertion stays as the tree builds it for the logic. At the top the spare
  flops are joined to their clock's root before the tree (78 flops on 24
  leaves), and the ``merge_out`` group's two flops hang on the output
  registers' leaf.
* Spare gates, tie cells and tie nets are dont-touch. Spare flops take hold
  buffers on their scan links like any chain link.

Spare flops are never behind a clock gate, so they run at idle. The spare
cells take 35.0 um2 of each tile and 68.2 um2 at the top, and their power is
in Power, section Spare cells (release 1.4).

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change made with spare cells keeps every cell, the clock tree, the pins
and the masks below the changed wiring of the signed-off base top. You make
it with the ECO stage of the metal revision, which works on the routed base
top and never on its RTL or scripts:

#. Write the change as a patch of the RTL after the existing ones in
   ``eco/metal/``, with the matching model and testbench patches, and add
   them to ``METAL_PATCHES`` in ``mk/metal.mk``. ``make metal-src`` applies
   them to a copy, and ``make metal-bench`` must pass on it.
#. ``make metal`` synthesizes the patched top with the base top's settings.
   The plan (``flow/metal/plan_eco.py``) then finds the new register in that
   netlist, takes its D as a truth table over the register outputs that it
   reads, and proves over every input state that the spare gates' mapping
   gives the same table. The mapping and its pin list in the plan are
   written for the flag, so a new change needs its own there. For each
   input, the plan takes the net of the routed base, nearest the group,
   whose logic computes the needed function. The result is ``plan.tcl`` with
   its report ``plan.txt``.
#. ``flow/metal/eco.tcl`` makes the pin connections, moves the port onto the
   group's buffer, stops if any cell was added, removed, moved or resized,
   and takes the wires off every changed net. ``eco_report.txt`` lists the
   changed nets and the spare cells used.
#. ``flow/metal/route_changed.tcl`` routes the changed nets alone, with every
   other net's wiring held as special wiring, because the detailed router
   would otherwise rip up the wires next to the nets it routes. Where held
   wires wall in a used cell's pin, it routes again with the other nets on
   M1 and M2 over the used cells (0.1 um round them) released as well. It
   stops on any violation left.
#. The new wires are spliced into the changed layout, and the flow's final
   report and GDS merge run on it.

The configuration ``signoff/sfg_top_metal.toml`` holds the result to the
routed base top in ``[frozen]``: base layers, clock tree, pins, pin order
and outline, and the layers M8, M9 and V8 unchanged. M1 cannot be held,
because a new connection needs a pin via (``VIA12``) on the cell. The
revision of the flag changed 12 nets and used 6 cells.

Afterwards you check the revision with:

* its sign-off (``signoff run signoff/sfg_top_metal.toml``), which times
  every path at every corner and proves the netlist equal to the patched
  RTL,
* ``make metal-timing`` for the new register's D path and its port path at
  both corners, where a short path can be padded only with unused gates of
  the group wired as inverters or as a buffer,
* ``make metal-spare-report``, which fails unless the cells in use are
  exactly those of the ECO's report,
* ``make metal-checks`` (scan, capture, four-state, flat timing, census,
  bank leads, engine gates and channel clocks), ``make metal-hold-report``,
  ``make metal-power`` and ``make metal-handoff``.

Note that the clock reports can move although the clock tree does not. In
the flag's revision the channel clock offsets of tile 11 rose to 33.9 ps at
the slow corner, because the new wires of the changed nets run beside the gated
clock net ``_12672_`` of tile 11's merge registers and raised its capacitance
from 2.97 to 4.10 fF. Route a change away from clock nets where you can. The worst slew of the top (307.5 ps against 320 ps) is on
the reset input of the used ``aoi``, whose driver stands 60.9 um from the
group. The used cells of ``spare_merge_out_0`` are gone for a later change,
and a change on ``ring_clk`` takes a group of the region ``ring``.

Keep every input of the next change within the reach of its group, 30 um at
the top and 20 um in the tile, the distance within which the spare grid keeps
each logic cell of its level. Take an input from a driver within that reach
where the routed base has a net of the needed function there. Where only a
distant driver carries the signal, bring it in through the group's own
buffer, so that the long wire ends on one buffer input and the spare gates
are driven from inside the group. After the change, read the worst slew of
every mode and corner with ``signoff run signoff/sfg_top_metal.toml --only
electrical -v`` (or the configuration of the changed level), which must stay
under the 320 ps limit.

The top's clock network (release 1.5)
--------------------------------------

Release 1.5 keeps the function, pins, pin order and outline of the 1.4
metal revision, with the window-start flag on ``out_data[15]``, and the
1.4 base tile. Only the top's own clock network is new, so for an
integrator the block drops into the same place.

=========================== ================================================
Part                        Where it is
=========================== ================================================
trunk                       ``clock_trunk_0`` in the channel under the
                            ``core_clk`` pin; the pin's net is held to M5
                            to M7 down to it
spine                       ``clock_spine_0`` and ``clock_spine_1`` at x =
                            156.0 and 412.1 um in the channel, on M5 to M7
early taps                  ``clock_tap_0`` to ``_5``, one at each column of
                            tile clock pins, for the two engine gates there
late chains                 ``clock_late_C_S`` at each column, ending at the
                            top's clock gates; ``clock_flop_C_S`` for the
                            ungated flops
tile branches               ``u_tile_T_clock_step``, with whole cells
                            ``u_tile_T_clock_step_N`` ahead of it
bank branches               ``bank_clock_root_T`` and its tree, ahead of the
                            tile's step buffer
=========================== ================================================

Every one of these cells is dont-touch. The spacing rule ``clock_space``
keeps one free track on each side of every clock net from the port to the
clock gates, of every branch from an engine gate to its tile and banks, and
of the gated clock net of every top register that launches into a tile or
captures its results. The rule's widths are the layers' own.

A later metal-only change on release 1.5 is made as on release 1.4, with
the base top of release 1.5 in place of the 1.4 base. Its wires must keep
off the ruled nets: the router holds every unchanged net as special wiring,
and it is not shown that it keeps a held net's rule against new wires, so
after the change you run the clearance check (``make clk-clock-report`` on
the revision) and the channel clocks at both corners, as well as the checks
listed above. The channel clock pairs of release 1.5 stand at 20.0 ps at
the slow corner and 16.5 ps at the fast one in the working build, against
the 30 ps bound, which leaves about 10 ps for such a change.

Open items
----------

The first item stands in ``signoff/pending``.

================== ===================================== ==========================================
Item               Figure                                Run
================== ===================================== ==========================================
tile views against at a few boundary nets the views      ``make view-check LEVEL=sfg_top``,
flat timing        are pessimistic for late              ``make eco-handoff``,
                   clock-to-output at the slow corner,   ``make lp-handoff``,
                   by up to 4.47 ps on the 1.0 and ECO   ``make spare-handoff``,
                   tops and 3.55 to 3.77 ps on the tops  ``make metal-handoff``,
                   of releases 1.3 to 1.5 (3.25 ps at    ``make clk-handoff``; the grade top
                   the fast corner on 1.5), against a    passes (``make grade-handoff``)
                   3 ps bound; no view is optimistic
                   by more than 2.62 ps
channel clocks,    at the slow corner the tile reset     ``make spare-checks`` and
release 1.4 as     registers of tiles 5 and 8 sit 30.2   ``make metal-checks``, release run;
tagged             and 30.1 ps from their channel        the tops built from this tree pass
                   registers, against 30.0 ps, and 82    at 25.1 ps slow and 26.7 and 27.6 ps
                   register pairs of tile 11 up to       fast
                   33.9 ps on the metal revision
bank lead window   applied to each tile's mean lead at   ``doc/design_review.rst``, reading of
                   placement estimates, single banks     the bank clock plan
                   lie up to about 10 ps outside it
engine gate hold   the 16-cycle hold is covered by the   ``doc/design_review.rst``, reading of
                   bench's checks but not asserted       the engine clock gate
================== ===================================== ==========================================

These checks were not run, or ran only in part:

* Timing across the tile pins rests on the timing views of the tile, apart
  from the flat timing check.
* The DRC deck ran on 314 of the 1,568 windows of the die.
* ASAP7 has no LVS deck, so the metal of the GDS was traced to the cell pins
  and no device was extracted. The kit has no antenna rules.
* Power was measured at the typical corner in mode func only, and without
  glitch power. Power, section Not measured, lists the rest.
