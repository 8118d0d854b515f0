View check of the top
=====================

``make view-check LEVEL=sfg_top`` times the paths across the tile boundary
twice, once with the tile netlist and its parasitics in every tile (flat)
and once with the tile's timing view, and compares the slack at every top
pin on a net to a tile pin. In the release run it failed in three of its
four comparisons. This record traces each figure over the bound to the
term that makes it, path by path. Everything here ran on the release
build of ``477b2f5`` with the check's scripts, constraints and make rules
at ``35fbb81``, which are those of the release.

Check as built
--------------

The check reproduced the release figures exactly. A negative figure is the
view's slack less the flat slack, so the view is pessimistic there.

====== ===== ============================ ======= ===================
Corner Mode  Class                        Figure  Worst pin
====== ===== ============================ ======= ===================
slow   func  output, late clock-to-output -4.76   ``hold7347/A``
slow   shift input setup                  -7.70   ``load_slew2310/Y``
slow   shift output, late clock-to-output -4.76   ``hold7347/A``
fast   shift input setup                  -4.10   ``load_slew4497/Y``
fast   shift output, late clock-to-output -4.10   ``rebuffer568/A``
====== ===== ============================ ======= ===================

Every other class stays within 3 ps, and fast func passes. The two fast
shift figures are one path, from ``u_tile_0`` through ``rebuffer568`` and
``load_slew4497`` into ``u_tile_2``, because the check gives each top pin
the slack of the worst path through it.

Two terms explain every figure over the bound. The input setup figures in
mode shift come from a scan flop setup that depends on a constant the view
cannot see. The clock-to-output figure at the slow corner comes from the
effective load that the timer computes at the tile's pins.

Cause
-----

Scan flops with a tied data input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top ties the four unread upper bits of each input lane low
(``ld_data[15:12]``, ``ld_data[31:28]`` and so on), 32 pins of every tile
and 384 in all. Inside the tile each of these bits is the D input of a
scan flop ``u_ctrl.ld_data_q``, and some of those flops head a scan chain,
so their SI input is a tile scan input (``ld_data_q[95]`` on ``scan_in[3]``
of ``u_tile_0``, ``ld_data_q[62]`` on ``scan_in[2]`` of ``u_tile_2``). The
setup of SI on ``SDFHx1_ASAP7_75t_R`` has one arc for D at 1 and one for D
at 0. Flat timing propagates the tie cell's 0 into the tile
and takes the D at 0 arc. The view was written with every input free, so
its ``scan_in`` setup carries the larger arc. The timer warns of such tied
pins when it times the top on the views. Only mode shift times these paths, because
mode func drops the setup check through the tile scan inputs.

``load_slew2310/Y`` at the slow corner in mode shift, falling edge, flat
and then on the views (fanout, capacitance, slew, delay, time)::

                     60.592   11.519  786.684 v u_tile_0/input319/A (BUFx2_ASAP7_75t_R)
                     11.035    0.048  952.404 v u_tile_0/u_ctrl.ld_data_q[95]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        2   11.421   30.162   23.652 10333.786 ^ clkbuf_0__12685_/Y (BUFx6f_ASAP7_75t_L)
                     15.928    0.047 10535.202 ^ u_tile_0/u_ctrl.ld_data_q[95]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              -8.483 10521.467   library setup time
                                     9569.062   slack (MET)

                     60.506   11.462  786.629 v u_tile_0/scan_in[3] (sfg_tile)
        2   11.421   29.429   25.196 10335.330 ^ clkbuf_0__12685_/Y (BUFx6f_ASAP7_75t_L)
                     30.692    3.133 10338.463 ^ u_tile_0/core_clk (sfg_tile)
                              14.247 10347.457   library setup time
                                     9560.827   slack (MET)

The view's setup arc is looked up at 30.7 ps on the clock pin and 60.5 ps
on the data pin, between its index points 20 and 40 and 40 and 80, and
gives -14.25 ps. The tile timed on its own with the view's constraints and
those two slews gives -14.44 ps, with 18.02 ps of flop setup. Flat timing
uses 8.48 ps for the same flop at the same slews.

============================================================ =======
Term, falling edge                                           ps
============================================================ =======
flop setup on SI, D free in the view, D at 0 flat            -9.54
view table against the tile at the same slews                -0.19
top clock buffer ``clkbuf_0__12685_`` into the clock pin     +1.54
data to the pin, tile clock tree and data path               -0.05
total, view less flat                                        -8.24
============================================================ =======

