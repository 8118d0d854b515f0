Timing constraints
==================

Sackville-SFG is timed at two levels, the engine tile ``sfg_tile`` and the
top level ``sfg_top``, each in three modes, ``func``, ``shift`` and
``capture``. Every level and mode has its own SDC file in ``constraints/``.
The mode file creates the clocks and sets the case analysis of the mode, and
then sources the common file of its level, which holds everything that the
modes share. The layout flow reads the modes func and shift. Mode capture is
timed on the finished layout only, so its files never cause a rebuild.

====================================== ==========================================
File                                   Contents
====================================== ==========================================
``constraints/sfg_top.func.sdc``       top clocks and case analysis, mode func
``constraints/sfg_top.shift.sdc``      top clocks and case analysis, mode shift
``constraints/sfg_top.capture.sdc``    top clocks and case analysis, mode capture
``constraints/sfg_top.common.sdc``     top uncertainty, derates, ports, crossings
``constraints/sfg_tile.func.sdc``      tile clock and case analysis, mode func
``constraints/sfg_tile.shift.sdc``     tile clock and case analysis, mode shift
``constraints/sfg_tile.capture.sdc``   tile clock and case analysis, mode capture
``constraints/sfg_tile.common.sdc``    tile uncertainty, derates, port budgets
``constraints/sfg_tile.abstract.sdc``  tile clock for its timing views
====================================== ==========================================

A mode file finds its common file in its own folder, so you must keep the four
files of a level together when you copy them into a run folder. All times are
in picoseconds and all capacitances in femtofarads, the units of the ASAP7
libraries. Synthesis, the layout flow and sign-off read the same files, and
each file uses only commands that OpenSTA accepts.

Port delays are given against the mean clock arrival at the registers, through
``at_mean_arrival``, a procedure that the sign-off command ships in
``/opt/signoff/sdc.tcl``. Before the clock tree is built that is the ideal
clock edge. Afterwards the procedure
adds a reference pin, so a budget keeps its meaning whatever the insertion
delay. Because the procedure reads the arrivals that are in force, the port
delays come after the clocks, the case analysis, the derates, the drivers and
the loads in every file.

Clocks and modes
----------------

============ =========== =========== =========== ==========================
Clock        func        shift       capture     Uncertainty (setup, hold)
============ =========== =========== =========== ==========================
``core_clk`` 941 ps      10,000 ps   10,000 ps   28 ps, 8 ps
``ring_clk`` 10,000 ps   10,000 ps   10,000 ps   28 ps, 8 ps
============ =========== =========== =========== ==========================

The tile has ``core_clk`` only. Every cell and net is derated by 5% early and
late. The bank macro ``fakeram_256x64`` has a typical view only, so its delays
and its setup and hold checks are derated by 10% instead. Its 50 ps setup and
hold times then count as 55 ps, and its 218 ps clock-to-output as 196 ps early
and 240 ps late.

============== ====== ======= ======= =========================================
Input          func   shift   capture Reason
============== ====== ======= ======= =========================================
``test_mode``  0      1       1       bank enables are masked only in test
``scan_en``    0      1       free    the chains shift only in mode shift, and
                                      mode capture times its turn to 0
============== ====== ======= ======= =========================================

Mode shift therefore times the scan paths at 100 MHz with the clock gates
forced open, and mode func times the functional paths at 1.0625 GHz. The tile
reads no ``test_mode``, because the banks that it masks stand at the top, so
the tile's files hold ``scan_en`` alone.

Mode capture times the capture cycle of a scan test, the one clock edge with
``scan_en`` at 0 between two loads of the chains. ``test_mode`` stays at 1, so
the banks are not enabled. Both clocks run at 100 MHz, as in a shift, and
every clock gate follows its functional enable. ``scan_en`` is left free, so
that its turn from 1 to 0 before the capture edge is timed from the port with
its half-period input delay (5,000 ps), at every scan flop's SE pin and at
every clock gate's test enable, at both levels and every corner. The mode
sees the same clock tree and derates as mode func, and both the functional
and the scan paths, so its hold checks are those of modes func and shift.
Its setup checks have a 10 ns period, except for the crossings and resets,
which keep their 941 ps bound.

