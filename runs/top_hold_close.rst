Top hold closure and first whole sign-off
=========================================

These runs take the routed top of ``7d81c90`` from 42 hold misses to a
routed layout that meets setup and hold at every corner in both modes, and
run the top's whole sign-off on it. The tile's abstract and GDS are those of
the tile's passing run, so every figure that crosses a tile pin rests on the
tile's timing views and is an estimate. Commands::

   make gds LEVEL=sfg_top NUM_CORES=8
   signoff run signoff/sfg_top.toml --only slack,electrical,clocks --out build/top_close2/so_timing
   signoff run signoff/sfg_top.toml --out build/top_close2/so_whole

Hold repair after the tree
--------------------------

The repair after the tree keeps the flow's 10 ps hold margin. Before it,
1,866 ends lay under that margin at the fast corner, most of them bank
writes of the tiles (664 into ``sub0`` and ``sub1``, 576 into ``resid``) and
76 on the input stream. The repair stops at its buffer cap of 20% of the
instances, and it reached the cap before it reached the input stream. The
log and a timing report after the repair read::

   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3712 buffers
   s_axis_tdata[41] -> u_distributor.beat_data[33]$_DFF_P_/D    -16.5 ps, 39 ends

``cts_banks.tcl`` now runs a second hold pass after the first. Its margin is
-1 ps, because at 0 ps the repair also pads ends that already meet. After
it, hold at placement estimates is met at both corners.

Input ports on the routed wires
-------------------------------

The first route with the second pass met setup by 109.4 ps and left the
input stream clean, but five scan inputs still missed hold at the fast
corner::

   fail hold/func/FF: -0.024893 ns (at least 0), scan_in[4] to u_distributor.g_column[0].data[20]$_DFF_P_/SI; 5 of 16619 endpoints miss

The input budgets count from the mean clock arrival, which shares no clock
path with the capture flop, so an input end carries the whole early and
late spread of the tree. The scan inputs run from the south edge to chain
heads in the channel, and the repair of long wires at global routing
buffers them after the last hold repair has seen them. Comparing the same
ends after the tree and on the routed wires, the hold slack of the scan
inputs fell by up to 60 ps. Pulling the distributor's clock gates towards
the mean would have gained little: at placement estimates their flops lie
within 6 ps of it, and on the routed wires 5 to 13 ps after it.

``route_ports.tcl`` runs after detailed routing. It extracts the routed
wires, gives each input end under 5 ps of hold slack one ``BUFx2`` for
every 12 ps that it lacks, and routes the touched nets again. The global
routing repair was left to the flow: a second hold pass there, at the
pessimistic global route estimates, added 896 buffers and took setup on
``scan_in[9]`` to -39.9 ps.

Whole run and its fixes
-----------------------

The first whole run, on the layout of ``ad80e7f``, failed on four counts
besides the stale pending rows:

- ``structure``: 32 unread upper bits of the input lanes and 24 constant
  upper bits of the output lanes, which the interface defines, and 15
  ``scan_out`` nets with two drivers. The stitching had moved each scan
  output port to the last flop's net but left the port's first net, which
  now links the chain inside, under the port's name, so the written
  netlist joined the two.
- ``equiv`` and ``rtl``: 56 tile ``scan_in`` pins that the stitching feeds
  from top flops rather than from the previous tile's ``scan_out``.
- ``drc``: M6 pads 1.536 um tall in the M5 to M8 stacks of the grid,
  against the deck's 0.64 um, and V7 enclosures in the same stacks::

     fail rule/M6.W.2: 746 of 'Max. vertical width of M6 : 640nm' at (93.18, 176.58) in sfg_top ...
     fail rule/V7.M7.EN.1: 224 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The unread and constant bits are now listed in ``signoff/sfg_top.toml`` with
their reason, and the equivalence holds the tile scan inputs at 0 beside
``scan_en``, because a tile reads them only while ``scan_en`` is 1. The
stitching gives each scan output's name back to its port's net. The grid
holds the M5 to M8 stacks to six rows of cuts.

