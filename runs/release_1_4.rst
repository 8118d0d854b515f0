Release run of release 1.4
==========================

This record is the release run of release 1.4: one ``make signoff`` of the
release commit ``4e6cdf5`` (tag ``v1.4``) in a fresh clone, with an empty
build folder, at the default of four cores for every layout step, and
nothing run by hand. It built and signed off both levels of release 1.0,
applied the ECO of release 1.1 and signed it off, built and signed off both
levels of the 1.2 GHz grade (release 1.2), both low-power levels (release
1.3) and both levels of the spare-cell base (release 1.4), made the metal
revision of the base top and signed it off, and ran every own check, power
load and hand-off step of the five releases. The run started at 23:28 and
ended at 02:54 UTC (206 minutes), with ``8 steps failed``: the
steps that hold the three open rows of ``signoff/pending``.

A first run of ``0cb0f54`` was stopped after two hours. Its spare-cell
stream reached the hand-off LEF check of the base top before the base
stream had built the ECO top of release 1.1, which the check then named as
its reference, so the check failed on a missing file. The check now takes
the routed 1.0 top, which ``make signoff`` builds before its streams start
and whose footprint and pins the ECO top keeps (``4e6cdf5``). Both
references gave PASS for the grade, low-power and spare-cell tops in the
working build.

Every level was built once. The routed DEF of each of the ten levels
equals, byte for byte, the one of the working build at ``69fe02e`` from
which the figures of ``runs/spare_base.rst`` were taken, and the layouts of
releases 1.0 to 1.3 are those of their release runs.

Verdicts
--------

=================================== =========================================================
Configuration or step               Result
=================================== =========================================================
``sfg_tile`` (1.0)                  SIGNOFF PASS, 27 passed
``sfg_top`` (1.0)                   SIGNOFF PASS, 29 passed
``sfg_top_eco`` (1.1)               SIGNOFF PASS, 30 passed
``sfg_tile_1200`` (1.2)             SIGNOFF PASS, 28 passed
``sfg_top_1200`` (1.2)              SIGNOFF PASS, 30 passed
``sfg_tile_lp`` (1.3)               SIGNOFF PASS, 28 passed
``sfg_top_lp`` (1.3)                SIGNOFF PASS, 30 passed
``sfg_tile_spare`` (1.4 base)       SIGNOFF PASS, 28 passed
``sfg_top_spare`` (1.4 base)        SIGNOFF PASS, 30 passed
``sfg_top_metal`` (1.4 metal)       SIGNOFF PASS, 30 passed
spare report, base and metal        pass: 20 groups in the tile, 39 at the top, no fault;
                                    the metal revision's 6 used cells as the ECO lists
own checks, all five releases       scan shift (8 tile and 16 top chains), scan capture,
                                    four-state, flat timing and census pass for 1.0, the
                                    ECO top, the grade, the low-power build, the base and
                                    the metal revision
clock reports, grade, low-power,    bank leads and engine gates pass at both corners;
base and metal                      channel clocks pass for the grade and the low-power
                                    top, and fail at the slow corner for the base and the
                                    metal revision (below)
power loads                         POWER PASS for 1.0, the ECO top, the grade, the
                                    low-power build, the base and the metal revision
hand-off views, every release       built; plain SDC comparisons pass at every level but
                                    the grade top; every LEF check passes
view check, every top               fail, the open row ``view-check``
plain SDC of the grade top          fail on ``s_axis_tready``, the open row
                                    ``handoff-check``
channel clocks, base and metal      fail at the slow corner, the open row ``channel-clocks``
=================================== =========================================================

The eight failed steps are ``make handoff handoff-check view-check
LEVEL=sfg_top`` (1.0), ``make eco-handoff``, ``make grade-handoff``, ``make
lp-handoff``, ``make spare-handoff`` and ``make metal-handoff`` (the view
check of each top, and for the grade top the plain SDC check as well), and
``make spare-checks`` and ``make metal-checks`` (channel clocks at the slow
corner). In each of them every other check passed: the spare report, scan,
four-state, flat timing, census, bank leads and engine gates, and every LEF
comparison. Every tile's view check passes.

The lock check is not applicable in a clone outside the project's folder,
and ``signoff lock`` in the project at the same commit gives LOCK PASS. The
sign-offs were run without ``--record``, and the record check compares each
level with ``runs/signoff.csv``.