A capture cycle also passes through the engine clock gates at the top
(``g_tile_clock[t].u_tile_gate``), whose test enable is ``scan_en``. With
``scan_en`` at 0 each gate follows its enable, which is a function of the
state that the shift has loaded. Tile ``t`` and its banks take the capture
edge only where that state opens gate ``t``, and keep their loaded values
otherwise. In release 1.0 the enable reads the tile's own ``res_valid`` output
besides the top's registers (``tile_reset``, ``ld_valid``, ``cmd_valid``, the
engine's ``busy`` state and the 16-cycle hold counter), so the loaded state of
a tile can open its own gate. From release 1.1 the enable reads only top
registers (Specification, section Bank enables and clock gates). Timing
treats the gate as any other clock gate in both releases. ``make scan-shift``
shows the behaviour on the netlist, as described under Scan capture check
below.

Every input port is driven by ``BUFx4_ASAP7_75t_R`` and every output port is
loaded with 5 fF, at both levels. The clock ports are included.

Top-level port budgets
----------------------

The budgets of the top come from the specification. The minimum delays are
0 ps, so that hold is checked against a neighbour that changes its data right
at the clock edge.

=============================================== =========== ========== ===========
Ports                                           Clock       Direction  Maximum
=============================================== =========== ========== ===========
``s_axis_tdata``, ``s_axis_tvalid``,            core_clk    in         360 ps
``s_axis_tlast``
``s_axis_tready``                               core_clk    out        360 ps
``out_valid``, ``out_data``, ``out_last``       core_clk    out        380 ps
``ring_shift``, ``ring_update``, ``ring_in``    ring_clk    in         5,000 ps
``ring_out``, ``ring_ready``                    ring_clk    out        5,000 ps
``scan_in[14:0]``, ``scan_en``                  core_clk    in         half period
``scan_out[14:0]``                              core_clk    out        half period
``scan_in[15]``                                 ring_clk    in         half period
``scan_out[15]``                                ring_clk    out        half period
=============================================== =========== ========== ===========

Chain 15 holds the ring's flops, so its scan ports are timed on ``ring_clk``.
The stream budgets are the same in all three modes, because the delays of the
neighbours do not follow the period.
``test_mode`` is a static input and is held by case analysis in every mode.
``core_rst_n`` and ``ring_rst_n`` are asynchronous and have no port delay (see
the exceptions below).

Tile port budgets
-----------------

Every tile port is registered next to its pin, and each group of ports meets
either a register of the top across the channel or a bank macro beside the
tile. The budgets below split the cycle between the two sides. They rest on
these figures, read from the ASAP7 libraries at the slow corner (SS) unless
the fast corner (FF) is named:

* ``DFFHQNx1_ASAP7_75t_R`` clock-to-output into 10 fF, 140 ps (58 ps at FF
  after the early derate), setup 35 ps and hold 9 ps,
* ``BUFx4_ASAP7_75t_R`` with 100 um of M4 or M5 wire behind it, about 135 ps,
* the bank's setup, hold and clock-to-output with the 10% derate, as above,
* the clock of a bank, which a branch fed at its own tile's clock pin
  places ahead of the tile flops that drive its inputs. The top holds the
  mean lead of a tile's five banks to at least 20 ps at the fast corner and
  at most 120 ps at the slow corner (Floorplan, Clock tree). Single banks
  lie up to 10 ps beyond that window on the routed layout, so the budgets
  take a lead of 20 to 130 ps, and the top times the real lead,
* the top's channel registers, which stand within 100 um of the tile pin and
  are clocked within 30 ps of the tile flops.

