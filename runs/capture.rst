Capture mode
============

Release 1.0 was signed off in the modes func and shift, so hold in the
capture cycle of a scan test was not checked. This record times the new mode
``capture`` (``test_mode`` 1, ``scan_en`` 0, both clocks at 10 ns) on the
routed 1.0 layouts of both levels, as they stand in ``build/``, and shows a
capture cycle on the netlist. No layout was changed or rebuilt. Every run
wrote into a folder of its own under ``/var/cache``.

Timing
------

Both levels were timed with the sign-off command's timing group::

   signoff run signoff/sfg_tile.toml --only timing --out /var/cache/cap-tile -j 4
   signoff run signoff/sfg_top.toml --only timing --out /var/cache/cap-top -j 4

Both ended with SIGNOFF PARTIAL and all eight timing checks passed
(parasitics, slack, corners, electrical, clocks, exceptions, constrained and
sdc), with every capture item among them. The worst slack of mode capture at
each corner:

======== ======= ============= ============ =============== =============
Level    Corner  Setup         Hold         Setup, mode     Hold, mode
                                            shift           func
======== ======= ============= ============ =============== =============
tile     SS      +4,638.7 ps   +28.2 ps     +4,638.7 ps     +28.2 ps
tile     TT      +4,747.4 ps   +17.4 ps     +4,747.4 ps     +17.4 ps
tile     FF      +4,808.0 ps   +5.0 ps      +4,808.0 ps     +5.0 ps
top      SS      +721.6 ps     +28.6 ps     +721.6 ps       +28.6 ps
top      TT      +797.8 ps     +16.9 ps     +797.8 ps       +16.9 ps
top      FF      +836.8 ps     +8.0 ps      +836.8 ps       +8.0 ps
======== ======= ============= ============ =============== =============

Capture hold equals the hold of mode func at every corner, because the two
modes time the same paths on the same clock tree. Only the bank chip enables,
which ``test_mode`` holds low, drop out, and none of them was a worst path.
The worst hold paths are scan links, the same as in mode func::

   hold/capture/FF 0.008006 ns (at least 0), u_distributor.engine_ready_seen[7]$_DFF_P_/QN to u_distributor.g_half[0].data[10]$_DFF_P_/SI
   hold/capture/FF 0.00497 ns (at least 0), u_ctrl.read_pending[1]$_SDFF_PP0_/QN to u_init.line[1][4][0]$_DFFE_PP_/SI

Setup at the top is bound by the crossings, which keep their 941 ps limit in
every mode, and at the tile by the scan outputs at half the period::

   setup/capture/SS 0.72162 ns (at least 0), u_ring.transfer_data[27]$_DFFE_PP_/QN to u_ring_core.engine_mask[0]$_SDFFE_PP1P_/D
   output_setup/capture/SS 4.6387 ns (at least 0), u_ctrl.rst$_DFF_P_/QN to scan_out[5]

Nothing failed, so no row was added to ``signoff/pending``. The crossings
check, run alone on both levels (``--only crossings``, with its own
``--out``), searched mode capture too and passed. The early run that CI
makes also passed with the new mode, on the tile's final DEF and on the
top's synthesized netlist (``--early``, with its own ``--out``).

The new mode changes three figures that the record check compares with
``runs/signoff.csv``, which this record does not change:

=============================== ========= ========= ========= =========
Figure                          tile,     tile, now top,      top, now
                                recorded            recorded
=============================== ========= ========= ========= =========
``exceptions``                  2         3         11        13
``timed_endpoints``             23,936    35,904    33,454    50,199
``excepted_endpoints``          0         0         284       378
=============================== ========= ========= ========= =========

The extra exceptions are the case analyses of the new mode files, and the
endpoints count the third mode. The next full sign-off therefore needs
``--record`` (``make signoff SIGNOFF_ARGS=--record``).

Hand-off constraints
--------------------

