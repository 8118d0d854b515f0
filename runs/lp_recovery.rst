Release 1.3 recovery
====================

Both low-power levels are built in full from the patched copy of release 1.1
(``make lp``) with the pins, outline, floorplan, macro placement and grid of
release 1.0, and closed at 941 ps. This record lists each run that decided
something, with its cause, fix and figures. Trials ran in build folders of
their own (``BUILD=/var/cache/exp/NAME``, with ``-D lp_build=`` for the
sign-off command's power check), from the working tree between the commits
named. Setup slack is the flow's final report at the slow corner unless a
line says sign-off. Hold buffers are the grade report's count on the routed
level (``make lp-report``), area the standard cells' (the sign-off's
``cell_area_um2``), and power the sign-off command's power check on the
workload run at the typical corner.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 5 30 25 25 15

   * - Run
     - Change
     - Tile
     - Top
     - Decided
   * - 1
     - first build: the 1.1 function with the 1.0 scripts (working tree at ``ebe30c3``)
     - the 1.0 tile cell for cell: 5.006 mW, 3,675.6 um2, 999 hold buffers
     - 5.889 mW, 2,562.0 um2, 2,548 hold buffers, +85.5 ps
     - the baseline
   * - 2
     - tile leaves at 60, 80 and 100 ps slew; at 80 ps with a skew bound of
       15 ps
     - 929 tree buffers fall to 392, 159 and 152; with the bound 924 and an
       insertion of 302 to 316 ps. Routed at 80 ps: 4.708 mW, 3,565.4 um2,
       935 hold buffers
     - --
     - 80 ps, no tight skew bound
   * - 3
     - tile clock gates of at most 16, 32 and 64 bits
     - 306 gates: 4.293 mW, 848 hold buffers, 3,485.0 um2; 162 gates:
       4.166 mW, 675, 3,395.2 um2; 88 gates: 362 tree buffers and 561 hold
       buffers after the tree, not carried further
     - --
     - 32 bits
   * - 4
     - tile scan order after the tree: by the tree within each chain, leaf
       by leaf, by the tree with loads in space, by the tree across chains
     - scan hold buffers 278 fall to 30, 159, --, 26; chain wire 9.8 mm
       becomes 17.3 mm leaf by leaf, 28.5 mm and 21.8 mm by the tree;
       across chains 4.135 mW, 693 hold buffers
     - --
     - by the tree across chains
   * - 5
     - bank lead floor 40 ps, request budget -20 ps
     - bank input buffers 269 fall to 0: 508 hold buffers, 3,396.2 um2,
       4.131 mW
     - --
     - kept
   * - 6
     - top with 32-bit gates and its scan runs by the tree, or leaf by leaf
     - --
     - global routing overflows at (339, 137) um between tiles 3 and 9, in
       the merge FIFO: 46 shorts left after detailed routing, then 2,721
       and 4,775 tracks over; without the scan order it routes
     - the top keeps its 1.1 gates
   * - 7
     - top with the 1.1 gates, scan runs leaf by leaf, floor 40 ps
     - as run 5
     - 5.809 mW, 2,473.6 um2, 1,490 hold buffers (495 on bank inputs with
       50.1 ps or more of hold slack), +44.0 ps
     - the repairs on estimated wires over-pad
   * - 8
     - planned skew of 40 ps at the beat register
     - --
     - 803 hold buffers after recovery but -5.5 ps at the inputs and
       -2.9 ps on the fan-out and scan ends, 2,487.8 um2
     - no planned skew
   * - 9
     - hold recovery after routing
     - 508 fall to 445
     - 1,490 fall to 687, 2,410.5 um2, +60.5 ps
     - kept
   * - 10
     - RTL clock gates kept at ``ICGx1``; sizing by the routed repair's
       recovery pass (``6c84c6a``)
     - 399 hold buffers, 3,378.3 um2, 4.138 mW, +35.6 ps sign-off
       (``750f651``)
     - 5.848 mW, 2,450.4 um2 (0.4 um2 over the goal), 1,032 hold buffers;
       the recovery pass added 0.8 um2
     - that pass recovers nothing
   * - 11
     - hold recovery guard of 20 ps, with and without that pass
     - --
     - 790 hold buffers, 2,430.2 and 2,429.3 um2, 5.827 and 5.825 mW
     - guard 20 ps, size by power recovery instead
   * - 12
     - sizing by power recovery with the kept margin alone, then with 60 ps
       of room and a setup repair after routing again
     - --
     - first 2,402.0 to 2,319.3 um2 but -25.9 ps after routing again; then
       +37.4 ps and 2,277.1 um2, but with cells that the flow does not use
       (``HB1xp67``) and 12 ends under hold at the fast corner in sign-off
     - name the unused cells, buffer the ends that sizing sped up
   * - 13
     - the build of run 12 with both fixes, signed off
     - as run 10 with the 20 ps guard: 335 hold buffers, 3,373.5 um2,
       4.135 mW, SIGNOFF PASS (``404533c``)
     - +37.4 ps kept, 2,279.5 um2, 712 hold buffers; the clocks check
       reads 63.6 ps of slew at the typical corner on one merge flop, behind
       an RTL gate kept at ``ICGx1``
     - top leaves at 70 ps
   * - 14
     - top leaves at 70 ps
     - as run 13
     - +43.0 ps kept, 2,277.5 um2; two scan inputs miss hold by up to
       2.5 ps at the fast corner in sign-off, which the recovery steps read
       above the margin
     - the steps timed estimated wires
   * - 15
     - the recovery steps time the extracted wires, handed to the timer
       at once
     - 296 hold buffers, setup and hold pass (``--only slack,clocks``)
     - 1,956 of 2,472 hold buffers out, 2 ends at 9.5 ps; sizing finds
       -36.1 ps on the layout constraints, which time the scan inputs at
       941 ps, and does nothing; the sign-off reads -46.9 ps of setup, 40
       pins over the slew limit and ``s_axis_tvalid`` without its port
       buffer, behind nets that the removals merged
     - keep the steps on estimates, close hold on the extracted wires
   * - 16
     - hold closure on the extracted wires after the steps of run 14
     - as run 13
     - hold passes in sign-off, but 29 pins over the slew limit at the slow
       corner (up to 0.89 ns) on scan nets that sizing left to weak drivers
     - repair limits after sizing
   * - 17
     - the routed repair of slew, load and setup after sizing, then with a
       slew margin of 20 ps
     - as run 13
     - 2, then 1 pin over the limit (0.345 ns against 0.32 ns on a 70 um
       net between two repeaters)
     - repair slew on the extracted wires as well
   * - 18
     - slew and load repaired on the extracted wires in the last step, the
       build of release 1.3
     - 335 hold buffers, 3,373.5 um2
     - 704 hold buffers, 2,305.5 um2, slack, clocks and electrical pass
       (``--only``)
     - --