The tile's side of each path is short (one buffer and the pin register), so
the larger share goes to the top.

Channel inputs
~~~~~~~~~~~~~~

``core_rst``, ``ld_valid``, ``ld_last``, ``ld_data``, ``cmd_valid``,
``cmd_pass``, ``cfg_step``, ``cfg_clamp_lo`` and ``cfg_clamp_hi`` come from
registers of the top.

==================================================== ========= =========
Item                                                 Late      Early
==================================================== ========= =========
clock offset of the top register                     +30 ps    -30 ps
clock-to-output of the top register                  140 ps    58 ps
repeater and channel wire                            135 ps    0 ps
5% derate on the wire and repeater                   7 ps      0 ps
arrival at the tile pin                              312 ps    28 ps
budget (``set_input_delay``)                         380 ps    20 ps
==================================================== ========= =========

The tile keeps 941 - 28 - 380 = 533 ps from the pin to its pin register.

Channel outputs
~~~~~~~~~~~~~~~

``res_valid``, ``res_last`` and ``res_data`` go to the merge registers in the
channel.

==================================================== ========= =========
Item                                                 Late      Early
==================================================== ========= =========
repeater and channel wire                            135 ps    0 ps
setup or hold of the merge register                  35 ps     9 ps
clock offset of the merge register                   30 ps     30 ps
5% derate on the wire and repeater                   7 ps      0 ps
time needed after the tile pin                       207 ps    39 ps
budget (``set_output_delay``)                        380 ps    -40 ps
==================================================== ========= =========

The tile keeps 533 ps from its pin register to the pin, against about 240 ps
for a clock-to-output and an output buffer.

Bank requests
~~~~~~~~~~~~~

``BANK_ce``, ``BANK_we``, ``BANK_addr`` and ``BANK_wdata`` of the five banks
(``frame0``, ``frame1``, ``sub0``, ``sub1``, ``resid``) drive the bank's
inputs a few micrometres away on M4. The bank is clocked ahead of the tile,
so it captures early and holds early.

==================================================== ========= =========
Item                                                 Setup     Hold
==================================================== ========= =========
bank clock ahead of the tile flops                   130 ps    20 ps
bank setup or hold time, derated                     55 ps     55 ps
wire between the pins                                5 ps      0 ps
budget (``set_output_delay``)                        190 ps    -35 ps
==================================================== ========= =========

The hold budget of -35 ps means that the data must not change within 35 ps
after the tile's clock edge, which a pin register meets with its own
clock-to-output at the fast corner.

Bank read data
~~~~~~~~~~~~~~

``BANK_rdata`` comes from the bank's output. The late budget holds for a
lead of 35 ps or more at the slow corner, which the window's 120 ps at most
and the clock step's leads of 81 ps or more at the slow corner leave with room.

==================================================== ========= =========
Item                                                 Late      Early
==================================================== ========= =========
bank clock ahead of the tile flops                   -35 ps    -130 ps
bank clock-to-output, derated                        240 ps    196 ps
wire between the pins                                5 ps      0 ps
arrival at the tile pin                              210 ps    66 ps
budget (``set_input_delay``)                         210 ps    60 ps
==================================================== ========= =========

Scan ports
~~~~~~~~~~

``scan_in``, ``scan_out`` and ``scan_en`` take half of the period, as at the
top, with a minimum of 0 ps. The budgets bind in the test modes, where the
half period is 5,000 ps: ``scan_in`` and ``scan_out`` in modes shift and
capture, and ``scan_en`` in mode capture, the one mode in which it switches.
The chains link tiles to each other and to the top, so each side gets one
half.

The same budgets stand in ``signoff/sfg_tile.toml``, where sign-off holds the
SDC to them.

Exceptions
----------

Every exception has its reason in a comment right above it in the SDC. None is
a full false path or a clock group, because those would leave a crossing with
no bound at all. The one false path inside ``core_clk`` (setup into the tile
scan inputs in mode func) rests on the tie of every tile flop's scan enable
to ``scan_en``, which the floorplan makes for every flop that it swaps (Floorplan, Scan).