The plain SDC of mode capture was written at each corner and compared with
the signed-off constraints on the routed layout of each level::

   make LEVEL=sfg_tile BUILD=/var/cache/cap-build -o /var/cache/cap-build/sfg_tile/final.gds HANDOFF_SDC_MODES=capture handoff-check
   make LEVEL=sfg_top BUILD=/var/cache/cap-build -o /var/cache/cap-build/sfg_top/final.gds HANDOFF_SDC_MODES=capture handoff-check

``/var/cache/cap-build`` holds links to the final layouts and the tile's
views, and ``-o`` keeps make from looking behind them. All six comparisons
passed within the timer's precision::

   == sfg_top capture.fast
     constrained ports and endpoints: 16927 for setup, 16920 for hold
     worst setup: 835.7430 signed off, 835.7430 hand-off
     worst hold:  9.7190 signed off, 9.7190 hand-off
   HANDOFF SDC PASS
   sfg_tile: 0 of 3 hand-off constraint sets differ
   sfg_top: 0 of 3 hand-off constraint sets differ

The modes func and shift were not run again here, since their constraints and
rules did not change. The view check stays on the modes func and shift.

Scan capture check
------------------

The netlists were exported from the final layouts into the same folder, and
the check ran on them::

   make BUILD=/var/cache/cap-build LEVEL=sfg_top /var/cache/cap-build/checks/sfg_tile/netlist.v /var/cache/cap-build/checks/sfg_top/netlist.v
   make BUILD=/var/cache/cap-build LEVEL=sfg_top scan-capture

The exported netlists equal those of the release run byte for byte. The
trace found nine top flops and the tile's ``res_valid`` pin in the enable of
every engine clock gate, and the capture gave::

   tile   group   top flops res_valid  expected     flops  changed  unknown  result
   0      active  all 1     0          capture       5395     1021       96  pass
   1      own     all 0     1          capture       5395     2371      104  pass
   2      idle    all 0     0          hold          5395        0        0  pass
   ...
   top: 566 of 3753 bits changed, 0 unknown
   gate 0 enable reads: g_tile_clock[0].hold[0], ..., g_tile_clock[0].hold[4], tile_reset[0], u_distributor.ld_valid[0], u_scheduler.cmd_valid[0], u_scheduler.g_engine[0].busy, u_tile_0/res_valid
   SCAN CAPTURE PASS: 12 tiles as expected, the engine gates read the tile's res_valid

In release 1.0 a tile whose top state is idle still takes the capture edge
when its own ``res_valid`` register was loaded with 1, and the tiles whose
enable is all 0 keep every loaded bit. The unknown bits of the capturing
tiles are the lane registers that take bank read data (``frame0_value`` and
``src_value`` in tile 0), because the banks stay disabled in test mode and
their model holds no known word. The second load came through all 16 chains
unchanged. The simulation took under a minute.

The check was seen to fail on a wrong expectation. With
``SCAN_GATE_READS_TILE=0`` on the 1.0 netlist it reported 16 faults, one for
each gate whose enable reads ``res_valid`` and one for each tile of the group
own, which captured where it was expected to hold, for example::

   FAIL engine gate 0: enable reads tile outputs {u_tile_0/res_valid}, expected {}
   FAIL tile 10 (own): expected to hold, 1526 of 5395 bits changed
   SCAN CAPTURE FAIL: 16 faults

A plan without unloads, a missing plan and an invalid expectation each ended
in SCAN CAPTURE FAIL.

The 1.1 top database that stood in ``build/sfg_top_eco/final.odb`` was
checked as well, with ``SCAN_TOP_DB=build/sfg_top_eco/final.odb
SCAN_GATE_READS_TILE=0``. Its gates read 17 top flops each (the hold,
``tile_reset``, ``ld_valid``, ``busy`` and the nine bits of ``countdown``)
and no tile output, the tiles of the group own held, and the check passed.

Not run
-------

* Flat timing across the tile boundary in mode capture. Its hold paths are
  those of mode func, which flat timing passed in the release run.
* The full sign-off of either level. Only the timing group and the crossings
  check ran with the mode.
* A capture cycle on the tile alone. The check captures at the top, with the
  tile netlist in every tile.
* Timing of mode capture on the 1.1 top.