Run 1, the baseline
-------------------

The first build (from the working tree at ``ebe30c3``) took the low-power configurations with the settings of
release 1.0 alone: the level's own settings included, the pins of the routed
1.0 level, and constraints equal to those of release 1.0. Its tile came out
equal to the 1.0 tile in every line of the DEF. Power by group
(``make power-groups``) and hold buffers by cause are in the specification
(Area and power recovery, Where the power and cells go).

Clock network of the tile, runs 2 and 3
---------------------------------------

The tree of release 1.1 put one ``BUFx4`` leaf buffer behind 784 of the 793
clock gates, because a gate of size 1 could not drive its six flops at the
37.5 ps slew that the tree aims at::

   [INFO CTS-0016] Fanout distribution for the current clock = ... 6:739 ...
   [INFO CTS-0100]  Leaf buffers 908

At 80 ps the gates drive their flops directly and the tree keeps 159
buffers. A skew bound of 15 ps brings the leaf buffers back and adds 50 ps of
insertion, so the bound stays loose. Synthesis then puts up to 32 bits
behind one gate, which takes 628 gates out of the tile and their clock pins
out of the tree, and the clock network falls from 1.708 to 0.913 mW.

Scan order, run 4
-----------------

Ordering the chains after the tree cut the tile's scan hold buffers from 278
to under 30. Leaf by leaf alone left 159, because neighbouring leaves in
space often hang on different branches. The order of the tree across all
chains gave the fewest buffers with about twice the chain wire, which the
power check prices (4.135 mW against 4.166 mW for the order within chains).

Top routing, runs 6 and 7
-------------------------

The top's 32-bit gates alone routed, and so did its 1.1 gates with the scan
runs leaf by leaf (+1.6 mm of chain wire), but the two together crowded the
merge FIFO's region between tiles 3 and 9, where 306 ``g_entry`` flops and
483 cells of logic stand in a 30 by 30 um box. The top keeps the gates of
release 1.1.

Hold recovery, runs 7 and 9
---------------------------

On the routed top of run 7, every class of hold buffer but the stream inputs
and the scan paths had 20 ps or more of hold slack at its least, and the 495
bank input buffers 50.1 ps. They were added after the tree and after global
routing, on estimated wires that clock the capture ends later than the routed
tree does. The worst path into ``u_sub0_3`` had 37.2 ps of slack on the
routed wires with no buffer on it. The recovery step takes out 803 of 1,490
buffers at the top and routes 612 nets again.