The check reads -7.70 because the worst flat edge at this pin is the rising
one (9568.531 ps). At the fast corner the same flop setup on
``u_tile_2/u_ctrl.ld_data_q[62]`` is 4.56 ps with D at 0 and 10.86 ps with
D at 1 at the flop's slews. There the falling edge reads -6.35 ps, made of
-6.30 ps of flop setup, -1.35 ps on the launch side in ``u_tile_0``, +1.70
ps on the capture clock buffer ``u_tile_2_clock_delay2569`` and -0.40 ps
of the rest, and the check reads -4.10 against the rising flat edge.

Effective load at the tile pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold7347/A`` at the slow corner is the path from
``u_tile_7/u_ctrl.res_data[28]`` out of ``res_data[28]`` to
``u_merge.g_tile[7].held[28]``. Inside the tile the port is driven by the
hold buffer ``hold3848``, a ``BUFx2_ASAP7_75t_R``, and the top net
``_07976_`` carries 26.86 fF, 26.14 fF of it wire. Flat and then on the
views::

        2   11.820   30.541   28.502  383.613 ^ clkbuf_0__12689_/Y (BUFx6f_ASAP7_75t_L)
                     37.091    7.697  391.310 ^ u_tile_7/clkbuf_0_core_clk/A (BUFx12f_ASAP7_75t_L)
        1   26.858  222.326   91.219  910.534 ^ u_tile_7/hold3848/Y (BUFx2_ASAP7_75t_R)
                    263.614   52.620  963.154 ^ hold7347/A (BUFx4_ASAP7_75t_R)
                                      381.933   slack (MET)

        2   11.820   29.142   30.506  385.617 ^ clkbuf_0__12689_/Y (BUFx6f_ASAP7_75t_L)
                     29.309    1.299  386.916 ^ u_tile_7/core_clk (sfg_tile)
        1   26.858  229.935  531.001  917.917 ^ u_tile_7/res_data[28] (sfg_tile)
                    265.754   49.610  967.527 ^ hold7347/A (BUFx4_ASAP7_75t_R)
                                      377.174   slack (MET)

``report_dcalc`` gives the load of the two drivers on this net, flat for
``hold3848``::

   A ^ -> Y ^
   Pi model C2=4.492 Rpi=1.859 C1=22.366, Ceff=19.715
   Table value = 86.875

and on the views for the view's arc::

   core_clk ^ -> res_data[28] ^
   Pi model C2=5.291 Rpi=1.806 C1=21.567, Ceff=20.931
   Table value = 505.715

Flat, the buffer drives the tile's port wire and the top wire as one
network. On the views the top net alone is reduced, with the port wire
folded into the view's arc and its 0.21 fF pin capacitance, and the view's
own output slew sets the driver. The timer then finds an effective load of
20.93 fF for the view against 19.72 fF for the buffer flat. The tile timed
on its own with 20.93 fF on the port and 29.3 ps on the clock gives the
buffer 94.44 ps against 91.22 ps flat, and 506.16 ps for the whole arc
before derating, against 505.72 ps from the view's table. The view indexes
this arc at 0.21, 2.88, 23.04, 46.08 and 92.16 fF and at clock slews of 0,
20, 40, 80, 160 and 305 ps, so the value interpolates between 2.88 and
23.04 fF and between 20 and 40 ps.

The clock pin shows the same effect the other way round. The view gives
``core_clk`` one pin capacitance of 9.17 fF, while flat timing sees the
tile's clock port wire behind the pin. The top's clock buffer then sees an
effective load of 11.19 fF on the views against 9.14 fF flat, and takes
2.00 ps longer. The view's clock tree path at 29.3 ps of slew is 237.9 ps,
the same as the tile's own to the launch flop.

============================================================ =======
Term, rising edge                                            ps
============================================================ =======
top clock buffer ``clkbuf_0__12689_`` into the clock pin     -2.00
tile clock tree to the output buffer, at the pin's slew      +0.14
view table against the tile at the same slew and load        +0.47
output buffer ``hold3848`` at its effective load             -3.22
tile port wire and top wire to ``hold7347/A``                +0.24
``hold7347`` and ``hold9036`` at the slower slew             -0.39
total, view less flat                                        -4.76
============================================================ =======