Excerpt of the log::

    SIGNOFF PASS sfg_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sfg_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sfg_tile_1200: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top_1200: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sfg_tile_lp: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top_lp: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sfg_tile_spare: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sfg_top_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS sfg_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
    Channel clocks, slow: FAIL offsets beyond 30.0 ps (worst 30.2 ps) in tile 5 2 registers, ... tile 8 2 registers ...
    Channel clocks, fast: PASS 12 tiles, every port register within 30.0 ps of its channel registers at midway arrivals (worst 18.7 ps)
    steps failed: 0 first, 2 in releases 1.0 and 1.1, 1 in 1.2, 1 in 1.3, 4 in 1.4
    8 steps failed

The first channel-clock pair of lines is the base top's. The metal
revision's slow line reads ``worst 33.9 ps`` and names tile 11 beside tiles
5 and 8.

Release 1.4 figures
-------------------

Release 1.3's column is its release run at ``037fc90``
(``runs/release_1_3.rst``). Setup and hold are the sign-off command's worst
slack, area its cell area, hold buffers the count of ``make
spare-hold-report`` and ``make metal-hold-report``, and power that of the
standard cells at the typical corner from ``make spare-power`` and ``make
metal-power``.

=============================== ============ ============ ============ ============ ============
Figure                          Tile 1.3     Tile base    Top 1.3      Top base     Top metal
=============================== ============ ============ ============ ============ ============
sign-off                        SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS SIGNOFF PASS
setup, slow corner              +35.6 ps     +36.2 ps     +71.8 ps     +61.6 ps     +61.6 ps
hold                            +10.1 ps     +2.0 ps      +7.1 ps      +6.9 ps      +6.9 ps
cell area (um2)                 3,373.5      3,421.9      2,305.5      2,385.4      2,385.4
placed cells                    20,239       20,617       14,015       14,721       14,721
hold buffers                    335          292          704          707          707
power, full load (mW)           4.135        4.185        5.788        6.030        6.031
flops behind clock gates        99.6%        98.8%        90.6% own    88.8% own    88.8% own
spare groups, cells             --           20, 280      --           39, 546      39, 546
flat timing, setup and hold     --           --           +29.9, +8.1  +31.7, +3.2  +31.7, +3.2
bank leads, fast corner         --           --           55.1 to      52.7 to      52.2 to
                                                          75.8 ps      74.7 ps      74.7 ps
channel clocks, slow and fast   --           --           26.7, 27.1   30.2, 18.7   33.9, 18.7
cells added, removed, moved,    --           --           --           --           0, 0, 0, 0
resized
nets routed again               --           --           --           --           12
=============================== ============ ============ ============ ============ ============

Power loads of the block (12 tiles and the top's own cells), standard cells:

============ ============ ============ ============ ============
Load         Block 1.3    Base         Metal        Ratio, metal
============ ============ ============ ============ ============
full load    55.410 mW    56.245 mW    56.246 mW    100%
half rate    28.088 mW    28.640 mW    28.640 mW    50.9%
idle         1.770 mW     2.045 mW     2.045 mW     3.6%
============ ============ ============ ============ ============

The block's flops behind clock gates are 99.4% for both the base and the
metal revision (the tile's are counted through its engine gate), and no
level holds an SLVT cell. The spare report gives 20 groups in the tile
(``back`` 9, ``resid`` 5, ``init`` 4, ``ctrl`` 2; 35.0 um2, 1.02%, farthest
logic cell 15.1 um) and 39 at the top (``merge`` 19, ``distributor`` 12,
``scheduler`` 3, ``ring`` 2, ``ring_core`` 1, ``channel`` 1, ``merge_out``
1; 68.2 um2, 2.86%, 26.2 um).

The metal revision used 6 cells of ``spare_merge_out_0`` and changed 12
nets::

    ECO: 6 spare cells used, 12 nets changed
    ECO route: 23294 nets held with 412705 shapes, 12 changed nets and 0 nets beside the used spare cells to route
    ECO route: 12 nets routed, no violation

The flag's timing (``make metal-timing``, mode func):

=========================== ============ ============
Path                        Slow corner  Fast corner
=========================== ============ ============
D path, setup               +139.0 ps    +521.7 ps
D path, hold                +127.6 ps    +54.3 ps
port path, setup            +233.1 ps    +365.7 ps
port path, hold             +142.6 ps    +76.7 ps
=========================== ============ ============

The view checks of the base top and the metal revision fail alike, by 4.20
ps for input setup and 3.52 ps for clock-to-output in mode shift at the
slow corner, and 5.45 ps for both at the fast corner.

Other releases
--------------

The 1.0, ECO, grade and low-power figures equal those of
``runs/release_1_3.rst``: power loads 65.941 mW (1.0), 66.021 mW (ECO),
74.641 mW (grade) and 55.410 mW (low-power) at full load, with half rate
50.5%, 50.5%, 50.7% and 50.7% and idle 2.4%, 2.4%, 2.9% and 3.2%. Nothing
was recorded in this run.
