Hand-off views and census
=========================

Every figure below comes from one clean export of commit ``d441452``, built
in a folder of its own with ``make gds abstract LEVEL=sfg_tile``, ``make gds
LEVEL=sfg_top``, ``make handoff handoff-check view-check`` at each level,
``make census`` and ``make flat-timing``. At the top, ``make handoff-check``
failed as described below and stopped that make call, so ``make view-check
LEVEL=sfg_top`` ran on its own afterwards. The hand-off SDC comparison was
read again with the comparison script of ``cf38ecd``, which differs from
``d441452`` only in how it counts an endpoint that one session does not list.
This top is not the layout that the README's sign-off figures come from
(18,382 own cells here against 33,951 there), because the clock plan and
scan stitching of the top changed in between.

Views
-----

``make handoff LEVEL=NAME`` builds the views of one level from its final
database into ``build/NAME/handoff/``, and ``make signoff`` ends with both
levels. The integration notes take this list.

============================ ============================================== =========== =========== =========================
File                         Purpose                                        Corner      Mode        Target
============================ ============================================== =========== =========== =========================
``sfg_tile.gds``             routed tile layout, for the chip's GDS merge   all         all         ``make handoff``
``sfg_tile.lef``             abstract for placement and routing above it    all         all         ``make abstract``
``sfg_tile_slow.lib``        timing model, written in its own session       slow        both        ``make abstract``
``sfg_tile_typical.lib``     timing model, written in its own session       typical     both        ``make abstract``
``sfg_tile_fast.lib``        timing model, written in its own session       fast        both        ``make abstract``
``sfg_tile.v``               routed netlist, for simulation and LVS         all         all         ``make handoff``
``sfg_tile.spef``            routed parasitics                              every       all         ``make handoff``
``sfg_tile.MODE.CORNER.sdc`` constraints in plain SDC, six files            one each    one each    ``make handoff``
``sfg_top.gds``              top layout with the twelve tiles merged        all         all         ``make gds``
``sfg_top.v``                routed netlist of the top, tiles as instances  all         all         ``make handoff``
``sfg_top.spef``             routed parasitics of the top's own nets        every       all         ``make handoff``
``sfg_top.MODE.CORNER.sdc``  constraints in plain SDC, six files            one each    one each    ``make handoff``
============================ ============================================== =========== =========== =========================

The SPEF of each level is one extraction with the platform's rules, which
hold a single set of RC values for every corner, so the same file serves
slow, typical and fast. The top's SPEF covers its own nets only. Read the
tile's SPEF at each tile instance for flat timing. The timing models are
written from ``constraints/sfg_tile.abstract.sdc``, which leaves
``scan_en`` free, so each model holds the arcs of both modes.

The banks are ``fakeram_256x64``, whose Liberty is a typical-only stand-in
used at every corner with twice the derate of the cells, and whose GDS cell
is empty. Every figure that rests on the bank model is an estimate, and the
top's GDS has no bank layout.

Hand-off constraints
--------------------

The signed-off SDCs count every port budget from ``at_mean_arrival``, which
needs the sign-off helper and the routed tree. ``scripts/handoff_sdc.tcl``
reads the signed-off SDC of one mode on the routed database at one corner,
writes it back with ``write_sdc`` and replaces each ``-reference_pin`` by
a number against the ideal clock edge. An input delay adds the reference
register's late arrival to ``-max`` and its early arrival to ``-min``. An
output delay subtracts the early arrival from ``-max`` and the late one
from ``-min``, together with the clock reconvergence credit that the timer
gave the path to that port. Those arrivals differ by corner, and a plain
SDC holds one value a port, so there is one file per mode and corner. An
integrator's timer loads the file of its analysis view as it is. Each file
begins with a comment that names the generator, the commit and the
reference register with its arrivals.

``make handoff-check`` times the routed level twice per mode and corner,
once with the signed-off SDC and once with the hand-off SDC, and compares
the slack of every port and endpoint. A slack may differ by 0.001 ps or by
two steps of the timer's single precision, whichever is larger.

