Closing rebuild
===============

This record is the full rebuild of ``e680f74`` from an empty build folder, in
a fresh clone, with ``make signoff SIGNOFF_ARGS=--record`` at the default of
four cores. It is the first rebuild with the engine clock gates, the low
threshold trees of both levels, the tile's bank budgets derived from the lead
window and the slew repair after global routing (``runs/top_clock_plan.rst``
and the reviews of both clock changes in ``doc/design_review.rst``). Both
sign-off runs wrote their figures into ``runs/signoff.csv``, which was
committed as ``e1ead70``.

Levels
------

==================== ================= =================
Figure               ``sfg_tile``      ``sfg_top``
==================== ================= =================
sign-off verdict     SIGNOFF PASS      SIGNOFF PASS
stage                GDS               GDS
setup, worst (SS)    +27.6 ps          +43.5 ps
setup, total         0                 0
hold, worst          +5.0 ps           +8.0 ps
global route         no edge over its  no edge short of free
                     tracks (86% at    tracks (123% of what
                     the tightest)     detailed routing fills
                                       at the tightest, 0.4%
                                       of the die over 100%)
router markers       0                 0
DRC deck, rules      258, pass         258, pass
die                  47.52 x 129.6 um  550.8 x 275.4 um
die area, goal       6,158.6 um2,      151,690 um2,
                     at most 6,160     at most 151,700
cell area            3,675.6 um2       2,632.5 um2 own
synthesized cells    18,487            8,448 own
placed cells         22,400            17,739 own
hold buffers         999               3,461
static IR drop       0.18% (1%)        0.96% (2%)
power, full load     5.005 mW          305.8 mW with banks
==================== ================= =================

Setup totals are zero because no end misses. Placed cells are standard cells
without taps, fill and decap, and the top's count leaves out its tiles and
banks. Hold buffers are the cells that the hold repairs name ``hold*`` and
``port_hold*`` in the final DEF. The top's worst setup path runs from ``s_axis_tvalid`` to the
distributor's ready register, and its worst hold is at the fast corner on a
scan link between two distributor flops.

The clock step of the top reported::

   Clock with banks, slow: top flops 605.6 ps, tile flops -0.8 ps (-11.3 to +17.2), banks -87.4 ps (-111.8 to -66.2)
   Clock with banks, fast: top flops 350.2 ps, tile flops -2.0 ps (-10.6 to +11.8), banks -46.1 ps (-69.6 to -19.3)

Own checks
----------

============================== ================================================================
Check                          Result
============================== ================================================================
scan shift, 8 tile chains      pass, 674 or 675 flops, 128 bits each, none unknown or wrong
scan shift, 16 top chains      pass, 128 bits each, none unknown or wrong
four-state, top                pass, 2,126 core and 197 ring cycles, no unknown control output
flat timing                    fail at the slow corner in mode func, -136.2 ps flat
census                         pass, 99.6% of the block's 68,503 flops gated, no SLVT cell
============================== ================================================================

The flat timing miss was the scan link from tile 5 to tile 7, which ends on a
flop's scan input inside tile 7. The exception of mode func named the tile
scan inputs as ends, which holds on the tile's view but not in the flat
netlist, where they are hierarchical pins. Named as points on the way
(``57dc455``), the exception holds in both. On the same layout, the sign-off
command's slack and exception checks gave the recorded figures again (setup
+43.5 ps, 11 exceptions over 284 ends), and ``make flat-timing`` passed::

   corner mode     flat WNS  views WNS  flat hold views hold
   slow   func         20.2       39.3       29.9       29.9
   slow   shift       719.1      719.1       29.9       29.9
   fast   func        246.8      253.8        5.1        9.7
   fast   shift       835.7      835.7        5.1        9.7
   corner mode    tile regs   top regs   tile-top
   slow   func        584.4      584.1        0.3
   fast   func        334.4      338.8       -4.4
   FLAT TIMING PASS

Those two reruns ran on a second build of the same flow files, which gave
the same sign-off figures to the last digit.