The other two pins over the bound, ``hold8342/A`` (-4.67) and
``u_merge.g_tile[7].held[18]$_DFF_P_/D`` (-4.64), are ``res_data[2]`` and
``res_data[18]`` of the same tile, each driven by a ``BUFx2`` hold buffer
into 26.3 to 28.6 fF of top wire and timed by the same clock buffer. At the
fast corner this term reaches -2.30 ps. On the early side it makes the
views optimistic for hold at the top's registers, by up to +2.76 ps at
``hold8342/A``, where flat hold slack is 310 ps. The least flat hold slack
at any boundary pin is 58.1 ps at the slow corner and 33.8 ps at the fast
one, so no boundary path is near a hold miss.

Tie cells taken off
-------------------

To confirm the first term, both sessions of each comparison were run again
with every tile pin that a tie cell drives disconnected, so that no
constant enters a tile. This is an experiment in a scratch copy of the
boundary script and not a change to the check.

====== ===== ============================ ======== =============
Corner Mode  Class                        As built Tie cells off
====== ===== ============================ ======== =============
slow   func  output, late clock-to-output -4.76    -4.76
slow   shift input setup                  -7.70    -1.63
slow   shift output, late clock-to-output -4.76    -4.76
fast   shift input setup                  -4.10    -1.19
fast   shift output, late clock-to-output -4.10    -2.30
====== ===== ============================ ======== =============

The input setup figures fall within the bound, and fast shift passes. The
slow comparisons still fail on the effective load term.

Result
------

Both terms are differences between what a Liberty view can hold and flat
timing, and both make the top's timing on the views pessimistic for setup.
Neither is a fault of the check. No change leaves the top's database as
built and brings the check within its bound. Taking the tie cells off in
the check would hide a real difference of the views and still leave the
slow comparisons 4.76 ps off. The views cannot be written to see the top's
tie cells or its wires, and any change to them, or to the drivers and
wires at the tile pins, rebuilds a level. The check, the views and the
scripts are unchanged, and the item stays open in ``signoff/pending`` with
these causes.

Commands
--------

The build folder of the check holds copies of the release build's exported
netlists and parasitics, tile views and top database. The exports are
marked old so that make does not write them again::

   make -j2 view-check LEVEL=sfg_top BUILD=/var/cache/view-trace/build NUM_CORES=4 \
     -o /var/cache/view-trace/build/checks/sfg_top/netlist.v \
     -o /var/cache/view-trace/build/checks/sfg_tile/netlist.v

The path reports come from sessions that load the same libraries,
netlists, parasitics and constraints as ``scripts/boundary_timing.tcl``
and run ``report_checks -format full_clock_expanded`` through the pins
above, ``-rise_through`` and ``-fall_through`` where the edges differ, and
``report_dcalc`` on the drivers and the view's arcs. The tile sessions read
the tile's final database with ``constraints/sfg_tile.abstract.sdc`` and
the extraction of ``flow/common/abstract.tcl``, set the slews with
``set_input_transition`` and the load with ``set_load``, and report with
and without the derates.

Not checked
-----------

The check compares the slow and fast corners only, so the typical view was
not traced. Flat timing is taken as the reference. Which effective load is
closer to the real waveform was not judged by a circuit simulation. The
tile sessions extract without coupling capacitance, as the views were
written, while flat timing reads the exported parasitics, which hold it.
On the paths above the tile's clock and data delays agree within 0.2 ps
between the two, and that was not checked elsewhere. In mode shift, case
analysis also holds ``scan_en`` and ``test_mode`` at every tile pin, which
the view cannot see either. Their share was not separated, because with
the tie cells taken off no input setup figure exceeds 1.63 ps.

Shift views and hand-off constraints
------------------------------------

Built again from this tree, the tops failed the check by more than the
figures listed before: the 1.0 and ECO tops by 8.37 ps, and the grade top
by 18.37 ps for input hold at the tile pins fed by
``u_distributor.ready``, with input setup 3.65 ps optimistic at the fast
corner on the same pin. Three causes were traced in the dumps of those
builds and in path reports through the worst pins.

* Mode shift. At the first flops of the chains the flat and view sessions
  agree on data and clock arrival within 0.06 ps, and differ in the check
  alone. ``SDFHx1`` has setup checks at SI under the conditions ``D*SE``
  and ``!D*SE`` and one without a condition. In mode shift the top holds
  ``scan_en`` high and ties bits 15:12 of every ``ld_data`` lane low, so
  flat timing takes the ``!D*SE`` check (8.48 ps at
  ``u_tile_0/u_ctrl.ld_data_q[95]``), while the view, written with both
  free, keeps the unconditional one (about 18 ps). The tile alone gives the
  gain only with both constants held. The late clock-to-output misses of
  mode shift at the fast corner are the same path, from one tile's
  ``scan_out`` to the next tile's ``scan_in``.