======== ===== ======= ==================== ================= ================= =======
Level    Mode  Corner  Constrained (s / h)  Worst setup (ps)  Worst hold (ps)   Largest
======== ===== ======= ==================== ================= ================= =======
sfg_tile func  slow    12,817 / 12,817      +21.7770          +13.0932          0.0002
sfg_tile func  typical 12,817 / 12,817      +283.2914         +10.9754          0.0002
sfg_tile func  fast    12,817 / 12,817      +330.9017         +9.4597           0.0001
sfg_tile shift slow    12,817 / 12,817      +4,746.0449       +13.0932          0.0020
sfg_tile shift typical 12,817 / 12,817      +4,814.3647       +10.9754          0.0010
sfg_tile shift fast    12,817 / 12,817      +4,860.4019       +9.4597           0.0010
sfg_top  func  slow    16,867 / 16,860      +87.7368          +18.7135          0.0005
sfg_top  func  typical 16,867 / 16,860      +215.6667         +17.0639          0.0005
sfg_top  func  fast    16,867 / 16,860      +273.7620         +5.4972           0.0005
sfg_top  shift slow    16,807 / 16,800      +582.9075         +18.7135          0.0010
sfg_top  shift typical 16,807 / 16,800      +703.2767         +17.0639          0.0010
sfg_top  shift fast    16,807 / 16,800      +767.1469         +5.4972           0.0019
======== ===== ======= ==================== ================= ================= =======

Worst slacks are those of the signed-off SDC. The hand-off SDC gives the
same figures to the fourth decimal, except the tile's shift-mode setup at
the slow corner (+4,746.0454). Every set passes. The first top comparison
failed on 32 unread stream inputs (``s_axis_tdata`` upper lane bits), which
the timer lists as endpoints with the signed-off SDC only, unconstrained in
both sessions. The script now counts a missing entry as unconstrained.

To see the check fail, the line ``set_input_delay 679.6003 ... -max ...
[get_ports {ld_valid}]`` was removed from the tile's func slow SDC. The
comparison then reported 24 faults and exited 1::

   FAIL end u_ctrl.ld_valid_q$_DFF_P_/D max: slack 360.3422 signed off, INF with the hand-off constraints
   FAIL port ld_valid max: slack 281.0061 signed off, INF with the hand-off constraints
   HANDOFF SDC FAIL: 24 faults

Tile views against the tile
---------------------------

``make view-check LEVEL=sfg_tile`` times, at each corner and in sessions of
their own, the routed tile and a wrapper around its timing model, both
with ``constraints/sfg_tile.abstract.sdc``. The table gives the port slack
of the model less that of the tile in picoseconds, so a positive figure is
an optimistic view. The clock port is left out because its slack in the
tile is that of internal paths.

======= ============================ ===== ===== =====
Corner  Class                        Ports Least Most
======= ============================ ===== ===== =====
slow    input setup                  419   -0.02 +0.00
slow    input hold                   419   -0.00 +0.00
slow    output, late clock-to-output 420   -0.56 +0.38
slow    output, early                420   -0.64 +0.00
typical input setup                  419   -0.02 +0.00
typical input hold                   419   -0.00 +0.00
typical output, late clock-to-output 420   -0.54 +0.23
typical output, early                420   -0.41 +0.00
fast    input setup                  419   -0.08 +0.00
fast    input hold                   419   -0.00 +0.01
fast    output, late clock-to-output 420   -0.41 +0.13
fast    output, early                420   -0.28 +0.00
======= ============================ ===== ===== =====

Every model stays within 0.64 ps of its tile, so neither
``flow/common/abstract.tcl`` nor the view SDC was changed.

Top on the views against flat timing
------------------------------------

``make flat-timing`` on this build gave:

====== ===== ======== ========= ========= ==========
Corner Mode  Flat WNS Views WNS Flat hold Views hold
====== ===== ======== ========= ========= ==========
slow   func  +21.8    +87.7     +19.2     +18.7
slow   shift +582.9   +582.9    +19.2     +18.7
fast   func  +238.9   +273.8    -13.9     +5.5
fast   shift +767.1   +767.1    -13.9     +5.5
====== ===== ======== ========= ========= ==========

