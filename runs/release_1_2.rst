Release run of release 1.2
==========================

This record is the full rebuild of release 1.2 from an empty build folder,
in a fresh clone at the default of four cores. ``make signoff`` ran on the
release commit ``ad075e0``. It built and signed off release 1.0, applied the
ECO of release 1.1 and signed it off, and ended with ``2 steps failed``, the
two view checks of the open row. Its grade steps did not run: the list that
held them was expanded before it was defined, so it was empty. ``2d2b3a1``
moves the definition, changes nothing else, and the same clone was brought
to it. The grade's steps were then run in that clone from the same build
folder: ``make grade``, the two grade sign-offs, ``make grade-handoff``,
``make grade-checks``, the grade report and ``make grade-power``, with the
checks and power beside the sign-offs. ``make grade`` and ``make eco`` had
also been started beside ``make signoff`` to build those levels ahead, and
``make signoff`` found the ECO up to date. Each level was built once. The
grade's tile and top DEF equal those of the working build byte for byte.

Verdicts
--------

================================== ============================================================
Step                               Result
================================== ============================================================
1.0 tile sign-off                  SIGNOFF PASS, 27 passed, record compared
1.0 top sign-off                   SIGNOFF PASS, 29 passed, record compared
ECO top sign-off (release 1.1)     SIGNOFF PASS, 30 passed, frozen, goals, levels and record
grade tile sign-off                SIGNOFF PASS, 28 passed, record 22 of 22
grade top sign-off                 SIGNOFF PASS, 30 passed, frozen, levels, record 24 of 24
own checks, 1.0, ECO and grade     scan shift (8 and 16 chains), capture, four-state, flat
                                   timing and census pass
bank leads, engine gates and       pass at both corners on the grade top
channel clocks
power loads                        POWER PASS for 1.0, ECO top and grade
hand-off views, 1.0 and ECO        built, 27 plain SDC comparisons pass
hand-off views, grade              built, tile 9 of 9 and top 6 of 9 plain SDC comparisons
                                   pass, both LEF checks pass
view check, every top              fail, the open row of ``signoff/pending``
plain SDC of the grade top         fail on ``s_axis_tready``, the open row ``handoff-check``
================================== ============================================================

Grade figures
-------------

====================================== ================== ==================
Figure                                 ``sfg_tile_1200``  ``sfg_top_1200``
====================================== ================== ==================
setup, slow corner, 833 ps             +37.2 ps           +47.2 ps
hold                                   +8.0 ps            +12.2 ps
latency, spread, peak rate             1,899, 0, 160      1,899, 0, 160
IR drop                                0.23%              0.95%
power, full, half, idle                74.64 mW block, 50.7%, 2.9%
SLVT cells                             4.2%               7.6% (block 4.4%)
====================================== ================== ==================

The grade power loads are the runs of release 1.1 at 833 ps, one window every
205 and 410 cycles and idle. Every figure equals the working build's
(``runs/grade_closure.rst``, ``runs/grade_paths.rst``).