Planned skew, run 8
-------------------

At 40 ps the tree built the skew on the beat register's 96 clock pins, the
stream class fell from 288 to 153 buffers, the distributor's flops fed by
flops rose from 75 to 140 and the scan class from 232 to 502, and the grade
report read -5.5 ps at the inputs and -2.9 ps at the fan-out on the routed
wires. The window is empty (Specification, Planned skew at the stream
capture flops).

Extraction in the routing stage, run 14
---------------------------------------

After an extraction the router keeps timing the estimated wires until the
extracted ones reach the timer, through a SPEF (``write_spef`` and
``read_spef``) or at once by an option of its own extraction. It says so in
the routing stage's log, whose lines are kept with the tools' log excerpts
(tools/logs/sfg_top_lp_route.txt).

So the hold recovery, the sizing and their end checks of runs 9 to 14 judged
every path on the estimates of global routing, while the sign-off reads the
routed wires. On run 14 the scan input of ``u_distributor.g_half[1].ends``,
fed by ``u_scheduler.g_column[2].clamp_lo_copy[7]`` across 48 ps of clock
skew, read above the margin there and -0.35 ps on the routed wires of the
final database (-2.5 ps in sign-off). Run 15 let both steps time the
extracted wires, and the hold recovery then took out 1,956 buffers, many of
them repeaters of long nets in the channel as well, which left slew and
setup failures that no step repairs after it, and the sizing found no setup
slack to give, because the layout constraints time the scan inputs at the
functional period. The build of release 1.3 keeps both steps on the
estimates, repairs slew, load and setup after sizing, and ends with a step on
the extracted wires that repairs slew and load again and holds every
register input to 3 ps of hold slack. Sizing took the top from 2,422.3 to
2,299.0 um2 with +37.1 ps of setup slack on the estimates, against the
+36.8 ps kept.

Final build
-----------

Run 18 is the build of release 1.3, signed off at ``28706f9`` with its
figures recorded (``signoff run ... --record``), and checked by
``make lp-checks``, ``lp-report`` and ``lp-power`` in the same build folder.

=================================== =============== =============== =============== ===============
Figure                              Tile, run 1     Tile, run 18    Top, run 1      Top, run 18
=================================== =============== =============== =============== ===============
sign-off                            --              SIGNOFF PASS    --              SIGNOFF PASS
setup, slow corner (sign-off)       +27.6 ps (1.1)  +35.6 ps        +36.8 ps (1.1)  +71.8 ps
hold (sign-off)                     +5.0 ps (1.1)   +10.1 ps        +7.8 ps (1.1)   +7.1 ps
standard-cell power, full load      5.006 mW        4.135 mW        5.889 mW        5.788 mW
clock network                       1.708 mW        0.920 mW        3.322 mW        3.366 mW
registers                           2.016 mW        2.029 mW        1.286 mW        1.293 mW
combinational                       1.213 mW        1.172 mW        1.133 mW        1.061 mW
hold buffers                        0.069 mW, 999   0.014 mW, 335   0.148 mW, 2,548 0.069 mW, 704
cell area                           3,675.6 um2     3,373.5 um2     2,562.0 um2     2,305.5 um2
cells                               22,400          20,239          16,753          14,015
=================================== =============== =============== =============== ===============

The block draws 12 x 4.135 + 5.788 = 55.41 mW at full load, 50.7% of that at
half rate and 3.2% idle (``make lp-power``). Every routed bank leads its
tile's flops by 104.3 to 141.2 ps at the slow corner and 55.1 to 75.8 ps at
the fast one, inside the window of 45 to 168 and 40 to 175 ps. Scan shift
passes on all 8 tile and 16 top chains, capture, the four-state check and
flat timing (+29.9 ps setup, +8.1 ps hold) pass, and 99.5% of the block's
68,503 flops are gated with no SLVT cell. The top's clock network draws
slightly more than in run 1, because its leaves drive the RTL gates'
clusters at 70 ps and its tree has 621 buffers against 514.

Not run or not checked
----------------------

The 64-bit gates of run 3 were not routed. The top's shallower tree was not
tried. Runs 2 to 17 were not signed off in full; their figures are the
flow's reports, the grade report, the power check and partial sign-off runs
alone. The hold recovery and the sizing judge paths on the estimates of
global routing (runs 14 and 15), and only the last step and the sign-off read
the routed wires. The release run of release 1.3 (``runs/release_1_3.rst``,
``037fc90``) rebuilt both levels from an empty build folder to the same
layouts, byte for byte, and the same figures.