* The port budgets' clock reference. The top's port delays are written
  against the register nearest the mean clock arrival
  (``at_mean_arrival``). Read flat, the plain constraints took that mean
  over 68,395 registers, the tiles' included, and chose a tile register,
  while the views session and the top's sign-off see 3,667 and choose
  ``u_distributor.g_column[3].data[27]``, which the hand-off constraints
  name. The clock reconvergence credit against the two differs by 18.5 ps,
  the whole of the grade top's miss, on paths from ``u_distributor.ready``
  to the output ``s_axis_tready`` that never enter a tile.
* A tile output hold buffer on a long top wire. At ``hold6665/A`` on the
  1.0 top a ``BUFx2`` behind the tile's output buffer drives 16 to 26 fF of
  top wire with a 137 to 219 ps edge. The view's arc reaches the pin 4.9 ps
  later than flat timing, the wire after it is 2.5 ps faster, the top's
  clock buffer into the lumped 9.17 fF ``core_clk`` pin is 1.58 ps slower,
  and the slower edge adds 0.4 ps in the next cell. With the same lumped
  load the view matches the tile within 0.5 ps, so the term comes from a
  table standing in for the driver and the tile's wire on a resistive net.
  The top slews at the tile pins (7 to 60 ps) lie inside the tables.

Each corner's abstract session now also writes a view of mode shift,
``sfg_tile_shift_CORNER.lib``, after reading
``constraints/sfg_tile_shift_view.sdc`` with those constants
(``b0bddee``). The views of the other modes and the LEF come out byte for
byte as before on the 1.0, grade, low-power and base tiles, so no top's
layout or sign-off input changes. The tile's own check now compares the
shift views with the tile in mode shift too. The top's check reads the view
of its session's mode, and both of its sessions read the hand-off
constraints, which ``make handoff-check`` holds equal to the signed-off
ones. The third cause needs a tile layout change, and stays open.

============================= =================== ================== ================== ================= ===========
Top                           Before, pessimistic Before, optimistic After, pessimistic After, optimistic After
============================= =================== ================== ================== ================= ===========
1.0 (``sfg_top``)             8.37 ps             2.46 ps            4.47 ps            2.46 ps           fails, slow
1.1 (``sfg_top_eco``)         8.37 ps             not read           4.46 ps            2.46 ps           fails, slow
1.2 (``sfg_top_1200``)        18.37 ps            3.65 ps            2.55 ps            1.74 ps           passes
1.3 (``sfg_top_lp``)          4.54 ps             2.61 ps            3.77 ps            2.61 ps           fails, slow
1.4 base (``sfg_top_spare``)  4.80 ps             2.35 ps            3.65 ps            2.35 ps           fails, slow
1.4 metal (``sfg_top_metal``) 4.80 ps             not read           3.65 ps            2.35 ps           fails, slow
1.5 (``sfg_top_clk``)         5.25 ps             2.65 ps            3.55 ps            2.62 ps           fails, both
============================= =================== ================== ================== ================= ===========

The release 1.5 top's row is that of its rebuild with the new clearance
repair (``daed76b``); on its earlier layout the views read 3.58 and
2.65 ps. After the change no view is optimistic by more than 2.62 ps (the
release 1.5 top, early clock-to-output at the slow corner). Every remaining miss is
a late clock-to-output at a top register or buffer fed by a tile output
(``hold6665/A`` on the 1.0 and ECO tops, ``u_merge.g_tile[N].held[*]/D``
on the others), 3.25 ps at the fast corner on the release 1.5 top. The
tile's check passes on all six pairs of every tile, within 0.64 ps; read as
the shift view, the function view fails it by 9.54 ps at ``scan_in[3]``.

The runs: ``make abstract LEVEL=sfg_tile`` and ``make handoff view-check``
for both levels in the working build (1.0), ``make grade-handoff`` and
``make eco-handoff`` there, and ``make lp-handoff``, ``spare-handoff``,
``metal-handoff`` and ``clk-handoff`` in the clone of the third round, all
at ``b0bddee``, and ``clk-handoff`` again on the rebuilt release 1.5 top at
``daed76b``. The view folders of the metal revision, the release 1.5 top
and the ECO top take the tile's files as built (make's ``-o``), so their
old dumps were deleted by hand before the run. The typical corner is still
not compared at the top.