====================================================== ============================================
Exception                                              Reason
====================================================== ============================================
``set_case_analysis`` on ``test_mode`` and ``scan_en`` selects the mode, as in the table above
``set_max_delay 941 -ignore_clock_latency`` between    settings and status cross through a request
``core_clk`` and ``ring_clk``, both ways               and acknowledge handshake whose data is held
                                                       for two synchronizer stages, so a path
                                                       between the clocks needs a bound and not a
                                                       cycle relation
``set_false_path -hold`` between the clocks            the handshake, not the clock edges, keeps the
                                                       data stable
``set_max_delay 941 -ignore_clock_latency`` from       each reset enters a two-stage synchronizer of
``core_rst_n`` and ``ring_rst_n``                      its own domain, so only the delay to its
                                                       first stage is bounded
``set_false_path -hold`` from the reset ports          the synchronizer takes assertion and release
                                                       at any phase
``set_false_path -setup`` to every tile ``scan_in``    in mode func only: each tile flop's scan
pin                                                    enable is tied to ``scan_en``, which the mode
                                                       holds at 0, so no tile register captures its
                                                       scan input, while the tile's view keeps the
                                                       scan arc without that condition. Mode shift
                                                       times these paths at 100 MHz, and hold stays
                                                       checked in every mode
``set_max_delay 10000`` from ``scan_en`` to            in mode capture only: both clocks run at
``ring_clk``                                           100 MHz from the tester, and ``scan_en``
                                                       also reaches the ring's chain on
                                                       ``ring_clk``, where the 941 ps bound of the
                                                       handshake would read its half-period input
                                                       delay as a miss
====================================================== ============================================

Mode capture has no other exception beyond its case analysis. It keeps
the setup check into the tile scan inputs, which the tile's view times as a
scan arc, because at 10 ns these paths meet it with several nanoseconds to
spare and a false path would only hide them.

The bound of 941 ps is one functional core period in every mode, so that the
placement of the crossing does not depend on the mode. The crossings
themselves are listed in ``signoff/sfg_top.toml`` with their schemes.

The tile has no exception beyond its case analysis, because it has one clock
and a synchronous reset that comes from a register of the top.

Speed grade budgets
-------------------

The speed grade of 1.2 GHz (Specification, Speed grade 1.2 GHz) has files of
its own for both levels, ``constraints/sfg_tile_1200.*.sdc`` and
``constraints/sfg_top_1200.*.sdc``, one for each file of release 1.0 and
arranged alike. They differ from release 1.0 in the period of mode func and
in the figures that count from it.

=========================================================== =============== ===============
Item                                                        Release 1.0     Speed grade
=========================================================== =============== ===============
``core_clk`` in mode func and in the tile's timing views    941 ps          833 ps
scan ports in mode func, half the period                    470.5 ps        416.5 ps
``set_max_delay`` of the crossings and resets, every mode   941 ps          833 ps
=========================================================== =============== ===============

Everything else is as in release 1.0:

* the 10 ns of modes shift and capture and of ``ring_clk``, the
  uncertainties, derates, drivers, loads, case analysis and exceptions,
* the top's stream budgets of 360 ps and 380 ps and the ring's 5,000 ps, as
  absolute delays,
* the tile's channel budgets, 380 ps and 20 ps in and 380 ps and -40 ps out,
* the tile's bank budgets, 190 ps and -35 ps for requests and 210 ps and
  60 ps for read data.

The channel budgets rest on the delays of the neighbours, which do not
follow the period. The tile keeps 833 - 28 - 380 = 425 ps from the pin to its
pin register, and as much from its pin register to an output pin, against
about 240 ps for a clock-to-output and an output buffer. The crossings and
resets keep one functional core period as their bound in every mode, so in
mode capture they have 833 ps while its other setup checks have 10 ns.