================================ ============= ============= =============
Figure, sign-off                 ``7d81c90``   trial         ``ad80e7f``
================================ ============= ============= =============
setup, slow corner               +38.6 ps      +109.4 ps     +82.7 ps
hold, worst corner               -21.5 ps      -24.9 ps      +0.5 ps
hold misses at the fast corner   42            5             0
slew misses                      1             0             0
router markers                   0             0             0
================================ ============= ============= =============

The trial is ``ad80e7f`` without ``route_ports.tcl``.

Whole run on the fixed layout
-----------------------------

The layout of ``a681eee`` was placed afresh with the grid and stitching
fixes. Its bank lead came out at 87.9 ps slow and 35.9 ps fast (103.4 and
45.4 before), so the repairs took more hold buffers: 3,719 and 4,462 after
the tree, 7,068 at global routing and 43 on the input ports, about 15,300
in all. The whole run, with ``--record``, ended::

   PASS  slack        36 of 36 items passed, 43 s
   PASS  drc          3 of 3 items passed, 639 s
           note: 151043 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN sfg_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

================================ ===================
Figure, ``a681eee``              Sign-off
================================ ===================
setup, slow corner               +46.0 ps
hold, worst corner               +8.8 ps
clock skew, core_clk             23.4 ps
port register spread             12.0 ps
clock slew at a register         34.5 ps
static drop, VDD / VSS           0.88% / 0.81%
power on the workload            336.9 mW
cell area                        4,191 um2
================================ ===================

Power and drop are estimates: the tiles and banks count only with what
their views and the 1.5 mW of each bank state. The DRC deck ran on 314 of
the 1,568 windows of the die.

The slew of 330.8 ps at ``u_distributor.g_half[1].data[23]`` did not return
in any later route. The wire had been estimated at 13.5 fF at global routing
and extracted at 38 fF after a detour of the detailed router, which no
margin on the estimate would have caught.

Project checks
--------------

The checks ran on the layouts of ``ad80e7f`` and of ``a681eee`` with the
same outcome. The scan shift simulation passed on all 16 top
chains and on the tile's eight, 128 bits each with no unknown or wrong bit.

The four-state check still fails. ``s_axis_tready``, ``out_valid`` and
``out_last`` are known from the first cycle after the core reset is
released. ``scan_out`` of chains 0 to 3, 6, 7 and 14 is unknown in that
first cycle only. These chains end on scheduler flops, which ``tile_reset``
clears at the fifth edge after ``core_rst_n`` falls (two synchronizer
stages and two register stages), one edge after the release of a reset of
the minimum four cycles. ``scan_out[15]`` is
unknown for six ring cycles, because the ring chain ends on
``u_ring.applied[26]``, which has no reset.

The flat timing check fails as written, because it reads the constraints
before the routed clocks are propagated, so the port budgets count from
the ideal clock edge (-373.6 ps on ``out_data[51]`` at the slow corner).
Read after the parasitics with the tree marked as built, the same sessions
on the layout of ``a681eee`` gave setup +33.5 ps and hold +8.9 ps on the
tile's views, and setup +21.8 ps and hold -6.8 ps flat. The flat hold miss
is on the input stream, because the flat mean arrival is taken over the
tiles' flops too, which run about 23 ps ahead of the top's. Flop to flop,
flat hold is +8.9 ps at the fast corner and +12.5 ps at the slow one.

Levels and record
-----------------

The first whole run on ``a681eee`` left ``levels`` open, because the
tile's report under ``build/signoff/sfg_tile`` was then a partial run. Once
the tile's own whole run had been made and recorded again on the same GDS
(``9b5f6ed``), ``levels`` passed. The next whole run of the top passed every
check but ``record``, since the power of the twelve tiles now counts from
the tile's run::

   fail power_mw: 336.92, recorded as 278.01 (within 5.56)

The top's figures were therefore recorded again with ``--record``, in a
whole run on the same layout that ended::

   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sfg_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The four-state and flat timing checks still fail, and stand in
``signoff/pending`` under their own keys.

Not checked
-----------

The layout picture and all timing across tile pins rest on the tile's
abstract and timing views. Power and drop rest on the banks' 1.5 mW
estimate. The DRC deck ran on a fifth of the die's windows.
