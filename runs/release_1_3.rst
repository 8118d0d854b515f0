Release run of release 1.3
==========================

This record is the release run of release 1.3: one ``make signoff`` of the
release commit ``037fc90`` (tag ``v1.3``) in a fresh clone, with an empty
build folder, at the default of four cores, and nothing run by hand. It
built and signed off both levels of release 1.0, applied the ECO of release
1.1 and signed it off, built and signed off both levels of the 1.2 GHz grade
(release 1.2) and both low-power levels (release 1.3), and ran every own
check, power load and hand-off step of the four releases. The run started at
10:00 and ended at 13:32 UTC (212 minutes), with ``4 steps failed``, the
four steps that hold the open rows of ``signoff/pending``.

Every level was built once. The routed DEF of each of the seven levels
equals, byte for byte, the one of the working build from which the figures
of ``runs/lp_recovery.rst`` (run 18), ``runs/release_1_2.rst`` and
``runs/eco.rst`` were taken.

Verdicts
--------

=================================== =========================================================
Configuration or step               Result
=================================== =========================================================
``sfg_tile`` (1.0)                  SIGNOFF PASS, 27 passed, record 22 of 22
``sfg_top`` (1.0)                   SIGNOFF PASS, 29 passed, levels, goals, record 24 of 24
``sfg_top_eco`` (1.1)               SIGNOFF PASS, 30 passed, frozen, goals, levels,
                                    record 24 of 24
``sfg_tile_1200`` (1.2)             SIGNOFF PASS, 28 passed, frozen, record 22 of 22
``sfg_top_1200`` (1.2)              SIGNOFF PASS, 30 passed, frozen, levels, record 24 of 24
``sfg_tile_lp`` (1.3)               SIGNOFF PASS, 28 passed, frozen, goals 3 of 3,
                                    record 22 of 22
``sfg_top_lp`` (1.3)                SIGNOFF PASS, 30 passed, frozen, levels, goals 6 of 6,
                                    record 24 of 24
own checks, all four releases       scan shift (8 tile and 16 top chains), scan capture,
                                    four-state, flat timing and census pass for 1.0, the
                                    ECO top, the grade and the low-power build
clock reports, grade and            bank leads, engine gates and channel clocks pass at both
low-power top                       corners
low-power clock gate cells          pass, every RTL clock gate ``ICGx1_ASAP7_75t_R`` at both
                                    levels
power loads                         POWER PASS for 1.0, the ECO top, the grade and the
                                    low-power build; power groups pass at both low-power
                                    levels
hand-off views, 1.0, ECO, grade,    built; plain SDC comparisons pass at every level but the
low-power                           grade top (6 of 9); every LEF check passes
view check, every top               fail, the open row ``view-check`` of ``signoff/pending``
plain SDC of the grade top          fail on ``s_axis_tready``, the open row ``handoff-check``
=================================== =========================================================

The four failed steps are ``make handoff handoff-check view-check
LEVEL=sfg_top`` (1.0), ``make eco-handoff``, ``make grade-handoff`` and
``make lp-handoff``. Every tile's view check passes. The lock check is not
applicable in a clone outside the project's folder, and ``signoff lock`` in
the project at the same commit gives LOCK PASS.

Excerpt of the log::

    SIGNOFF PASS sfg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sfg_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sfg_tile_1200: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sfg_tile_lp: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
    4 steps failed
    real	212m30.981s

Low-power figures
-----------------

======================================== ================ ================
Figure                                   ``sfg_tile_lp``  ``sfg_top_lp``
======================================== ================ ================
setup, worst, slow corner, 941 ps        +35.6 ps         +71.8 ps
hold, worst                              +10.1 ps         +7.1 ps
timed endpoints, three modes             34,020           50,127
cell area                                3,373.5 um2      2,305.5 um2 own
placed cells                             20,239           14,015 own
synthesized cells                        18,131           8,493 own
hold buffers                             335              704 (one at a port)
SLVT cells                               0.0%             0.0%
flops behind clock gates                 99.6%            90.6% own, 99.5% of
                                                          the block
power, full load                         4.135 mW         5.788 mW own
latency, spread, peak rate               1,899, 0, 160    1,899, 0, 160
flat timing, setup and hold              --               +29.9 ps, +8.1 ps
bank leads, slow and fast                --               104.3 to 141.2 ps,
                                                          55.1 to 75.8 ps
engine gates, worst, slow and fast       --               23.3 ps, 25.7 ps
channel clocks, worst, slow and fast     --               26.7 ps, 27.1 ps
======================================== ================ ================

Power loads of the block (12 tiles and the top's own cells), standard cells:

============ ========= ============ ========== ======
Load         tile mW   top own mW   block mW   ratio
============ ========= ============ ========== ======
full load    4.135     5.788        55.410     100%
half rate    2.034     3.685        28.088     50.7%
idle         0.010     1.650        1.770      3.2%
============ ========= ============ ========== ======

Power by group at full load (``make power-groups``):

================ ============ ============ ============ ============
Group            tile mW      tile share   top own mW   top share
================ ============ ============ ============ ============
clock network    0.920        22.2%        3.366        58.1%
registers        2.029        49.1%        1.293        22.3%
combinational    1.172        28.3%        1.061        18.3%
hold buffers     0.014        0.3%         0.069        1.2%
================ ============ ============ ============ ============

The view check of the low-power top fails in three of its four comparisons:
late clock-to-output 3.40 ps pessimistic at the data input of the top
register ``u_merge.g_tile[3].held[39]``, which tile 3's output drives with no
cell between, at the slow corner in modes func and shift (515.3 against
518.7 ps of setup slack), and 7.32 ps in mode shift at the fast corner on
the scan path from tile 6's ``scan_out`` to tile 8's ``scan_in``. These are
the kinds of pin at which release 1.0's two terms were traced
(``runs/view_check.rst``): a tile's scan input into flops whose data input
the top ties low, and the load at a tile's outputs. The low-power figures
were not traced further, so their causes are not shown.

Other releases
--------------

The 1.0, ECO and grade figures equal those of ``runs/release_1_2.rst``:
power loads 65.94 mW (1.0), 66.02 mW (ECO) and 74.64 mW (grade) at full
load, with half rate 50.5%, 50.5% and 50.7% and idle 2.4%, 2.4% and 2.9%;
bank leads of the grade top 92.7 to 129.0 ps slow and 48.4 to 65.5 ps fast.
Nothing was recorded in this run.