The bank budgets follow from the lead window, which hold sets at both ends
and which therefore stays at 833 ps (Floorplan, Bank lead window at 833 ps).
The grade keeps the lead targets of release 1.0, 20 ps or more at the fast
corner and 120 ps or less at the slow corner, and with them the budgets of
release 1.0, which take a lead of 20 to 130 ps. A shorter request budget
would buy the tile nothing, because its bank request ports keep over 300 ps
of setup slack at 833 ps (Run record Speed grade closure). Lower leads were
tried, and they cost the top hold buffers at the bank inputs.

``signoff/sfg_tile_1200.toml`` and ``signoff/sfg_top_1200.limits.toml`` hold
the grade's SDC files to these budgets in sign-off.

Low-power budgets
-----------------

The low-power build of release 1.3 (Specification, Area and power recovery)
has files of its own for both levels, ``constraints/sfg_tile_lp.*.sdc`` and
``constraints/sfg_top_lp.*.sdc``, one for each file of release 1.0 and
arranged alike. They differ from release 1.0 in one line. The tile's hold
budget on its bank requests is -20 ps instead of -35 ps, because the top
holds every routed bank's lead at the fast corner to 40 ps or more
(Floorplan, Bank lead window of the low-power build) and the budget takes
35 ps of it less the bank's derated hold of 55 ps. A request pin of the tile
may then change from 20 ps after its mean clock edge, plus the tile's own
uncertainty and repair margin. The period, modes, the top's stream and ring
budgets, the tile's channel and read data budgets and every exception stay
as in release 1.0.

=========================================================== =============== ===============
Item                                                        Release 1.0     Release 1.3
=========================================================== =============== ===============
tile bank requests, ``set_output_delay -min``               -35 ps          -20 ps
least fast lead of each bank that the budget takes          20 ps           40 ps
=========================================================== =============== ===============

The plain hand-off SDC files of both levels are written from these files as
for release 1.0 (``make lp-handoff``).

Views of the tile
-----------------

The tile's timing views are read by the top, and are written from
``constraints/sfg_tile.abstract.sdc``, one corner at a time. That file has the
functional clock, loads and budgets but no driving cells, because a timing view
counts the clock port's driving cell into every arc (about 25 ps on ASAP7). It
also has no case analysis, so the views keep the arcs of the scan paths for
the top's modes shift and capture. The tile's mode files set their drivers
themselves for this reason, rather than in the common file.

Scan capture check
------------------

``make scan-shift`` ends with ``make scan-capture``, which simulates one
capture cycle on the top's netlist with the tile netlist in every tile. It
loads all 16 chains, drops ``scan_en`` for one edge of each clock with
``test_mode`` at 1, and unloads the chains while it loads a second pattern,
which it then shifts out and compares. Before the simulation the check traces
the enable of each engine clock gate back to the flops and tile outputs that
it reads, and sets those flops in the first load as the table shows.

====== ======================== ======================= ========================= ===================
Group  Tiles                    Top flops of the enable Tile ``res_valid`` output  Tile in release 1.0
====== ======================== ======================= ========================= ===================
active 0, 3, 6, 9               all 1                   0                         captures
own    1, 4, 7, 10              all 0                   1                         captures
idle   2, 5, 8, 11              all 0                   0                         holds
====== ======================== ======================= ========================= ===================

A tile holds when not one of its 5,395 chain bits changes in the capture, and
it captures when some do. The check fails if the traced enable reads other
tile outputs than expected, if a tile holds or captures against its group, or
if the second load does not pass through unchanged. The expectation for the
group own follows ``SCAN_GATE_READS_TILE``, which is 1 for release 1.0. For
a top whose gates read top registers only, as in release 1.1, you give
``SCAN_GATE_READS_TILE=0`` and the top's database as ``SCAN_TOP_DB``, and the
tiles of the group own must then hold.
