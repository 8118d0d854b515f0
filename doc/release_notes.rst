Release notes
=============

Release 1.0
-----------

Release 1.0 of Sackville-SFG is the commit tagged ``v1.0``. It holds the RTL of
the subframe generator, its reference model and testbench, the constraints
and layout scripts of the engine tile ``sfg_tile`` and the top ``sfg_top``,
and the scripts that rebuild and sign off both levels and write their
hand-off views. ``make signoff`` rebuilds everything from an empty build
folder.

Sign-off
~~~~~~~~

========================== =================== =================== ==========================
Item                       ``sfg_tile``        ``sfg_top``         Run
========================== =================== =================== ==========================
sign-off command           SIGNOFF PASS        SIGNOFF PASS        closing rebuild of
                                                                   ``e680f74``
setup, worst, slow corner  +27.6 ps            +43.5 ps            closing rebuild
hold, worst                +5.0 ps             +8.0 ps             closing rebuild
static IR drop             0.18% of 1%         0.96% of 2%         closing rebuild
scan shift                 8 chains pass       16 chains pass      closing rebuild
four-state check           --                  pass                closing rebuild
flat timing                --                  pass                ``57dc455``, closing
                                                                   layout
census                     pass, whole block   pass, whole block   closing rebuild
power loads                pass, whole block   pass, whole block   closing rebuild
tile views against flat    --                  open, one net       closing rebuild
========================== =================== =================== ==========================

The release run, a full rebuild of the release commit, reproduced every
figure of this table and is recorded in ``runs/release.rst``. Its flat
timing passed on the release layout.

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each engine's tile and banks stop their clock at a gate of the top while
  the engine holds no window, which took idle power from 15.5% to 2.4%
  of full load.
* Both levels build their clock trees from the same low threshold buffers,
  and each tile's banks hang on a branch fed at that tile's clock pin, which
  took the top's hold buffers from about 15,200 to about 3,500 and brought
  tile and top registers within 5 ps of each other at both corners.
* The minimum core reset is seven cycles, derived from the reset path to the
  tile registers, and the ring scan chain ends on a register with a reset
  value, so the four-state check passes.
* The tile's bank budgets follow from the lead window of the bank clocks.
* The testbench checks every bank's chip enable and the engines' gated
  clocks cycle by cycle, starts from a random register state, and steps a
  core reset through every cycle of a settings transfer.

Hand-off
~~~~~~~~

``make handoff LEVEL=sfg_tile`` and ``make handoff LEVEL=sfg_top`` write the
views into ``build/<level>/handoff``: the tile's LEF, its timing views at the
slow, typical and fast corners, both levels' GDS (the top's with the twelve
tiles merged), netlists, parasitics, and plain SDC files of each mode and
corner. The integration notes (Integration, Hand-off files) list every file.
The bank macro is a typical-only stand-in, so every figure that rests on it
is an estimate.

Open items
~~~~~~~~~~

* ``view-check``: on the tile boundary, the top timed on the tile's views
  differs from flat timing by more than 3 ps at a few nets, by up to 7.7 ps,
  always on the pessimistic side for setup (``signoff/pending``).
* The findings of the readings of both clock changes that are marked open in
  ``doc/design_review.rst``, among them a bank lead window that is applied to
  each tile's mean at placement estimates, and an engine gate hold that
  nothing checks in simulation.
* The surviving mutants listed in the verification plan (Known misses).
* Capture mode (``test_mode`` 1, ``scan_en`` 0) is not timed.
