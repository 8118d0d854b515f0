Release run of release 1.1
==========================

This record is the full rebuild of release 1.1 (``9f37082``) from an empty
build folder, in a fresh clone, with ``make signoff`` at the default of four
cores. It built both levels of release 1.0, applied the ECO of release 1.1 to
the routed 1.0 top, and signed off all three. The whole run took 64 minutes.
Every stage ran once; the log shows no level built twice.

Verdicts
--------

================================== ============================================================
Step                               Result
================================== ============================================================
tile sign-off                      SIGNOFF PASS, 27 passed, record compared
1.0 top sign-off                   SIGNOFF PASS, 29 passed, levels and record compared
ECO top sign-off                   SIGNOFF PASS, 30 passed, frozen, goals, levels and record
scan shift and capture, 1.0        pass, 8 tile and 16 top chains, capture as expected with the
                                   gates reading ``res_valid``
four-state, flat timing, census,   pass, 1.0 top
power loads, 1.0
ECO own checks                     scan shift and capture (gates read top flops only), four-state,
                                   flat timing and census pass
ECO power loads                    POWER PASS
hand-off views and plain SDC       views built, 27 plain SDC comparisons pass
view check, 1.0 and ECO top        fail, the open row of ``signoff/pending``
================================== ============================================================

``make signoff`` ended with ``2 steps failed``, the two steps that run the
view check of the 1.0 top and of the ECO top. Both failed on the figures of
the pending row (7.70 ps at ``load_slew2310/Y``, 4.76 ps at ``hold7347/A``,
4.13 ps at ``load_slew4497/Y`` in mode shift), whose causes are traced in
``runs/view_check.rst``.

Figures
-------

Every recorded figure of the three configurations came out within the record
check's bounds, and the ones below equal those of ``runs/eco.rst`` and of
the closing rebuild of 1.0.

===================================== ============ ============ ============
Figure                                tile         1.0 top      ECO top
===================================== ============ ============ ============
setup, worst, slow corner             +27.6 ps     +43.5 ps     +36.8 ps
hold, worst                           +5.0 ps      +8.0 ps      +7.8 ps
hold, mode capture, fast corner       +5.0 ps      +8.0 ps      +7.8 ps
timed endpoints, three modes          35,904       50,199       50,199
static IR drop                        0.18%        0.96%        0.96%
power with banks and tiles            5.005 mW     305.8 mW     306.0 mW
placed cells, own                     22,400       17,727       18,599
cells added, removed, moved           --           --           872, 0, 0
nets rerouted                         --           --           2,345
flat timing, setup and hold           --           +20.2, +5.1  +14.4, +5.1
standard cells, full, half, idle      --           65.94 mW,    66.02 mW,
                                                   50.5%, 2.4%  50.5%, 2.4%
flops behind clock gates, block       --           99.6%        99.6%
===================================== ============ ============ ============

The lock check is not applicable in a clone outside the project's own
folder, and was run in the project at the same commit (``signoff lock``,
LOCK PASS). Nothing was recorded in this run.
