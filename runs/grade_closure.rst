Speed grade closure
===================

Both levels of the 1.2 GHz grade are built in full from the patched copy of
release 1.1 (``make grade``), with the pins, outline, floorplan, macro
placement and grid of release 1.0, and closed at 833 ps. This record lists
each run that decided something, with the paths that bound it, the cause,
the fix and the figures before and after. Unless a line says otherwise, the
figures are the flow's final report (``6_finish.rpt``, worst setup slack at
the slow corner) or the sign-off command's timing groups (``signoff run
... --only timing,frozen``), and all builds ran at the commit named, with the
settings changes described uncommitted until the next commit.

Runs
----


.. list-table::
   :header-rows: 1
   :widths: 5 33 20 22 20

   * - Run
     - Change
     - Tile
     - Top
     - Decided
   * - 1
     - first build (``e55077e`` with a slow lead target of 60 ps and a 130 ps request budget)
     - +20.9 ps setup, +5.8 ps hold (sign-off)
     - -18.8 ps, two bank address paths
     - lower leads cost the top hold padding
   * - 2
     - lead target 70 ps, request budget 140 ps (``e55077e``)
     - +28.1 ps, +7.4 ps (sign-off, 28 checks pass)
     - +31.1 ps, +9.6 ps, but 239 pins moved (frozen fails)
     - pins must be fixed, not placed
   * - 3
     - start pins fixed
     - as run 2
     - -101.2 ps on 15 ends from ``s_axis_tvalid``
     - the input stage is 223 um from its pins
   * - 4
     - input stage region, whole stream cone (156 cells, 16.2 x 80 um)
     - as run 2
     - +18.5 ps after the tree, 1,791 routing violations
     - the region works, but 156 cells crowd the channel
   * - 5
     - region of the valid and last cone (60 cells, 16.2 x 40 um)
     - as run 2
     - +27.2 ps at global route, 6 routing violations left
     - the route needs a closing pass
   * - 6
     - further routing pass while violations remain
     - as run 2
     - -113.1 ps on 6 ends (detoured wires)
     - detoured nets need repair on extracted wires
   * - 7
     - repair on extracted wires
     - as run 2
     - stopped
     - the leads of release 1.0 instead
   * - 8
     - lead targets and budgets of release 1.0
     - +29.8 ps
     - +16.0 ps, 252 bank inputs unconstrained
     - the views must hold the super-low threshold cells
   * - 9
     - every grade session loads super-low threshold cells, hold buffers swapped back (``0d846af``)
     - +29.8 ps
     - +47.3 ps, +12.1 ps, frozen passes (sign-off timing)
     - 790 dont-use delay cells from the routed repair
   * - 10
     - dont-use cells named again before the routed repair
     - +37.2 ps, +8.0 ps, SIGNOFF PASS
     - +47.2 ps, +12.2 ps, SIGNOFF PASS
     - signed off

Run 1, bank address paths
-------------------------

The first build followed the plan's lever on the bank leads: a slow target of
60 ps at the top and a tile request budget of 130 ps for a lead of up to
70 ps. The tile came out at +20.9 ps setup and +5.8 ps hold at sign-off with
3.3% super-low threshold cells. At the top the clock step put two branch
buffers at the roots of eight tiles (``Clock: banks of tile 1 behind 2
BUFx4_ASAP7_75t_L, for a lead of 43.1 ps slow and 15.9 ps fast``), so their
fast leads fell below the 20 ps target. Hold repair padded those banks'
inputs, and the top failed on two of them::

   -18.8  u_tile_7/resid_addr[1] -> u_resid_7.u_ram/addr_in[1]
    -1.4  u_tile_10/resid_addr[3] -> u_resid_10.u_ram/addr_in[3]

The worst path ran from the tile pin through two hold buffers and twelve
slew buffers (420 ps) placed beside the bank column on its far side, because
the few micrometres between the tile and bank pins hold no cell rows.

Runs 2 and 3, pins
------------------

At a slow target of 70 ps every root took one buffer (57 to 67 ps slow and
30 to 34 ps fast at placement), and the top met timing at +31.1 ps. The
frozen check failed on 239 pins: the start layout's pins that the pin
placer had placed, rather than fixed, were placed again. Fixing every pin
(``flow/grade/floorplan_pins.tcl``) kept them, and the top then failed by
101.2 ps on 15 ends from ``s_axis_tvalid``::

   s_axis_tvalid (in)                      0.9928
   load_slew9034 .. load_slew9051 (4)      1.2035   wire from the west pins
   remap2579 .. _21540_ (6 gates)          1.3820
   hold8816/Y (BUFx2_ASAP7_75t_R)          1.4136
   u_distributor.ready$_SDFF_PP0_/D        slack -0.1012