These worst slacks do not compare the views. The flat setup figure at the
slow corner is a path inside a tile, which the tile's own sign-off times
and a view hides. The flat hold miss is on the input stream, whose budget
counts from a flat mean arrival that includes the tile registers, 18.6 ps
ahead of the top's at the fast corner. That miss stands in
``signoff/pending``.

``make view-check LEVEL=sfg_top`` compares the paths that cross the tile
boundary instead. It takes the slack at every top pin on a net to a tile
pin, other than the clock, flat and on the views, at the slow and fast
corners. The table gives the views' slack less the flat slack in mode func
(shift gives the same figures on fewer output pins). The check fails at
every corner, because the views differ from flat by up to 7.0 ps:

====== ============================ ===== ===== =====
Corner Class                        Pins  Least Most
====== ============================ ===== ===== =====
slow   input setup                  4,138 -6.98 +1.81
slow   input hold                   4,138 -2.23 +5.87
slow   output, late clock-to-output 5,047 -4.75 -0.15
slow   output, early                5,047 -0.72 +2.76
fast   input setup                  4,138 -6.46 +1.62
fast   input hold                   4,138 -1.95 +5.28
fast   output, late clock-to-output 5,047 -2.52 +3.52
fast   output, early                5,047 -1.74 +1.65
====== ============================ ===== ===== =====

The worst pins are slew buffers on the broadcast of the settings and the
window (``load_slew6684``). On an earlier build in the shared work tree
(HEAD ``ada4714``, a top with 33,951 own cells, figures within a picosecond
of these) one such path was read in detail. There ``load_slew15353/Y``
drives ``cfg_clamp_hi[0]`` of ``u_tile_2``, and its driver ``_17756_``
also drives the same pin of a second tile directly. On the views that
inverter takes 32.00 ps and the buffer 64.02 ps, against 28.15 ps and
61.01 ps flat. The model gives each input one lumped pin capacitance,
whereas flat timing sees the tile's own port wire as resistance and
capacitance behind the pin, which shields part of it. Data therefore
reaches a tile later on the views, which is pessimistic for setup and
optimistic for hold by up to 5.9 ps. The comparison of one tile with its
model cannot see this, because both drive their inputs without a driving
cell.

This is a limit of a Liberty pin capacitance, and the view was not changed.
It stays open and is the next work on the views. Hold at the boundary keeps
+5.5 ps on the views at the fast corner, and the tile is closed with 10 ps
of hold margin (``HOLD_SLACK_MARGIN``), so no boundary path is known to
fail flat. That has not been shown path by path.

Clock gating and threshold census
---------------------------------

``make census`` counts the flops of each level's final database and walks
each flop's clock net up through buffers and inverters to a clock gate or
a port. A tile's flops count as gated when the top gates that tile's clock
pin. In this build none of the twelve tile clock pins is gated at the top.
Cells are standard cells without taps, fill and decap, and the SLVT share
is given by count and by area.

============================ ====== ====== ======= ======= ======== ====== ======
Scope                        Flops  Gated  Gated   Cells   Area um2 SLVT   SLVT
                                                                    count  area
============================ ====== ====== ======= ======= ======== ====== ======
tile ``sfg_tile``            5,395  5,371  99.6%   21,802  3,593.7  0.0%   0.0%
top ``sfg_top``, own cells   3,703  3,553  95.9%   18,382  2,756.0  0.0%   0.0%
block, 12 tiles and the top  68,443 68,005 99.4%   280,006 45,880.1 0.0%   0.0%
============================ ====== ====== ======= ======= ======== ====== ======

The block meets both targets (92% gated at least, 35% SLVT at most). The
census was seen to fail on a tile count with its last line cut off
(``CENSUS FAIL: ... is cut short``), on a count line with an extra word
(``can't parse 'flops 3703 gated 3553 extra'``) and on a missing database
(``final.odb does not exist``).

Not run
-------

No sign-off run of the hand-off views themselves was made, and the boundary
comparison was not repeated with a driving cell on the tile's inputs. The hand-off sessions extract
parasitics with the flow's extraction, not the sign-off command's, so their
clock arrivals can differ slightly from those that the sign-off command
computes on the same layout.