The ready register stood at x = 223 um, as it did in release 1.0 (213 um),
where the port's 360 ps budget left room at 941 ps. The free pins of run 2
had moved the stream pins to it.

Runs 4 to 6, input stage and routing
------------------------------------

``flow/sfg_top_1200/floorplan_input_stage.tcl`` puts the cells that the
stream reaches before a register into a region between the west pins and
the first bank column. With the whole stream (156 cells, 120 of them
registers) the placement met timing, but global routing overflowed on
17,579 tracks and detailed routing left 1,791 violations in the channel at
x = 375 to 425 um. With the cone of ``s_axis_tvalid`` and ``s_axis_tlast``
alone (60 cells, 24 registers and gates) global routing met at +27.2 ps, and
detailed routing left 6 violations (5 shorts and a cut spacing) at x = 375
to 400 um, on which extraction stops. A further routing pass from those
wires (``flow/sfg_top_1200/route_finish.tcl``) closed the route, but some
nets were led round the crowded channel, and six ends missed::

   -113.1  u_ring_core.step[2] -> u_scheduler.g_column[5].step_copy[2]   (one wire of 383 ps, 288 ps slew)
    -61.1  u_merge.out_values[19] -> out_data[25]
    -34.3  u_core_reset_sync.rst -> s_axis_tready

A repair on extracted wires after the closing pass, in the same hook,
buffers and reroutes such nets.

Runs 7 to 9, bank leads and views
---------------------------------

The grade report (Run record Gap paths and hold buffers of the 1.2 GHz
grade) showed that the tile's bank request ports keep over 300 ps of setup
slack at 833 ps, so a lower lead buys the tile nothing, while the grade top
of run 2 carried 287 hold buffers on bank inputs against 2 in release 1.0.
Run 8 therefore went back to the lead targets and budgets of release 1.0
(20 ps fast, 120 ps slow, request budget 190 ps), with the region and both
routing steps.

The reading of the grade (Design review, Reading of the 1.2 GHz speed grade)
then found that the project's own sessions loaded regular and low threshold
Liberty only. The tile's timing views had been written without the
super-low threshold cells of its repair, so 46 arcs were missing, among
them every arc of 20 ``frame1_wdata`` bits, and the top's layout and
sign-off read those views. The sign-off of run 8 found the gap as 252
unconstrained bank inputs. Run 9 loads the super-low threshold Liberty in
every session of a grade build, and every timing script stops on a master
that has no Liberty cell (``scripts/liberty_cells.tcl``). Given the grade
tile with the release 1.0 libraries, the view step stops::

   Error: abstract.tcl, 12 953 instances of 53 masters have no Liberty cell loaded: AND2x2_ASAP7_75t_SL ...

Run 9 also swaps the hold buffers that repair gave a super-low threshold
back to low threshold (5 at the top, none in the tile). The top met timing
at +47.3 ps setup and +12.1 ps hold at sign-off, with the frozen pins,
order and outline passing. Its routed repair had placed 790 ``HB1xp67`` and
``HB2xp67`` delay cells, which the platform's ``*xp*`` rule bars, because
the routing step does not name the dont-use cells again. Run 10 names them
before the repair.

Run 10, the signed-off grade
----------------------------

With the dont-use cells named again, the routed repair placed no ``xp`` delay
cell, and the closing pass found no violation left (``Route: no violation
left``). Both grade levels passed their whole sign-off with the figures
recorded in ``runs/signoff.csv``:

=============================== ================= =================
Figure                          ``sfg_tile_1200`` ``sfg_top_1200``
=============================== ================= =================
verdict                         SIGNOFF PASS, 28  SIGNOFF PASS, 30
setup, slow corner              +37.2 ps          +47.2 ps
hold                            +8.0 ps           +12.2 ps
frozen pins, order, outline     pass              pass
placed cells                    22,579            17,215 own
SLVT cells                      4.2%              7.6%
hold buffers                    1,015             2,832
power at full load              5.65 mW           333.1 mW with banks
=============================== ================= =================

The own checks of the grade (``make grade-checks``) passed on this layout:
scan shift on 8 tile and 16 top chains, the capture cycle, the four-state
check, flat timing (+29.8 ps setup, +9.0 ps hold), the census (99.5% of the
block's flops gated, 4.4% SLVT), the bank leads (92.7 to 129.0 ps slow,
48.4 to 65.5 ps fast, inside -54 to 168 and 12 to 175 ps), the engine gates
and the channel clocks (22.6 and 18.4 ps at midway arrivals). No RTL change
was made, so the mutant and coverage runs are those of the release 1.1 RTL,
run again by both sign-offs.

Not run on this layout before the release run: the three power loads of
``make grade-power`` and the hand-off views of the grade top with this
route. Every figure above comes from runs on the working build, whose tile
and top were built at four threads.
