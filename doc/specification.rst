Sackville-SFG specification
===========================

Sackville-SFG computes the four pixel-shift subframes of a 1920x1080 DMD from
the 3840x2160 color fields of a projector. Fields arrive as 32x32-pixel
windows whose 24x24-pixel cores tile the field (160 x 90 windows). For every
window an engine builds four 16x16 subframes, one for each one-pixel shift
offset, and refines them over three iterations. The block returns the 12x12
DMD positions of each core, so a field yields exactly 1920x1080 positions.

The block holds twelve engines, one in each hardened tile, and a top level
that steers windows to the engines, sequences their passes and merges their
results into one output stream. The port-level behaviour, the register ring
and every case where requests meet on one resource are given in the interface
specification. This document gives the arithmetic, the engine passes, the
schedule, the clocks and resets, and the physical plan.

Arithmetic
----------

Every value is an integer and the reference model matches the RTL bit for
bit. The rules below are the only rounding points.

Data formats
~~~~~~~~~~~~

======================= ============================ ===============================
Quantity                Format                       Range
======================= ============================ ===============================
frame pixel ``f``       12-bit unsigned              0 to 4095
subframe value ``s``    12-bit unsigned, 2 fraction  0 to 4095 (0 to 1023.75)
residual ``r``          14-bit signed, 2 fraction    -8192 to 8191
output value ``o``      10-bit unsigned              0 to 1023
======================= ============================ ===============================

A frame pixel and a subframe value have the same full scale, so the summed
projection of the four subframes is directly comparable with the frame. The
residual keeps two more fraction bits than the frame.

Geometry
~~~~~~~~

Window pixels are ``f(y, x)`` with ``y`` and ``x`` from 0 to 31. Subframe
``k`` has the shift offset ``dy = k / 2`` and ``dx = k mod 2`` (integer
division), so subframe 0 is unshifted and subframe 3 is shifted by one pixel
in both directions. Its DMD positions are ``s_k(i, j)`` with ``i`` and ``j``
from 0 to 15.

The kernel is ``w(-1) = 1``, ``w(0) = 3``, ``w(1) = 3``, ``w(2) = 1`` and zero
elsewhere. Position ``(i, j)`` of subframe ``k`` and pixel ``(y, x)`` are
linked by the weight ``w(y - 2i - dy) * w(x - 2j - dx)``. The weights of one
position add up to 64, and the weights that reach one pixel from all four
subframes also add up to 64 away from the window edge.

Pixels outside the window and positions outside 0 to 15 are zero in every
sum. The core is the pixels 4 to 27 in both directions, which are the DMD
positions 2 to 13.

Initial subframes
~~~~~~~~~~~~~~~~~

::

    s_k(i, j) = (sum over t, u in -1..2 of w(t) * w(u) * f(2i + dy + t, 2j + dx + u) + 32) >> 6

The sum is at most 64 x 4095, so the result fits 12 bits without a clamp.

Residual
~~~~~~~~

::

    p(y, x) = (sum over k, i, j of w(y - 2i - dy) * w(x - 2j - dx) * s_k(i, j) + 8) >> 4
    r(y, x) = sat14(4 * f(y, x) - p(y, x))

``p`` is the summed projection in units of a quarter pixel (at most 16380).
``sat14`` limits its argument to -8192 and 8191. The difference reaches
+-16380, so the saturation acts on edges of high contrast.

Back-projection
~~~~~~~~~~~~~~~

::

    g_k(i, j) = sum over t, u in -1..2 of w(t) * w(u) * r(2i + dy + t, 2j + dx + u)
    n = 8 + step
    v = s_k(i, j) + ((g_k(i, j) + 2^(n-1)) >>> n)
    s_k(i, j) = min(max(v, clamp_lo), clamp_hi)

``g`` fits 20 bits signed, but ``g + 2^(n-1)`` needs 21, and ``v`` lies in
-2048 to 6143. ``>>>`` is an arithmetic shift, so the rounding is half up for
both signs (-2.5 rounds to -2). With the reset value ``step = 2``
the gathered residual is scaled by 1/4. The lower limit is applied first, so
``clamp_hi`` wins where ``clamp_lo`` is larger. The step shift (0 to 7) and
the clamp limits (12 bits each) come from the register ring and are sampled
once for each window, when its initial pass starts.

Output
~~~~~~

::

    o = min((s + 2) >> 2, 1023)

The final subframe value is rounded half up to 10 bits and saturated, so
1023.5 and above leave as 1023 rather than wrapping to 0.

Iterations
~~~~~~~~~~

The engine runs the initial pass and then three iterations, each a residual
pass followed by a back-projection pass. Every pass reads the values that the
previous pass wrote in full. The output is taken from the third
back-projection.

Engine passes
-------------

Each pass streams 256 words of four 16-bit lanes (``PIXELS_PER_CYCLE`` is 4).
At 3 pixels a cycle a window would take about 2,590 cycles, above the latency
target, so the parameter is fixed at 4.

===================== =================== ====================== ====================
Pass                  Reads               Writes                 Unit
===================== =================== ====================== ====================
init                  frame 0, frame 1    sub 0                  initializer
residual 1            frame 0, 1, sub 0   resid                  residual unit
back-projection 1     resid, sub 0        sub 1                  back-projection unit
residual 2            frame 0, 1, sub 1   resid                  residual unit
back-projection 2     resid, sub 1        sub 0                  back-projection unit
residual 3            frame 0, 1, sub 0   resid                  residual unit
back-projection 3     resid, sub 0        sub 1, result port     back-projection unit
===================== =================== ====================== ====================

No bank is read and written in one pass, so a single-port bank never sees
more than one access a cycle. A pass starts only after the previous pass has
issued its last write. Back-projection 3 stops after DMD row 13, the last row
of the core, and sends the core positions to the result port in raster order
(``i`` then ``j``, both from 2 to 13).

Each unit reads its input a little ahead of the output it writes, because the
kernel reaches two frame rows or one DMD row ahead. The order of reads and
writes within a pass is the unit's own choice and is given below. Extra
pipeline stages are paid seven times in the latency, so stages are balanced
by retiming under a fixed register count (Retiming lecture notes, section
"Retiming for Clock Period Minimization") rather than by adding stages.

Unit notes
~~~~~~~~~~

A unit's pass length counts from its start pulse to the cycle after its last
bank request, and the next pass may start in that cycle. A read request
returns its word three cycles later, through the tile's bank port register,
the bank and the tile's read data register.

============================= =========== ==========================================================
Unit                          Pass length Order of reads and writes
============================= =========== ==========================================================
initializer                   266         For each DMD row ``i`` and 8-column block, frame rows
                                          ``2i`` to ``2i + 3`` are read from both banks at once.
                                          Only row ``2i - 1`` is kept in a line buffer. Sub words
                                          are written in address order from 10 cycles after the
                                          start.
residual unit                 272         The sub bank is read in raster order, and two DMD rows
                                          are kept in line buffers. Frame rows ``2i - 1`` and
                                          ``2i`` are written word by word in turn while DMD row
                                          ``i`` streams in, row 0 with DMD row 0 and row 31 after
                                          the last DMD row.
back-projection unit          281         Residual rows 0 and 1 are read first, then the pairs
                                          ``(2p, 2p + 1)`` word by word, with three raw residual
                                          rows in a line buffer. Each source word is read just in
                                          time for its update, and positions are written one a
                                          cycle in raster order.
back-projection 3             249         As above, up to DMD row 13. The last core position
                                          reaches the unit output 246 cycles after the start.
============================= =========== ==========================================================

The line buffers keep the previous window's values at a pass start. Pixels
and positions outside the window are zeroed by masking, never by relying on
cleared registers.

Windows are processed independently with zeros outside them, so the window
edge pulls the positions next to it. Each iteration carries that effect about
two DMD positions inwards, and after three iterations at the reset step it
reaches positions 2 and 3 of the core. A flat window of value ``v`` then
gives core outputs within 3 of ``(v + 2) >> 2`` near the core's edge, and
exactly that value in positions 4 to 11. This is a property of the specified
arithmetic, which the model and the RTL share.

The residual and back-projection units alternate, so each is idle half of the
time even at full load. Their registers sit behind clock gates that close
when the unit is idle, so their adder trees see no toggling operands and no
isolation gates are needed on their paths.

Bank enables and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank request of an engine leaves a register in ``sfg_engine_ctrl`` and
reaches the bank macro ``u_BANK_t.u_ram`` of the top through its wrapper,
where BANK is ``frame0``, ``frame1``, ``sub0``, ``sub1`` or ``resid`` and
``t`` is the tile. The rules below are stated at the macro's ``ce_in`` and
``we_in`` pins and hold in mode func (``test_mode`` and ``scan_en`` at 0), in
which the wrapper passes both unchanged. A chip enable that is high in a cycle
makes the bank read or write at the rising edge that ends the cycle.

You count the cycles of a pass from its command. Cycle 0 is the cycle in
which the tile's ``cmd_valid`` pin is high with the pass code on
``cmd_pass``, and the unit's start pulse follows in cycle 1. The scheduler
sends the next command of a window one pass length later, in cycle 266 of
the init pass, 272 of a residual pass and 281 of back-projections 1 and 2.

The load is timed from the beats rather than from a command. For every cycle
``L`` in which the tile's ``ld_valid`` pin is high, both frame banks are
written in cycle ``L + 2``. A window's last beat reaches the ``ld`` pins in
cycle 0 of its init pass, so its write falls in cycle 2 of that pass. The
passes enable the banks as follows.

====================== ================ ====== ===== ===== ======
Pass (code)            Bank             Access First Last  Cycles
====================== ================ ====== ===== ===== ======
init (0)               frame 0, frame 1 read   3     256   248
init (0)               sub 0            write  12    267   256
residual 1 and 3 (1)   sub 0            read   3     258   256
residual 2 (2)         sub 1            read   3     258   256
every residual (1, 2)  frame 0          read   7     268   128
every residual (1, 2)  frame 1          read   9     269   128
every residual (1, 2)  resid            write  11    273   256
back-projection 1 (3)  resid            read   3     258   256
back-projection 1 (3)  sub 0            read   23    278   256
back-projection 1 (3)  sub 1            write  27    282   256
back-projection 2 (4)  resid            read   3     258   256
back-projection 2 (4)  sub 1            read   23    278   256
back-projection 2 (4)  sub 0            write  27    282   256
back-projection 3 (5)  resid            read   3     242   240
back-projection 3 (5)  sub 0            read   23    246   224
back-projection 3 (5)  sub 1            write  27    250   224
====================== ================ ====== ===== ===== ======

Each enable is high in every cycle from its first to its last, except the
four below.

====================== ================================================================
Enable                 Cycles high from first to last
====================== ================================================================
init, frame 0 and 1    all but 245, 246, 249, 250, 253 and 254, which would read frame
                       rows 32 and 33
residual, resid        all but the even cycles 12 to 24, which would write row -1
residual, frame 0      7, 11, 15 and 19, then each cycle from 22 to 259 that leaves 2 or 3
                       when divided by 4, then 262, 264, 266 and 268
residual, frame 1      9, 13, 17 and 21, then each cycle from 24 to 261 that leaves 0 or 1
                       when divided by 4, then 263, 265, 267 and 269
====================== ================================================================

The residual unit reads each frame word four cycles before it writes the
residual word of the same pixels, from frame 0 for an even word ``c`` and from
frame 1 for an odd one.

An engine's chip enables are the union of these rows over its load and its
passes, and every enable that no row covers is low. ``we_in`` is high in the
cycles of the write rows and the load and low in all others. No two rows
enable one bank in the same cycle. Every pass but back-projection 3 is
followed at once by the next, so its last writes fall in cycles 0 and 1 of the
next pass, before that pass enables a bank.

An engine holds a window from its first beat at the ``ld`` pins to cycle 250
of the window's back-projection 3. While it holds none, all five of its chip
enables are low, with one exception. A part that ends early with
``s_axis_tlast`` is discarded by the distributor (see the interface
specification), but its beats still reach the tile chosen for it and are
written to both frame banks, although no pass follows.

Two patterns follow from the units' order of reads and writes. The
initializer reads frame rows 2 to 31 twice, once for each DMD row that needs
them. Back-projection 3 still writes its 224 positions of DMD rows 0 to 13 to
sub 1, which no later pass reads, and it reads the 80 source positions outside
the core only for those writes.

Each engine has three clock gates of its own in the tile and two at the top.
A gate is open in a cycle when its enable is high in that cycle. Its gated
clock, the ``gated_clk`` port of the instance, then passes the rising edge
that ends the cycle, and it stays low at every other edge.

==================================== ========================= ==================================
Gate                                 Enable                    Open in
==================================== ========================= ==================================
``u_tile_t.u_init.u_clock_gate``     the initializer's start   cycles 1 to 266 of the init pass
                                     pulse or ``busy``
``u_tile_t.u_resid.u_clock_gate``    the residual unit's start cycles 1 to 272 of each residual
                                     pulse or ``busy``         pass
``u_tile_t.u_back.u_clock_gate``     the back-projection       cycles 1 to 281 of
                                     unit's start pulse or     back-projections 1 and 2, and 1 to
                                     ``busy``                  249 of back-projection 3
``u_merge.g_tile[t].u_result_gate``  the tile's ``res_valid``  cycle ``16i + j + 27`` of
                                     pin                       back-projection 3 for ``i`` and
                                                               ``j`` from 2 to 13 (144 cycles,
                                                               61 to 248)
==================================== ========================= ==================================

The unit gates are open for the pass length from the start pulse, so
no two of them are open in the same cycle. All four gates stay closed while
the engine holds no window, and none of them opens for a load alone.

A core reset drops the window in flight. Its rows still apply in the first two
cycles in which the tile's ``core_rst`` pin is high, and from the third cycle
the chip enables and the result gate are low. The three unit gates are open
from the second cycle of ``core_rst`` to the first cycle after it falls,
because their registers reset synchronously. From the second cycle after
``core_rst`` falls the rules above hold again.

The clock of each engine's tile and of its five banks passes one more gate at
the top, ``g_tile_clock[t].u_tile_gate``. From release 1.1 its enable is
taken from the top's own registers alone, so that no tile output can close
it. It is open in every cycle in which one of the following is high, and in
no other cycle of mode func.

* ``tile_reset[t]``, which drives the tile's ``core_rst`` pin, or the tile's
  ``ld_valid`` pin, and the 16 cycles after the last such cycle. A five-bit
  counter per engine, ``g_tile_clock[t].hold``, is loaded with 16 in each of
  these cycles and counts down to zero.
* The scheduler's ``engine_active[t]``: its ``busy`` state, or its
  ``countdown`` register not zero.

The scheduler's timeline already counted each pass in ``countdown``. Its
``busy`` state rises in the cycle in which a window's last beat reaches the
``ld`` pins, cycle 0 of its init pass, and falls in cycle 118 of back-projection 3 (the wait after the
command is 117 cycles, from the distributor's first-beat rule in Window
schedule and latency), when the engine reports ready. In release 1.0 the
countdown then stood still. From release 1.1 it is loaded in that cycle with
``TAIL_WAIT`` = 250 + 16 - 117 = 149 and counts down while it is not zero, so
it is non-zero in cycles 118 to 266 of back-projection 3, and zero from cycle
267. The 250 is the unit's last bank request, in cycle 249 (its start pulse
plus the pass length less one), plus the bank port register of
``sfg_engine_ctrl``, so a change to that stage must change ``BACK_LAST_END``
in the scheduler as well. The countdown is cleared by ``tile_reset[t]``, so that the tail never
outlives a core reset and starts from a known value. No register is added:
the countdown's nine bits and the hold's five bits were there in release
1.0.

The rule covers every row of the tables above, with these margins, counted
in cycles of back-projection 3 unless stated otherwise.

============================== ======================== ================ ==========
Need                           Last cycle that needs    Gate open to     Margin
                               the tile clock
============================== ======================== ================ ==========
sub 1 write of back-proj. 3    250 (table above)        266              16
back-projection unit gate      249                      266              17
result gate, ``res_valid``     248                      266              18
frame writes of a load beat    ``L + 2``                ``L + 16``       14
unit gates after a core reset  first cycle after         16 cycles after 15
                               ``core_rst`` falls       it falls
passes 1 to 6 and their writes inside ``busy``          ``busy``         whole pass
============================== ======================== ================ ==========

Within a window the gate is open without a break from the last beat to cycle
266 of back-projection 3: ``busy`` starts with the last beat, and the
countdown takes over in the cycle in which ``busy`` falls. Before the last beat only the hold keeps it open, so a gap of more than
16 cycles in the input stream closes it between beats, when the tile has only
the frame writes of earlier beats to finish. A new window that starts during
the tail sets ``busy`` again, which covers the rest. The tile and its banks
therefore see no clock edge once ``tile_reset[t]`` and ``ld_valid`` have been
low for 16 cycles and ``engine_active[t]`` has been low for one. In release
1.0 the enable held ``res_valid``, a tile output behind this same gate, as
its only term from cycle 134 to cycle 248 of back-projection 3, with 12
cycles of margin on the longest gap between result rows; release 1.1 removes
that dependence and with it the enable path from the tile's ``res_valid``
pin.

In mode shift the gate is held open by ``scan_en`` on its test enable, so
every tile and bank register shifts. In a capture cycle (``test_mode`` 1,
``scan_en`` 0) the gate follows its enable, which is then a function of the
top registers that the shift has loaded (``tile_reset``, ``ld_valid``'s
register, the hold, ``busy`` and the countdown): tile ``t`` and its banks
take the capture edge only where that loaded state opens gate ``t``, and
hold their shifted values otherwise. No tile register reaches the enable, so
the tiles' loaded state cannot change which tiles capture.

The top's other gates serve several engines. The load gates
``u_distributor.g_column[c].u_column_gate`` open in the cycle before each beat
reaches the ``ld`` pins of tile ``c`` or ``c + 6``. The settings gates
``u_scheduler.g_column[c].u_cfg_gate`` open once for every settings transfer
from the ring, which repeats without pause, so they open about every six ring
cycles even with no input and unchanged settings. Synthesis adds gates of its
own for registers with a load enable. These have no instance in the RTL and
are not part of these rules.

Unit registers
~~~~~~~~~~~~~~

Four groups of engine registers must load only as given below. Their content
outside these loads never reaches a result, so the rules are checked at the
registers themselves. Cycles are counted from the pass command as above. A
unit's ``rst`` is the tile's ``core_rst`` pin one register stage later, so it
is high from the second cycle in which ``core_rst`` is high to the first
cycle after it falls.

==================== ========================= ==========================================================
Unit                 Registers                 Rule
==================== ========================= ==========================================================
initializer          line buffer ``line``,     Load only at the edges that end cycles 5 to 264 of an init
                     partial sums              pass (the load window), in which the frame words that the
                     ``partial_upper`` and     unit has read return. Cycles in which ``rst`` is high are
                     ``partial_lower``         exempt.
residual unit        shift pipelines           Cleared at every edge at which ``rst`` is high, so both
                     ``shift_even_pipe`` and   read zero from the third cycle in which ``core_rst`` is
                     ``shift_odd_pipe``        high at the tile until the unit's next start pulse.
back-projection unit ``pass_step``,            Load the tile's ``step``, ``clamp_lo`` and ``clamp_hi``
                     ``pass_lo`` and           at the edge that ends the cycle of the start pulse, and
                     ``pass_hi``               hold them at every other edge, through a core reset too.
engine controller    read data registers of    Load only at the edge that ends the cycle after a read at
                     frame 0, frame 1, the     the bank's pins (``ce_in`` high and ``we_in`` low), and
                     subframe banks and resid  hold the word at every other edge, across writes too.
==================== ========================= ==========================================================

The initializer decodes its load enables one cycle ahead from its pass
count. A core reset that falls in the load window can therefore still
complete loads while ``rst`` is high, and the content of both groups after a
reset is left open. The next pass reads the line buffer first as frame row
-1, which it masks, as it does after any window.

The residual unit's line buffers can still take entries at the edges that
end the first two cycles of ``core_rst``, and take none at a later edge of
the reset. This is well within the minimum reset length of the interface
specification (Resets).

The back-projection unit keeps its own copy of the settings next to its
update stage. Because the tile loads ``step`` and the limits only with the
init command, every back-projection of a window uses the window's settings.

Both subframe banks share one read data register, which loads after a read
of either bank.

Memories
--------

Each engine owns five single-port 256x64 banks, placed at the top level beside
its tile. The macro is ``fakeram_256x64`` (16.72 x 42.0 um, pins on one
42 um edge on M4) behind the wrapper ``sfg_sram_256x64``. The kit's model of
that macro ORs a write into the old word, so the wrapper carries its own
behavioural model for simulation.

============== ============================================= ===============
Bank           Word (four 16-bit lanes, lane 0 in bits 15:0) Address
============== ============================================= ===============
frame 0        pixels ``x = 8b`` to ``8b + 3`` of row ``y``  ``4y + b``
frame 1        pixels ``x = 8b + 4`` to ``8b + 7`` of row y  ``4y + b``
sub 0, sub 1   lane ``k`` holds ``s_k(i, j)``                ``16i + j``
resid          residuals ``x = 4c`` to ``4c + 3`` of row y   ``8y + c``
============== ============================================= ===============

Pixels and subframe values sit in bits 11:0 of a lane with zeros above.
Residuals are sign-extended to 16 bits.

Frame banks and the load
~~~~~~~~~~~~~~~~~~~~~~~~

Both frame banks are written in the same cycle, the lower half of each input
beat into frame 0 and the upper half into frame 1. Beat ``n`` of a window is
written to address ``n``, so a window loads at the full rate of one beat a
cycle and uses words 0 to 127 of each frame bank.

The requirements ask for two frame banks that ping-pong with the load. A
single-port 64-bit bank takes four pixels a cycle, so with one window in each
bank the shared input stream would deliver a window only every 256 cycles.
Three fields at 120 Hz need one every 205 cycles. Keeping the ping-pong would
need a rate buffer of about 16 kbit at the top, more than the top's whole
logic. The two frame banks therefore alternate in time rather than by window.
The load of the next window overlaps back-projection 3 of the previous one,
when neither frame bank is read. This is a deliberate departure from the
requested ping-pong.

Window schedule and latency
---------------------------

A window is exactly 128 beats. The distributor counts beats and checks
``s_axis_tlast`` against the count, as the interface specification describes.
It steers each window to the next enabled engine in round-robin order, and
reads the enable mask only when it chooses an engine for a first beat. A
window once started is loaded and processed to the end.

The distributor takes a first beat only when both of the following hold.

* The chosen engine can start its initial pass a fixed number of cycles after
  the window's last beat. Its previous window must have finished residual 3,
  which frees the frame banks, and its back-projection 3 must end within 127
  cycles.
* At least 32 cycles without a beat have passed since the previous window's
  last beat, so the last beats of consecutive windows are at least 160 cycles
  apart even when the engines are idle.

The scheduler starts the initial pass of a window a fixed number of cycles
after its last beat and issues the following passes at fixed intervals, so
every window has the same latency whatever the gaps in the input stream.

=================================================================== ==========
Latency item                                                        Cycles
=================================================================== ==========
input registers to the tile's load pins                             3
last beat at the load pins to the init command at the command pins  0
command at the tile's pins to the unit's start                      1
passes before back-projection 3 (266 + 3 x 272 + 2 x 281)           1,644
back-projection 3 start to its last result at the tile's pins       247
merge and output registers                                          4
total, against the 2,000-cycle target                               1,899
=================================================================== ==========

The latency that the testbench measures, 1,899 cycles, is the same for every
window. An engine's next initial pass can begin only after its
back-projection 3. An engine can take the first beat of its next window from
1,767 cycles after the last beat of its previous one, so its period is 1,894
cycles, and twelve engines could take one window every 158 cycles. The
spacing rule binds first, so with the source always valid a window is taken
every 160 cycles. Three fields at 120 Hz need one every 205 cycles (5.18
million windows a second at 1.0625 GHz).

Output merge
------------

The output is a valid-only stream with no backpressure. Each beat carries one
DMD position, with the four output values in lanes 0 to 3. Windows leave in
input order and their 144 positions in raster order.

Back-projection 3 yields 12 core positions in every 16 cycles, so a window's
output spans about 188 cycles and two windows can overlap by up to 28
cycles. The merge gives the older window priority and holds the younger
window's positions in a skid FIFO. In 28 cycles the younger window delivers
up to 24 positions, and about 4 of them leave in the older window's last row
gaps, so the FIFO peaks at about 20 entries. After the older window ends, the
FIFO drains by one position in every four cycles on average and is empty
about 80 cycles later, long before the younger window's last position, so
that position leaves without delay and the latency holds. The FIFO has 32
entries. The RTL asserts that it never overflows.

Units and levels
----------------

=========== ============= ====================================================
Level       Module        Contents
=========== ============= ====================================================
tile        ``sfg_tile``  one engine: ``sfg_engine_ctrl`` (pass control, load
                          path, bank port multiplexing), ``sfg_initializer``,
                          ``sfg_residual``, ``sfg_backproj`` (including the
                          result port)
top         ``sfg_top``   twelve tiles ``u_tile_0`` to ``u_tile_11``, their 60
                          banks, ``sfg_distributor``, ``sfg_scheduler``,
                          ``sfg_merge``, ``sfg_ring``
=========== ============= ====================================================

Wrappers hold every SRAM (``sfg_sram_256x64``), clock gate
(``sfg_clock_gate``, ASAP7 ``ICGx1``), synchronizer (``sfg_sync``) and reset
synchronizer (``sfg_reset_sync``). The tile is hardened once and placed
twelve times. The package ``sfg_pkg`` holds the constants that both levels
share, such as the pass codes and the pass lengths.

The engine was estimated at about 26,000 cells and the top's own logic at
about 15,000. Synthesis of the complete RTL gives 18,333 cells for the tile
(5,395 flops) and 8,194 for the top's own logic (3,706 flops), and the
routed tile holds 21,802 cells with its clock tree and repair buffers. These
are now the planned sizes. The twelve tiles and the top then come to about
270,000 placed cells rather than the 327,000 first estimated. Nothing was cut
to reach this figure, and no logic was added to approach the estimate.

Each unit generates its own bank addresses. A unit drives all of its bank
request outputs low while it is idle, so the engine controller combines the
units' requests with an OR and needs no select.

Clocks, resets and modes
------------------------

=============== =============== =========================================== ==========================
Clock           Port            Period                                      Domain
=============== =============== =========================================== ==========================
``core_clk``    ``core_clk``    941 ps in mode func, 10 ns in mode shift    everything but the ring
``ring_clk``    ``ring_clk``    10 ns in both modes                         the register ring
=============== =============== =========================================== ==========================

The two clocks are asynchronous. The ring's settings cross into the core
domain, and the core's status crosses back, through one four-phase request and
acknowledge handshake with the data held stable. The ring repeats the
transfer continuously, so the core always converges on the ring's current
settings, after either reset too.

Both resets are active low and are synchronized in their own domain, for
assertion as well as release. Behind the synchronizer the core domain uses
synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
The core reset reaches the tiles through a fixed number of register stages.
``s_axis_tready`` is gated by the synchronized reset, so it falls just after
a clock edge and before the distributor itself is reset. It rises only after
the last register stage of the reset path to the tiles has released and the
core has taken the first settings transfer that the ring starts after both
resets have ended. The interface specification gives what each reset alone
does and its minimum length.

The modes are ``func`` (the main mode) and ``shift``. In shift mode
``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. Scan is
full. Every flop except synchronizer stages is on a chain, and chains do not
mix clocks. Clock gates take ``scan_en`` on their test-enable pin, and bank
chip enables are held off while ``test_mode`` is 1. Each tile has 8 chains and
the top 16. Top chain 15 holds the ring's flops. The 96 tile chains are spread
over top chains 0 to 14. Tile chain ``c`` of tile ``t`` has the index
``m = 8t + c`` and belongs to top chain ``m mod 15``. Along one top chain the
tile chains follow in increasing ``m``, and the top's own core flops are added
by the layout flow.

Budgets
-------

================================================================ =============================================
Item                                                             Target
================================================================ =============================================
window latency, last input beat to last output beat              2,000 cycles at most, equal for every window
peak throughput with the source always valid                     one window per 166.7 cycles or fewer
standard-cell power, idle (no input)                             15% of full load at most
standard-cell power, half rate (one window every 410 cycles)     60% of full load at most
full load                                                        one window every 205 cycles (4K 120 Hz)
flops behind clock gates                                         92% or more
SLVT cells                                                       35% of cells at most
tile utilization                                                 58% at the start
static IR drop                                                   3% per rail, 2% top and 1% tile
================================================================ =============================================

Speed grade 1.2 GHz
-------------------

Release 1.2 is a second speed grade of release 1.1. It has the function of
release 1.1 (the frozen RTL with ``eco/rtl.patch``), the same engines, banks,
pixels per cycle and cycle timing, and the same outline, floorplan, pins,
macro placement and power grid. Both levels are built again from that RTL as
``sfg_tile_1200`` and ``sfg_top_1200`` and closed at 833 ps.

Clock and modes
~~~~~~~~~~~~~~~

=============== ========================================= =========================================
Clock           Release 1.1                               Speed grade
=============== ========================================= =========================================
``core_clk``    941 ps in mode func, 10 ns in modes       833 ps in mode func, 10 ns in modes
                shift and capture                         shift and capture
``ring_clk``    10 ns in every mode                       10 ns in every mode
=============== ========================================= =========================================

Mode func is closed at the slow corner (SS, 0.63 V, 100 C) and hold also at
the fast corner, with 28 ps of setup uncertainty, 8 ps of hold uncertainty
and 5% derates, as in release 1.1. The locked limits of both levels are those
of release 1.1 with the period of mode func at 0.833 ns, and mode capture is
binding.

No cycle count changes, so a window of 1,899 cycles takes 1.58 us instead of
1.79 us. At one window every 205 cycles the block carries three color fields
of 4K at 135.6 Hz, and with the source always valid (one window every 160
cycles) at 173.7 Hz. The testbench, power and IR runs are those of release 1.1
at 833 ps, with one window every 205 cycles, one every 410 cycles and no
input.

Everything that the testbench checks in cycles stays as in release 1.1: the
latency, the pass lengths, the bank enables and the clock gate windows. The
port budgets of the top are absolute delays (360 ps for the input stream,
380 ps for the output stream) and stay, because the neighbours' delays do not
follow the period. The tile's channel budgets stay as well. The bound of the
crossings and resets is one functional period, now 833 ps. Timing
constraints, Speed grade budgets gives every constraint that differs.

Timing gaps
~~~~~~~~~~~

The period is 108 ps shorter, and each path below must gain what it lacks at
833 ps. The slack at 941 ps is the figure of the run named, and the gap is
108 ps less that slack. The last column comes from timing the routed layouts
of the release run of release 1.1 at the slow corner with the grade's
constraints and the sign-off's parasitics.

=================================================== ===== ======================== ====== ============
Path                                                Level Slack at 941 ps          Gap    At 833 ps
=================================================== ===== ======================== ====== ============
``u_resid.operand_a`` to ``u_resid.resid_wdata``,   tile  +27.6 ps, tile sign-off  80 ps  -80.4 ps
the residual unit's write data
enable of ``g_tile_clock[4].u_tile_gate`` from      top   +36.8 ps, ECO top        71 ps  -71.2 ps
``countdown[0]`` through the zero test that the           sign-off
ECO copied
``u_distributor.g_half[1].ends`` to                 top   +14.4 ps, flat check     94 ps  -70.9 ps
``u_scheduler.cmd_pass[4]``                               of the ECO top
``s_axis_tvalid`` to ``u_distributor.ready``        top   +43.5 ps, 1.0 top        65 ps  -67.5 ps
                                                          sign-off
=================================================== ===== ======================== ====== ============

The sign-off's timing of the ECO top gives the distributor path +37.1 ps and
the input path +40.5 ps at 941 ps, so on that reading their gaps are 71 and
68 ps. The flat check reads the distributor path 22.7 ps worse and takes it as
its worst path.

The tile's worst path is one of a wall. On the release 1.1 tile 391 ends miss
833 ps, 154 of them by more than 50 ps. Of the 391, 135 are the write data
registers of the three units (``u_resid.resid_wdata``, ``u_init.dst_wdata``
and ``u_back.dst_wdata``). The others are the units' operand, window and
partial sum registers and the back-projection unit's result register. At the
top 56 ends miss.

=================================================================== ===== =========
Ends at the top                                                     Ends  Worst
=================================================================== ===== =========
engine gate enables, from the countdown                             12    -71.2 ps
scheduler command and state registers, from the distributor         31    -70.9 ps
distributor ready register and clock gates, from ``s_axis_tvalid``  4     -67.5 ps
enables of inferred clock gates, from the distributor               7     -50.0 ps
merge output register and the ``out_data`` port                     2     -18.5 ps
=================================================================== ===== =========

Hold does not move with the period. The closing rebuild placed 999 hold
buffers in the tile and 3,461 in the top, and a buffer on a path with little
setup slack now costs that path its delay. On the release 1.1 layouts the
worst paths of 2 of the 56 top ends carry hold buffers, 3 in all, among them
a ``port_hold`` buffer of 29.7 ps between ``s_axis_tvalid`` and the ready
register. None of the tile's 391 worst paths carries one.

Threshold voltage and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit stays at 35% SLVT cells over the whole block, and the grade plans
for 20% of each level's cells or fewer. Synthesis maps to RVT and LVT cells as
in release 1.0, and the repair steps may size any data cell, flops among them,
to SLVT where timing asks for it. Hold buffers that repair gives SLVT are
swapped back to LVT after routing, and tie cells and the clock trees keep
their release 1.0 thresholds. Every session that times a grade layout loads
the SLVT Liberty, and stops on a cell that has no Liberty view.

Power is judged at the typical corner (Power, How the figures are made). The
kit's Liberty gives these leakages, averaged over the input states of each
cell.

================ ============ ============ ============ ==============
Cell             RVT, TT      LVT, TT      SLVT, TT     SLVT, SS 100 C
================ ============ ============ ============ ==============
``INVx1``        0.05 nW      0.50 nW      5.1 nW       31 nW
``NAND2xp5``     0.05 nW      0.47 nW      4.7 nW       26 nW
``AO21x1``       0.12 nW      1.17 nW      11.9 nW      70 nW
``FAx1``         0.21 nW      2.01 nW      20.4 nW      125 nW
``XNOR2x2``      0.24 nW      2.32 nW      23.5 nW      143 nW
``DFFHQNx1``     0.23 nW      2.22 nW      22.5 nW      137 nW
================ ============ ============ ============ ==============

At TT an SLVT cell leaks about 10 times its LVT twin and about 100 times its
RVT twin. At about 13 nW a cell, 20% of the placed cells of release 1.1
(4,480 in each tile and 3,720 in the top, 57,480 in the block) add about
0.75 mW to every load, against 0.10 mW of leakage in the whole block of
release 1.1. The rest of the power is dynamic and rises with the clock by
941 / 833, or 13%.

========= ============================ ============================
Load      Release 1.1, 941 ps          Speed grade, estimate
========= ============================ ============================
full      66.02 mW                     75.4 mW
half      33.37 mW, 50.5%              38.4 mW, 51.0%
idle      1.578 mW, 2.4%               2.52 mW, 3.3%
========= ============================ ============================

With 10 to 15 nW a cell, idle lies at 3.1% to 3.5% of full load. At the 35%
limit over the whole block it would reach about 4.0%, against the 15%
target. These figures are estimates from the Liberty leakage and the loads of
release 1.1, and the three power loads measure them after the first routed
layout of the grade. At the slow corner an SLVT cell leaks about 6 times its
LVT twin, so the planned share would leak about 4.7 mW there, which no target
judges.

Static IR drop follows the power of the full-load window. Release 1.1 dropped
0.96% at the top and 0.18% in the tile, against 2% and 1%. With the estimate
above and 1.5 mW for each bank, the top's power rises from 306.0 mW to about
334 mW and the tile's from 5.0 mW to about 5.7 mW, for a drop of about 1.05%
and 0.21%.

RTL changes
~~~~~~~~~~~

The grade takes the RTL of release 1.1 as it is. A change is made only for a
reason that a timing report gives. It stands as a second patch, applied after
``eco/rtl.patch`` to the same copy, and has its own equivalence proof. It may
retime logic between existing registers or compute a condition one cycle
early in a new register. Every cycle at the ports, the bank pins and the
clock gates stays as in release 1.1, and no register joins the loop of a
pass.

One more register in each unit adds 7 cycles to the latency (1,906 against
1,899), because all seven passes pay it. It also moves every bank enable and
gate window that the testbench checks to the cycle. From the fourth such
register the engine period sets the peak rate: about 1,922 cycles over twelve
engines is 160.2 cycles a window, above the 160 of the spacing rule.

Closing order
~~~~~~~~~~~~~

You take the levers in this order.

#. Threshold voltage, up to the planned share.
#. Placement and sizing. The tile's wall of arithmetic paths is sized as a
   wall. The ``busy``, ``hold`` and ``countdown`` registers of each engine
   are placed beside that engine's gate, and the distributor's input stage
   beside the west pins.
#. Clock skew, only where the bank lead window and the channel bound allow
   it (Floorplan, Bank lead window at 833 ps and Tile clock pins), and not on
   a tile's port registers. The grade keeps the bank leads of release 1.0,
   because lower leads padded the bank inputs and gained the tile nothing. The top balances each tile pin against the
   tile's insertion delay, so skew inside the tile that lengthens its
   longest clock path moves every channel register pair against the 30 ps
   bound. The channel check reads the clock at the tile's port registers.
#. Hold repair at its cause rather than by buffers on the setup paths.
#. RTL, under the rule above.

The engine gate's clock pin sees the edge about 300 ps before the countdown
register at the slow corner, because the gate stands ahead of the tile's
insertion delay (Floorplan, Clock tree). Its enable path has ten cells of
zero test, of which the ECO's placement near the countdown cost the most. A
full rebuild synthesizes and places the test with the rest of the scheduler,
and the grade closed without an RTL change (Run record Speed grade closure).
Had it been needed, the candidate was the one that the eighth finding of the
reading of the release 1.1 enable named (Design review, Reading of the engine
gate enable, release 1.1): ``engine_active`` held in one register per engine,
loaded with the next cycle's value.

Area and power recovery (release 1.3)
-------------------------------------

Release 1.3 is a low-power build of release 1.1. It has the function of
release 1.1 (the frozen RTL with ``eco/rtl.patch``, and no further RTL
change), the same clock of 941 ps and limits, and the same outline, pins,
floorplan, macro placement and power grid, with less standard-cell power and
area, each cut at its cause. Both levels are built in full from that RTL as
``sfg_tile_lp`` and ``sfg_top_lp``, with the locked limits of those names,
and each configuration holds pins, pin order and outline to the routed 1.0
level. Releases 1.0, 1.1 and 1.2 stay buildable as released. Release 1.3 is
the 1.0625 GHz block for new integrations, and release 1.1 stays as its
signed-off fallback. The testbench and the power and IR workloads are those
of release 1.1 at 941 ps, and latency, spread and peak rate stay as in
release 1.1.

Targets
~~~~~~~

Every target of release 1.1 still holds (Budgets), and on the routed levels
at 941 ps:

=========================================== ============================= ==========================
Target                                      Figure                        Measured by
=========================================== ============================= ==========================
block standard-cell power, full load        60.7 mW at most, 8% below     the power loads
                                            66.02 mW
tile power, full load                       4.60 mW at most, 8% below     locked goal ``power_mw``
                                            5.005 mW
tile cell area                              3,600 um2 at most             locked goal
                                                                          ``cell_area_um2``
top's own cell area                         2,450 um2 at most             locked goal
                                                                          ``cell_area_um2``
hold buffers                                650 at most in the tile,      the grade report, by cause
                                            1,200 at most at the top
=========================================== ============================= ==========================

The tile's goal alone does not give the block's: with the tile at 4.60 mW
the top's own cells may draw 60.7 - 12 x 4.60 = 5.50 mW at most, 0.39 mW
under the first build. A target that three different, well-founded attempts
miss stays open in the pending list with its best figure and its cause.

Where the power and cells go
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build of the job is the function of release 1.1 built in full with
the scripts of release 1.0 (Run record Release 1.3 recovery, run 1). Its tile
is the 1.0 tile again, cell for cell. Its top, built in full rather than by
the ECO, carries no unloaded cells and a hold repair of its own. Power is the
full-load window of the workload at the typical corner (Power, How the
figures are made), split by ``make power-groups``.

=================== ======================== ======================== =========================
Group               Tile, release 1.1        Tile, first build        Top's own, first build
=================== ======================== ======================== =========================
clock network       1.71 mW, 929 buffers     1.708 mW (34.1%),        3.322 mW (56.4%),
                    and 793 gates            1,722 cells              646 cells
registers           (not split)              2.016 mW (40.3%)         1.286 mW (21.8%)
combinational       (not split)              1.213 mW (24.2%)         1.133 mW (19.2%)
hold buffers        999                      0.069 mW (1.4%), 999     0.148 mW (2.5%), 2,548
standard cells      5.005 mW, 22,400 cells,  5.006 mW, 22,400 cells,  5.889 mW, 16,753 cells,
                    3,675.6 um2              3,675.6 um2              2,562.0 um2
=================== ======================== ======================== =========================

The block of the first build draws 12 x 5.006 + 5.889 = 65.96 mW against
66.02 mW in release 1.1. The ECO top of release 1.1 has 18,599 cells in
2,711.0 um2, of which 3,461 are hold buffers, so the full build alone takes
149 um2 and 913 hold buffers off the top.

================================== =============================== ===============================
Hold buffers by cause              Tile, first build               Top, first build
================================== =============================== ===============================
bank inputs                        471                             17
tile input pins                    --                              1
output ports                       41                              --
flops fed by tile outputs          --                              443
flops fed by input ports           183                             456 (449 ``s_axis_tdata``)
flops fed by flops                 26                              305
scan paths                         278                             1,326
================================== =============================== ===============================

The grade report counts each buffer once, in the first class that its
fan-out reaches, in the order of the table.

Levers
~~~~~~

The levers follow the plan's order, which is the order of the first build's
shares: the clock network draws a third of the tile's power and over half of
the top's own, the hold buffers hold 82 um2 of the tile and 206 um2 of the
top, and sizing takes what is left.

#. Clock network. In the tile, synthesis puts up to 32 register bits behind
   one clock gate instead of about 6, which leaves 165 gates (162 inferred and 3 of the RTL) for the 793 of
   release 1.1, and the tree may size these gates up to ``ICGx5`` so that a
   gate drives its cluster. The three gates of the RTL's own wrapper stay
   ``ICGx1``, because the testbench's gate probes bind to that cell. Port
   buffering leaves alone a port whose net reaches such a kept cell, so a
   last step of the tile's routing stage puts a ``BUFx2`` behind the
   ``scan_en`` port and routes the touched nets again. The
   leaves of the tree aim at a slew of 80 ps at the slow corner instead of
   37.5 ps, which lets a gate drive a small cluster with no leaf buffer and
   stays under the sign-off's 60 ps at the typical corner. Each tile pin
   stays balanced against its tile's insertion by the clock step of release
   1.0, and the channel check holds every tile port register within 30 ps of
   its channel registers at both corners. The top keeps the clock gates of
   release 1.1, because 32-bit gates in the merge FIFO, with the scan order
   below, crowded the channel between tiles 3 and 9 beyond what global
   routing could clear. The top's leaves take 70 ps, because at 80 ps a
   merge result gate of the RTL, which stays ``ICGx1``, drove its flops at
   63.6 ps at the typical corner. A shallower top tree (a spine on an upper
   layer) was not built, because the top's power and the block's target are
   met without it.
#. Hold at its cause.

   * The scan chains are ordered again after the clock tree, so that
     neighbours share a leaf. In the tile all inner flops of the eight
     chains are taken in the depth-first order of the tree and cut into the
     chains' lengths, each chain keeping its ends. At the top each run of
     flops between two fixed ends keeps its flops and takes them leaf by
     leaf, nearest first, because the order of the tree there doubled the
     chains' wire in the channels.
   * The bank lead's floor at the fast corner rises from 20 ps to 40 ps at
     placement estimates, and the tile's request budget is derived again
     from it (below).
   * The ``s_axis_tdata`` capture flops were to be clocked early by a
     planned skew. Its window is empty (below), so none is built.
   * The merge flops fed by tile outputs are held to the channel's 30 ps,
     and the hold buffers that the repairs on estimated wires leave with
     slack to spare are taken out again on the routed wires, by a scripted
     step of the routing stage. It takes out a buffer only where its path
     keeps the repair margin of 10 ps and 20 ps besides at the worst
     corner, about a buffer's delay at the fast corner where hold binds,
     routes the touched nets again, and fails if any end that a removed
     buffer fed ends under the margin, or under its slack before where that
     was less. This step and the sizing below judge paths on the estimates
     of global routing, and a last step works on the extracted wires: it
     repairs slew and load, sizes up where that repair leaves a path under
     the level's kept setup margin, and every register input under 3 ps of
     hold slack at either corner gets delay buffers up to 8 ps (Run record
     Release 1.3 recovery, runs 14 to 18).

#. Sizing. Power recovery on paths with slack, after routing, by a scripted
   step of the routing stage that keeps the level's setup margin of release
   1.1 (+36.8 ps at the top, +27.6 ps in the tile). It sizes cells down
   where a path has that margin and 60 ps besides, which the wires routed
   again took on a first trial, routes the touched nets again, repairs
   slew, load and setup on the routed wires (in up to six rounds at the
   top of release 1.3 and three at the others), puts delay buffers in front of
   the ends that sizing took under the hold margin, and fails if setup ends
   under the margin or an end under the hold margin or its slack before. A level
   whose setup slack is within 1% of the period of its margin is left as it
   is, so only the top is sized.

Not planned: a threshold swap, since leakage is a small part of full-load
power at the typical corner (SLVT stays at 0%), and dropping the lanes'
constant upper bits, which would need a second RTL patch for about 23 um2.

The slower leaves change the register figures that the port budgets take.
From the kit's tables for ``SDFHx1`` at the slow corner, clock-to-output
rises from 151.7 to 163.2 ps and hold from 8.2 to 19.9 ps, and at the fast
corner by 3.7 ps and 2.4 to 3.6 ps. The channel budgets keep their figures:
the channel inputs' late arrival grows to about 323 ps against 380 ps, and
the output hold line of the slow corner (19.9 ps of hold and 30 ps of offset
against the budget of 40 ps) is covered by the tile's clock-to-output of over
160 ps at that corner. The fast corner, which binds hold, stays inside the
budgets. The sign-off times each of these paths on the routed levels.

Bank leads and budgets
~~~~~~~~~~~~~~~~~~~~~~

The four inequalities of the bank lead window (Floorplan, Bank lead window)
hold as they are. The request budget is the floor of the lead less the
bank's derated hold of 55 ps, and the tile's side is then the budget with its
own uncertainty and margin: a request pin changes no earlier than
``I + 20 + u_hold + m = I + 38`` ps after the tile pin's edge, with ``I`` the
view insertion. The top's write hold limit becomes

::

   L >= I - (I + 38 - h_bank - u_hold - m) / 1.05 = (0.05 I + 35) / 1.05

which is 38.4 to 39.5 ps at the fast corner for a view insertion of 107 to
130 ps, and 42.0 to 44.1 ps at the slow corner for 181 to 226 ps. The
low-power tile's views give 129.6 ps at the fast corner (pin slew 20 ps) and
226.2 ps at the slow corner (pin slew 40 ps) midway between their shortest
and longest clock paths, 2.6 and 8.6 ps more than release 1.1. Rounded
inward, every routed bank must lead its tile's flops by 40 ps or more at the
fast corner and 45 ps or more at the slow corner. The clock step holds each
tile's mean lead at placement estimates to 40 ps or more at the fast corner
and 120 ps or less at the slow corner, and fails where a branch cannot reach
the floor, because it can only add delay to a branch. ``make bank-leads``
holds each routed bank to the window below, and the budget is
``-(55 - 35) = -20`` ps:

=============================================== ================ ================
Item                                            Release 1.1      Release 1.3
=============================================== ================ ================
least mean lead at the fast corner, placement   20 ps            40 ps
least routed lead of any bank, fast and slow    12 ps, -54 ps    40 ps, 45 ps
most routed lead of any bank, fast and slow     175 ps, 168 ps   175 ps, 168 ps
request budget, ``set_output_delay -min``       -35 ps           -20 ps
request budget, ``set_output_delay -max``       190 ps           190 ps
read data budget, ``set_input_delay``           210 ps, 60 ps    210 ps, 60 ps
=============================================== ================ ================

The least leads of release 1.3 are those that the budget itself guarantees,
with no allowance for the tile's real clock-to-output, which is longer at the
slow corner. The read limits keep their form and the figures of release 1.0.
With ``h_read`` about 6 ps above ``I``, as in release 1.0, the read hold
limit is about 170 ps at an insertion of 209 ps, so raising the fast floor
leaves the read hold and the read budget intact. Slow leads run about 1.9
times the fast ones, so a fast lead of 40 ps is about 76 ps slow, inside the
35 to 130 ps that the read budgets take. The bank's figures rest on its
typical view with the 10% derate, so every limit is an estimate.

Planned skew at the stream capture flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The beat register ``u_distributor.beat_data`` takes ``s_axis_tdata`` with
only the input buffer in front of it. The port budget counts from the mean
clock arrival of the registers, while the beat register hangs behind its own
clock gate and three buffers. On the routed top of run 7 of the recovery
record it sees the edge 45.8 ps after the mean at the fast corner, and its
input hold misses by 32.4 ps before the margin. A planned skew ``s`` would
clock it early. Its window:

==================================== ==================================================
Bound                                Figure
==================================== ==================================================
hold of the input, fast corner       ``s >= 42.4`` ps there (the miss and 10 ps of
                                     margin). The tree builds skew on the slow
                                     libraries, and fast delays run 0.52 to 0.59 of
                                     slow ones, so 72 to 82 ps at the slow corner.
setup of the input                   ``s <= 396`` ps less the margin
setup of the beat gate's enable      the gate ``u_beat_gate`` is shared with
                                     ``beat_last``, ``beat_end``, ``beat_tile`` and
                                     ``beat_slot``, and its enable comes from
                                     ``s_axis_tvalid``; skew built ahead of the gate
                                     comes off that path's slack
hold of the fan-out                  the register feeds ``g_half[0].data``,
                                     ``g_half[1].data`` and a scan neighbour directly,
                                     and those paths already carry hold buffers, so
                                     ``s`` is bounded by about 0 ps
==================================== ==================================================

The window is empty, so the skew can only move hold buffers from the input
to the fan-out. A trial at 40 ps (slow corner) confirmed it (Run record
Release 1.3 recovery, run 8), and release 1.3 builds no planned skew. The
input's buffers stay, and the hold recovery takes out those that the routed
wires leave with slack to spare.

Checks
~~~~~~

On the routed recovery levels: scan shift and capture through every chain,
the four-state check, flat timing, the census, the three power loads with the
idle and half-rate ratios, the bank lead and engine gate report at both
corners, held to the window above, the channel report at the tiles' port
registers, the grade report (hold buffers by cause, threshold share), that
every RTL clock gate is still ``ICGx1`` (``make lp-gate-cells``), the
hand-off view check, and the locked bench on the recovery netlists for
latency, spread and peak rate.

Spare cells and a metal-only ECO (release 1.4)
----------------------------------------------

Release 1.3 holds no spare cells, so no fix to it can be made in metal alone.
Release 1.4 places groups of spare cells at both levels and then uses one of
them for a change of function, the window-start flag on ``out_data[15]``. It
has two parts, built beside releases 1.0 to 1.3, which stay buildable as
released.

=========================== ===================================== =====================================
Item                        Base of release 1.4                   Metal revision
=========================== ===================================== =====================================
function                    release 1.1                           release 1.1 with the flag
tile level, configuration   ``sfg_tile_spare``,                   the base tile, unchanged
                            ``signoff/sfg_tile_spare.toml``
top level, configuration    ``sfg_top_spare``,                    ``sfg_top_metal``,
                            ``signoff/sfg_top_spare.toml``        ``signoff/sfg_top_metal.toml``
locked limits               ``sfg_tile_spare``, ``sfg_top_spare`` those of ``sfg_top_spare``, included
RTL                         frozen RTL with ``eco/rtl.patch``     the same with ``eco/metal/rtl.patch``
build                       ``make spare``, both levels in full   ``make metal``, a metal-only ECO on
                            into ``build/spare``                  the routed base top
start of ``[frozen]``       routed 1.0 level: pins, pin order,    routed base top: base layers, clock
                            outline                               tree, pins, pin order, outline
=========================== ===================================== =====================================

The base's limits are those of release 1.3 with its goals (tile power
4.60 mW, tile cell area 3,600 um2, top's own cell area 2,450 um2). ``make
spare`` builds it from the patched copy of release 1.1 with the flow of
release 1.3, and it differs from release 1.3 only by the spare cells and
what placing them needs, so every difference in its figures has that cause.
The testbench is not locked for this release, because the flag changes what
it expects. The bench of releases 1.0 to 1.3 must still pass on their RTL.

=========================== ===============================================================
Target                      Runs
=========================== ===============================================================
``make spare``              both base levels in full: the tile to its abstract, then the top
                            to GDS
``make spare-report``       the spare report of the routed tile and the routed top, which
                            fails on any fault listed under Spare report
``make spare-hold-report``  the hold buffers of the base by cause (the grade report)
``make metal-src``          the three patches of ``eco/metal/`` on a second copy of the RTL
``make metal-bench``        every bench run on that copy
``make metal``              the patched synthesis, then the ECO on the routed base top up to
                            the flow's final report and GDS merge
``make metal-timing``       setup and hold of the flag's D path and port path at the slow
                            and fast corners
=========================== ===============================================================

Spare group
~~~~~~~~~~~

A group can build one state bit with its next-state logic and drive a port.
Every cell is regular threshold and one row (0.27 um) tall, and the widths
are those of the kit's LEF.

==================== ===== ========================== ========== ========================================
Cell                 Count Library cell               Width (um) Role
==================== ===== ========================== ========== ========================================
``ff0``, ``ff1``     2     ``SDFHx1_ASAP7_75t_R``     1.350      state bits, each on a chain
``nand0``, ``nand1`` 2     ``NAND2x1_ASAP7_75t_R``    0.324      next-state logic
``nor0``, ``nor1``   2     ``NOR2x1_ASAP7_75t_R``     0.324      next-state logic
``inv0``, ``inv1``   2     ``INVx1_ASAP7_75t_R``      0.162      next-state logic, a flop's true output
``aoi``              1     ``AOI21x1_ASAP7_75t_R``    0.432      a set or select term
``oai``              1     ``OAI21x1_ASAP7_75t_R``    0.432      a clear or select term
``xor``              1     ``XOR2x2_ASAP7_75t_R``     0.594      a compare or a counter bit
``buf``              1     ``BUFx4_ASAP7_75t_R``      0.378      drives a port or a long net
``lo``               1     ``TIELOx1_ASAP7_75t_R``    0.162      holds every spare input low
``hi``               1     ``TIEHIx1_ASAP7_75t_R``    0.162      a constant 1 for a change that needs one
group                14                               6.480      1.750 um2 of one row
==================== ===== ========================== ========== ========================================

``XOR2x2`` is taken rather than ``XOR2x1`` because it is narrower (0.594
against 0.648 um) and stronger. A cell is named
``spare_<region>_<index>_<cell>`` (``spare_merge_3_ff0``), where the region
is the unit of the scan flop nearest the group. The tie nets are named
``spare_<region>_<index>_low`` and ``_high``, apart from the tie cells. Every
gate input and each flop's D are on the group's tie-low net, and gate
outputs are open. The tie-high cell waits for a change that needs a
constant 1. A spare flop's SE is on the scan enable net of its chain
neighbour, and its SI and QN are ordinary chain links.

Grid
~~~~

A grid cell that holds logic gets one group, placed at the centre of its
logic cells, so that groups stand where the logic is and never over a tile
or a bank. The tile's logic fills its core, so its groups stand close to the
centres of the grid cells.

=================================== ============================ ==========================================
Item                                Tile                         Top
=================================== ============================ ==========================================
grid over the core                  2 columns by 10 rows,        40 x 40 um over 548.64 x 273.24 um
                                    22.68 x 12.744 um
groups                              20 (``back`` 9, ``resid``    39 (``distributor`` 12, ``merge`` 19,
                                    5, ``init`` 4, ``ctrl`` 2)   ``scheduler`` 3, ``ring`` 2,
                                                                 ``ring_core`` 1, ``channel`` 1,
                                                                 ``merge_out`` 1), 78 spare flops
logic cell to the nearest group     15.1 um, target 20 um        26.2 um, target 30 um
=================================== ============================ ==========================================

The figures come from ``make spare-report`` on both routed levels of the
working build at ``69fe02e``. The reach is half a grid cell's diagonal (13.0 um in the
tile, 28.3 um at the top) plus the offset of the group's centre. At the top
the groups stand in the channel, the distributor's column at the west end,
the merge at the east end and the ring, and one more, of region
``merge_out``, midway between the output registers of ``out_valid`` and
``out_last``. Where a grid cell's logic lies on two sides of a macro,
legalization can move the group well away from its point, which the spare
report's distance shows.

Placement, clocks and chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. After global placement and the placement repairs,
   ``flow/spare/place_spares.tcl`` legalizes the logic, finds the logic
   cells and scan flops by query, takes a point for every grid cell that
   holds logic and one between the output registers, and places each
   group's cells side by side in the nearest row that takes them. It then
   legalizes again, fixes the groups, and fails if a logic cell lies beyond
   the reach (``SPARE_REACH``, 20 um in the tile and 30 um at the top).
#. Each spare flop is stitched into a chain just ahead of the scan flop
   nearest its group, whose clock it takes later. Groups whose nearest scan
   flop runs on ``ring_clk`` form the region ``ring`` and lie on top chain
   15 (``scan_in[15]`` to ``scan_out[15]``). All others take ``core_clk``,
   and those beside a core-clocked flop of the ring form the region
   ``ring_core``. The chain order after the tree, as in release 1.3, puts
   them beside their leaf neighbours.
#. Spare flops stay off the clock until the tree is built, so the tree
   builder sees the sinks of release 1.3. ``flow/spare/cts_leaves.tcl`` then
   walks each clock from its port through buffers and inverters, stops at
   clock gates, and hangs each spare flop on the ungated leaf whose driver is
   nearest. Only a net that clocks flops counts as a leaf.
#. At the top, ``flow/sfg_top_spare/cts_post.tcl`` then moves the register
   of ``out_last`` onto the leaf of ``out_valid``, and the flops of the
   ``merge_out`` group onto the same leaf. In the working build both moved
   from ``clknet_leaf_61_core_clk`` to ``clknet_leaf_64_core_clk``. Timing
   repair then runs as in release 1.3.
#. After detailed routing, the tile runs the hold recovery of release 1.3
   and then the top's hold closure on the extracted wires
   (``flow/sfg_tile_spare/route_finish.tcl``).

The clock step comes after the tree because of the bank lead floor. With
the spare flops joined to the root before the tree, the tree builder changed
the tile's insertion delay, and the top's clock step failed with the banks of
tile 0 leading by 6.4 to 36.8 ps at the fast corner, under the floor of
40 ps. A first version of ``cts_leaves.tcl`` also took nets that fed clock
gates near the root as leaves, which made the tile's shortest clock path
35.7 ps and put tile flops 89 ps early at the top. With flops alone counted
as leaf sinks, the tile and the top come out as follows.

======================================== =================== ===================
Figure                                   Release 1.3         Base of release 1.4
======================================== =================== ===================
tile clock tree path, least and most,    196.5 and 234.8 ps  195.6 and 242.6 ps
slow corner, from the tile's views
bank leads at the top, fast corner       40 ps floor         48.1 to 64.2 ps
bank leads at the top, slow corner       45 ps floor         93.7 to 113.6 ps
======================================== =================== ===================

The base's figures come from the timing views of the routed base tile and
the clock step log of the base top, both in the working build.

The tile's hold recovery judges global-route estimates, and in the first
spare-cell build it left an input pin 1.1 ps short of hold at the slow
corner. The closing step on the extracted wires that the top of release 1.3
already runs now follows it in the tile as well.

Spare gates, tie cells and tie nets are dont-touch, so no repair sizes,
buffers or removes them. Spare flops are not, so their scan links take hold
buffers like any chain link, counted in the hold-buffer targets of release
1.3.

Cost
~~~~

Both levels' figures are measured on the working build at ``69fe02e``: the
sign-off of ``sfg_tile_spare`` and ``sfg_top_spare`` (SIGNOFF PASS, recorded
at ``c78770a``), ``make spare-hold-report``, ``make spare-power`` and
``make spare-checks``.

================================= ========================= =========================== =====================
Figure                            Tile                      Top's own                   Target
================================= ========================= =========================== =====================
spare groups and flops            20 and 40                 39 and 78
spare cell area                   35.0 um2, 1.02% of        68.2 um2, 2.86% of
                                  3,421.9 um2               2,385.4 um2
cell area                         3,421.9 um2 (3,373.5 um2  2,385.4 um2 (2,305.5 um2    3,600 and 2,450 um2
                                  in release 1.3)           in 1.3)
hold buffers                      292 (335 in 1.3)          707 (704 in 1.3)            650 and 1,200
power, full load                  4.185 mW (4.135 mW in     6.030 mW (5.788 mW          4.60 mW, tile
                                  1.3)                      in 1.3)
block power, full load            56.25 mW (55.41 mW in                                 60.7 mW
                                  1.3)
half rate and idle                50.9% and 3.6% of full                                60% and 15%
                                  load (50.7% and 3.2% in
                                  1.3)
flops behind clock gates          block 99.4% (census)                                  92%
================================= ========================= =========================== =====================

The top's own cells rose by 79.9 um2, of which the spare cells take 68.2
um2. A tile's flops count as gated through its engine gate, so only the
top's 78 spare flops, and the top's own ungated flops, count as ungated in
the census.

Spare report
~~~~~~~~~~~~

``scripts/spare_report.tcl`` reads a routed level and writes
``spare_report.txt`` beside it. ``make spare-report`` runs it on both base
levels. It gives the groups and spare cells by region with their share of
the cell area, the farthest logic cell from its nearest group, the spare
cells in use, each spare flop's clock and leaf net, the leaf of the output
registers, and every chain with its flops, spare flops and clocks. It fails
on a build without spares (``Spare report: no spare cell in sfg_tile`` on
the tile of release 1.3), and it fails on any of these faults:

* a spare cell of another library cell than its role, or not fixed,
* a group that lacks one of its 14 cells,
* a logic cell beyond the reach of the level's grid,
* spare cells in use that differ from the expected list (``SPARE_IN_USE``,
  empty for the base),
* a spare flop behind a clock gate, on no clock port, or on the other clock
  than its region's,
* ``out_valid`` and ``out_last`` on different leaves, a ``merge_out`` flop
  on another leaf, or no ``merge_out`` group at a level with those ports,
* a chain that breaks, mixes clocks, or leaves out a spare flop.

A spare cell counts as in use when a gate input is off its tie-low net or an
output other than a flop's QN is connected.

Window-start flag
~~~~~~~~~~~~~~~~~

``out_data[15]``, bit 15 of lane 0, is 1 on the first beat of every window
and 0 on every other valid beat. The first beat is the first valid beat
after a core reset or after a beat with ``out_last``. The bit-plane
formatter can then find a window's start without counting beats, also after
a core reset that drops a partial window. Releases 1.0 to 1.3 drive the bit
low, so the pin is the same in every release.

====================== ===================== ================================ ==================================
Register               Clock                 Reset                            Next value
====================== ===================== ================================ ==================================
``u_merge.out_first``  ``core_clk``,         1, synchronous, by the merge's   ``out_last`` in a cycle with
                       ungated               reset ``queue_reset``, as        ``out_valid`` at 1, otherwise
                                             ``out_valid`` and ``out_last``   held
====================== ===================== ================================ ==================================

``out_data[15]`` is the register's value. The change is a second RTL patch
after the release 1.1 patch, in the merge (``eco/metal/rtl.patch``), with
its model and testbench patches (``eco/metal/model.patch``,
``eco/metal/tb.patch``). ``make metal-src`` applies them in that order to a
second copy made from the patched copy of release 1.1. The rule of release
1.1 names its own two patches and does not read ``eco/metal/``, so releases
1.1 to 1.3 keep building from that copy as released.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

``make metal`` synthesizes the patched top with the settings of the base top
and then changes the routed base top in these steps:

#. ``flow/metal/plan_eco.py`` finds ``u_merge.out_first`` in the patched
   synthesis and takes the function of its D as a truth table over the
   register outputs that it reads (its own QN, those of the ``out_valid``
   and ``out_last`` registers, and those of the reset registers). It checks
   that ``out_data[15]`` is the inverse of the register's QN, and it proves
   over every input state that the spare gates' mapping gives the same
   table.
#. For each input of the mapping, the plan takes the net of the routed base
   nearest the ``merge_out`` group whose logic cone computes the needed
   function of the base's registers. It writes the pin connections as
   ``plan.tcl`` with a report, ``plan.txt``.
#. ``flow/metal/eco.tcl`` makes the connections, moves ``out_data[15]`` from
   its constant net to the group's ``buf``, fails if any cell was added,
   removed, moved or resized, and takes the wires off every net whose pins
   changed. Its report lists each changed net and each spare cell used.
#. ``flow/metal/route_changed.tcl`` routes the changed nets alone and fails
   on any violation left. Every other net's wiring is held as special wiring
   during the routing, because the detailed router rips up and moves the
   regular wires next to the nets that it routes.
#. ``flow/metal/splice_def.py`` and ``flow/metal/load_def.tcl`` put the new
   wires into the changed layout and check that each changed net carries
   them. The flow's final report and GDS merge then run on the result.

Net names do not survive synthesis, and the netlist has no active-high net
for ``queue_reset``, so the plan finds every input by its function rather
than by its name. The mapping is:

================ ====================================== ==========================================
Spare cell       Inputs                                 Output
================ ====================================== ==========================================
``nand0``        ``out_valid``, ``out_last``            ``valid_last_n``
``aoi``          ``!out_valid`` and ``flag`` (AND),     ``hold_n``
                 reset (OR)
``nand1``        ``valid_last_n``, ``hold_n``           ``next``, to D of ``ff0``
``ff0``          ``next``                               QN
``inv0``         QN of ``ff0``                          ``flag``
``buf``          ``flag``                               ``out_data[15]``
================ ====================================== ==========================================

So D = NAND2(NAND2(``out_valid``, ``out_last``), AOI21(``!out_valid``,
``flag``, reset)) and ``flag`` = INV(QN). The change uses six cells of the
group with 15 pin connections, and leaves ``ff1``, ``nor0``, ``nor1``,
``inv1``, ``oai``, ``xor`` and the tie cells as they are. In the routed top
of release 1.3 one tie-low cell and a ``BUFx12f`` drive all 24 zero bits of
the lanes on one net, so moving ``out_data[15]`` changes that net's wiring
as well.

Timing of the change
~~~~~~~~~~~~~~~~~~~~

No delay cell can be added after the base. ``out_last``, ``out_valid`` and
``ff0`` hang on one leaf, so their paths to D see only a few ps of skew.
The reset's path starts at registers on other leaves (the merge's reset
register and the core reset synchronizer), so it is the weak hold path.

================================== ========================== ========================== ==========================
Path                               Slow corner, setup         Fast corner, hold          Worst start
================================== ========================== ========================== ==========================
``ff0`` D                          +139.0 ps                  +54.3 ps                   reset synchronizer (setup),
                                                                                         ``ff0`` QN (hold)
``ff0`` to ``out_data[15]``        +233.1 ps                  +76.7 ps                   ``ff0`` QN
================================== ========================== ========================== ==========================

The slacks come from ``make metal-timing`` on the metal revision of the
working build at ``69fe02e``, in mode func. The reset's path from the
registers on other leaves is not the worst hold path.

``make metal-timing`` extracts the changed top at each corner and writes
``flag_timing_slow.txt`` and ``flag_timing_fast.txt`` with the setup and
hold slack of the D path and the port path, and their full paths beside
them. The sign-off of ``sfg_top_metal`` times every path at both corners. A
path that is short at the fast corner can be padded only with the group's
unused gates, wired on the tie cells as inverters (``nor0``, ``nor1`` or
``inv1``) or as a buffer (``xor`` with one input low).

Checks
~~~~~~

The base takes every check of release 1.3, with each figure given against
release 1.3, and the spare report. The metal revision takes:

* ``[frozen]`` against the routed base top, with the layers M1, M8, M9 and
  V8 unchanged,
* equivalence and RTL matching against the patched RTL, which also cover the
  value that the used spare flop captures in mode func,
* the testbench on the RTL and, in the gate-level check, on the netlist,
  with the flag checked on every valid beat,
* scan shift and capture through every chain, the used spare flop among
  them, although the capture check does not judge the value that it takes,
* the four-state check, with ``out_data[15]`` among the outputs that must
  not be unknown after reset,
* flat timing, and ``make metal-timing`` at both corners,
* ``out_data[15]`` out of the constant-output allowance, as in
  ``signoff/sfg_top_metal.toml``,
* the spare report of the metal revision, with ``SPARE_IN_USE`` set to the
  six cells that the ECO's report lists,
* the census, power loads, clock and channel reports and the view check,
* the hand-off views, with the LEF equal to the base top's footprint and pins.

Spares are not written in the RTL, because a wrapper there would add
registers whose next state the change alters and code whose mutants no test
can observe. If a trial base run shows a sign-off check that cannot read
layout spares, the fallback is such a wrapper in a patch of its own, with
the mutant check in its trial, and the change then drives its pins.

The top's clock network (release 1.5)
--------------------------------------

Release 1.5 is the top of the 1.4 base built in full again, with a clock
network designed for power and for the channel clock pairs. Its function is
that of the 1.4 metal revision: the second patched copy of release 1.4
(``make metal-src``), so that the window-start flag is synthesized and
placed beside the merge's output registers by the flow. No RTL changes. The
tile is the 1.4 base tile, ``sfg_tile_spare``, which the top reads as built.

=========================== ====================================================
Item                        Release 1.5
=========================== ====================================================
top level, configuration    ``sfg_top_clk``, ``signoff/sfg_top_clk.toml``, modes
                            func, shift and capture
locked limits               ``sfg_top_clk``: those of the 1.4 top and a goal of
                            295.55 mW on the sign-off command's power figure
tile                        ``sfg_tile_spare``, linked as built into
                            ``build/clk/sfg_tile``
RTL                         ``build/metal/src``, the 1.1 copy with the three
                            patches of ``eco/metal/``
build                       ``make clk``, into ``build/clk``
start of ``[frozen]``       routed 1.0 top: pins, pin order, outline
=========================== ====================================================

The sign-off command's power figure of the top counts the banks (240.03 mW
at 941 ps), the twelve tiles (12 x 4.185 mW) and the top's own cells, so the
goal of 295.55 mW holds the top's own cells to 5.30 mW. The project's power
loads measure the top's own figure.

Targets
~~~~~~~

Each figure is held against the base of release 1.4 in its release run.

=================================== =========================== ===============================
Figure                              Base of release 1.4         Release 1.5
=================================== =========================== ===============================
sign-off, every mode, both corners  SIGNOFF PASS                SIGNOFF PASS, DRC clean
top's own power, full load          6.030 mW                    5.30 mW at most
top's clock network, full load      3.538 mW                    by part, against the estimate
block power; half rate; idle        56.245 mW; 50.9%; 3.6%      55.52 mW; 60% and 15% at most
channel clock pairs, both corners   30.2 ps slow (miss)         27 ps at most
bank leads                          96.6 to 133.6 ps slow,      45 to 168 ps slow,
                                    52.7 to 74.7 ps fast        40 to 175 ps fast
engine gates                        pass                        pass at both corners
top cell area; hold buffers         2,385.4 um2; 707            2,450 um2; 1,200 at most
setup, hold, flat timing            +61.6, +6.9, +31.7/+3.2 ps  met, each against 1.4
census; SLVT                        99.4%; 0%                   92% at least; 35% at most
spare report; latency, spread, peak pass; 1,899, 0, 160         pass; 2,000, 0, 166.7 at most
=================================== =========================== ===============================

The 27 ps of the channel pairs is the 30 ps bound less a margin for a later
metal change, whose one instance in release 1.4 moved a pair by 3.9 ps. Its
terms at each tile are the spread of the tile's own port registers (about
14 ps), the spread of its channel registers, the step's residue, and the
difference between the corners, which the step cannot serve both ways.

Estimate
~~~~~~~~

Before the first build, the top's clock network of the 1.4 base was split
by part at full load (``make clock-power``) and each lever was priced
against it (``runs/clock_network.rst``, which also gives the measured
figures of each build):

=================================== ========= =================================================== ==========
Part                                1.4 (mW)  Lever                                               Estimate
=================================== ========= =================================================== ==========
tree above the clock gates          0.891     trunk, spine and one delay chain a column in place  0.55
                                              of delays repeated on every branch
ungated leaves                      0.443     below the late taps with the rest                   0.35
engine gates                        0.018     none                                                0.018
tile branches                       0.120     a step buffer on all twelve branches                0.14
bank branches                       1.756     no ``BUFx24``, a slower edge at the banks           1.28
unit gates                          0.051     one inferred gate an enable, up to 64 bits          0.04
leaves below the unit gates         0.260     none                                                0.26
spacing rule                        --        less coupling on the ruled nets                     -0.02
clock network                       3.538                                                         2.62
top's own power                     6.030                                                         5.11
=================================== ========= =================================================== ==========

The estimate reaches the goal without regrouping the merge FIFO's gates. It
did not price the cells that the levelling of the columns, the coarse steps
and the bank delay cells add.

Network
~~~~~~~

The clock port ``core_clk`` is on the north edge at x = 275.4 um, and every
sink of the core clock is reached from the central channel, 11.88 um high
between the two rows of tiles (y = 131.76 to 143.64 um). The network is
built before the tree builder by ``flow/clk/cts_spine.tcl``, which finds
every object by query: the tiles and their clock pins, the channel between
the two rows, the six columns of tile clock pins and the engine gates (the
clock gates whose output reaches a tile's clock pin).

======================== ================================= ==========================================
Part                     Cells                             Place and wiring
======================== ================================= ==========================================
trunk                    ``clock_trunk_0``, ``BUFx16f``    in the channel under the port; the port's
                                                           net runs down to it, held to M5 to M7
spine                    ``clock_spine_0`` and ``_1``,     in the channel at the middle column of
                         ``BUFx12f``                       each half (x = 156.0 and 412.1 um), held
                                                           to M5 to M7
early taps               ``clock_tap_0`` to ``_5``,        in the channel at each column's clock pin
                         ``BUFx8``                         x, one for the column's two engine gates
late chains              ``clock_late_C_S``, ``BUFx4``     a chain at each column's x that stands in
                                                           for the tile's insertion delay; the tree
                                                           builder builds below its end
engine gates             the twelve RTL gates, ``ICGx1``   moved into the channel row next to their
                                                           tile's clock pin
======================== ================================= ==========================================

Each early tap stands between its column's two tile clock pins, which face
each other across the channel at the same x, so the branches to the two
engine gates of a column have the same length within the channel's pitch.
The columns differ in their distance from the spine driver, by up to 85 um,
and the clock step takes that up for each tile. The trunk, spine and taps
are dont-touch, and so is every late chain cell.

Every other sink of the core clock hangs on the nearest column's late
chain: a clock gate of the top at the chain's end, an ungated flop on a
chain of ``BUFx2`` cells of its own that leaves the late chain two cells
before its end. The tree builder then runs four times: behind the top's
clock gates, then from the late chains' ends to the gates, where it
balances each gate by the tree behind it, then from the flop chains to the
ungated flops, and on ``ring_clk`` alone, so that neither clock is balanced
against the other. Trees are built of ``BUFx4`` to ``BUFx12f`` cells at
the 70 ps slew of release 1.3 (``BUFx8`` at most to the ungated flops), with
``BUFx16f`` and ``BUFx24`` out of use while it runs, because it sizes its
cells from the libraries beyond its list. In the first build the trees
below the late chains and behind the gates were built in one run, and the
gated flops came out about 100 ps after the ungated ones below the same
chain. Spare flops join their nearest ungated leaf after the tree, as in
release 1.4.

The late chain puts the top's registers where the tile's flops are: the
tile's flops see the edge at the tile pin plus the tile's midway insertion
delay (about 220 ps at the slow corner, from the tile's timing views),
while the trees below a late chain are about 100 ps deep. Each chain
starts with six ``BUFx4`` cells (``CLOCK_LATE_STAGES``). After the tree,
each flop chain takes ``BUFx2`` cells (17 ps at the slow corner) until the
column's ungated flops are within half a cell of its gated ones, up to
eight. The columns are then levelled: the shallower columns take whole
``BUFx4`` cells at the head of their chain until their flops are within half
a cell (11 ps) of the deepest column's, up to four, since paths between
columns see the difference, and every chain takes one more while a tile is
later than its channel registers by more than half a cell, up to four,
because a tile's step can only delay it.

Tile and bank branches
~~~~~~~~~~~~~~~~~~~~~~

After the tree, ``flow/clk/cts_branches.tcl`` builds every tile's branch:

#. A step buffer ``u_tile_T_clock_step`` stands at every tile clock pin,
   so that a branch can move either way.
#. Each tile's five banks get a branch of their own, ``bank_clock_root_T``
   (``BUFx12f``), from the engine gate's output ahead of the step, and a
   tree of ``BUFx4`` to ``BUFx8`` cells built to 100 ps of slew and 15 ps of
   skew. Banks ahead of the step lead their tile by the step too, which
   keeps the fast corner's floor. The wires down a bank column are too
   resistive for one cell to drive three banks, so each bank keeps a leaf
   cell of its own.
#. The flop chains are set and the columns levelled, as above.
#. The clock step of each tile: whole ``BUFx4`` cells ahead of the step
   buffer, up to four, while the tile's flops are more than 12 ps
   (``CLOCK_STEP_COARSE``) ahead of the mean of its channel registers at
   the slow corner, then the size of the step buffer, from ``BUFx2`` to
   ``BUFx12f``, that brings the worse corner nearest. The sizes differ by 1
   to 4 ps, so the step resolves a few picoseconds and can add delay to a
   branch that had no step buffer before, as tiles 5 and 8 of release 1.4
   needed (they were early, at 295 to 305 ps against about 325 ps at the
   other pins). Whole cells go ahead of the bank branch as well, so that
   the banks move with their tile.
#. After global routing, ``flow/clk/route_step.tcl`` steps every tile
   again on the routed estimate, with up to two more whole cells, each
   kept only where it brings the tile nearer, and a new size. It then holds
   each tile's earliest bank to 155 ps at the slow corner on the routes,
   with ``BUFx4`` cells at the bank branch's root while the latest bank
   keeps 40 ps at the fast corner, since the step moves a tile and not its
   banks, and repairs the hold that the moved branches break. The branch
   cells that the tree placed stay where they are through that repair, its
   legalization and the incremental route after it: when legalization moved
   one of them 4.75 um, the route took its branch round the die's edge and
   two banks left their lead windows. It also makes
   the buffer behind each input port dont-touch, because the recovery
   after detailed routing had taken out the one behind ``ring_rst_n``. In the second
   build the routes had put the channel registers 15 to 25 ps later than
   their placement estimate at the slow corner.
#. The bank leads are checked on each bank at both corners: the earliest
   bank against 125 ps at the slow corner and the latest against 40 ps at
   the fast one. A branch over the slow bound takes ``BUFx4`` cells at its
   root while that raises the smaller margin. The build stops at 150 ps
   slow or 35 ps fast.

A tile's channel registers are the top registers that launch into its
inputs (``core_rst``, ``ld_*``, ``cmd_*``, ``cfg_*``) or capture its
results (``res_*``), as the channel clock check counts them. The step aims
at the middle of their spread, which bounds the worst pair better than their
mean.

Bank leads
~~~~~~~~~~

The banks keep the lead window of the 1.4 tile (Bank leads and budgets,
with the figures of the low-power build): 45 to 168 ps at the slow corner
and 40 to 175 ps at the fast one, because the tile's write hold needs 42.0
to 44.1 ps at the slow corner and its read hold allows 168.7 ps. The read
limits keep the figures of release 1.0, which were not read again on the
1.4 tile. The flow's bounds sit inside the window by the change from
placement estimates to routed wires, which raised the leads by 9 to 15 ps
at the fast corner and by up to 34 ps at the slow one in the builds of
``runs/clock_network.rst``. The
tile pins' slews in the first build gave midway insertions of 215.5 to
221.8 ps, against about 220 ps in release 1.4. The window's limits take the
insertion only through the 5% derate, about 0.3 ps for that spread, so the
window stands.

The bank's timing tables are those of the stand-in memory model, which are
constant in the clock slew, so the 100 ps edge at the banks costs no timing
in these views. A real memory's tables would have to be read for that slew.
The sign-off command's clock slew item leaves out the 60 bank and 12 tile
clock pins, which are held by their Liberty limits alone.

Spacing rule
~~~~~~~~~~~~

The kit allows only the widths of each layer's width table (the least are
0.024 um on M4 and M5 and 0.032 um on M6 and M7; the wider ones start at
0.12 and 0.16 um) and rectangles only, so the rule widens spacing, not
width. ``clock_space`` keeps the layer's own width and a spacing of one
pitch (0.036 um on M2 and M3, 0.048 um on M4 and M5, 0.064 um on M6 and
M7), which blocks the next track and leaves one free track on each side.
No trunk or spine net takes a wider width. The tree builder's own rule is
off.

``flow/clk/cts_rule.tcl`` gives the rule, after the repairs of the clock
tree stage, to every net that ``ruled_clock_nets`` (``flow/clk/clock_nets.tcl``)
returns:

* every clock net from the port through buffers to the clock pins of the
  clock gates, the trunk, spine and taps included,
* every net below an engine gate, through buffers, to the tile and bank
  clock pins,
* the gated clock nets of every top register in a channel pair, from the
  register's clock pin up through buffers to its gate, or to the port for a
  register on the ungated clock.

The last kind covers nets such as ``_12672_``, the gated clock net of tile
11's merge registers in the 1.4 base, to which the metal revision's new
wires coupled 1.1 fF and 3.9 ps. Other leaf nets keep the default rule.

``make clk-clock-report`` runs the clearance check, which measures every
ruled net's clearance to the nearest shape of another signal net on the
same layer against the rule's spacing, and fails where a net lacks the rule
or comes closer. It does not look at M1, at supply nets, or within two
pitches of a cell that the net connects to, where pins must be reached. It
failed on the 1.4 base top, which has no such rule (396 of 396 nets without
it), and on the first build of release 1.5, which has it (13 of 346 nets
with 68 shapes under the spacing), because the router does not keep a
rule's spacing from its neighbours everywhere. After detailed routing,
``flow/clk/route_clearance.tcl`` therefore routes the close neighbours
again, with the tracks beside the clock wires blocked and the ruled nets
held as they are, in passes that are taken back when they leave more
shapes or any routing violation. Shapes at a neighbour's own pin beside a
clock wire cannot be moved that way, and stay.

Clock gates
~~~~~~~~~~~

The 78 clock gates of the RTL stay ``ICGx1`` and dont-touch, because the
testbench's gate probes bind to that cell, and each stays with its own
enable. That includes the merge FIFO's 32 entry gates, so the FIFO is not
regrouped and keeps the gates of release 1.1. Synthesis puts each enable's
register bits behind one inferred gate, up to 64 bits
(``GRADE_GATE_MAX_BITS_clk_sfg_top``), where its default split them into
gates of about six, and the tree sizes the inferred gates as in release
1.3. No gate is moved to the centre of its flops after placement; the
placer puts each where its flops pull it.

======================== ============ ============
Gates by unit            Release 1.4  Release 1.5
======================== ============ ============
engine (top)             12           12
merge (RTL)              51           51
distributor (RTL)        9            9
scheduler (RTL)          6            6
inferred, ``core_clk``   26           19
inferred, ``ring_clk``   28           4
all                      132          101
======================== ============ ============

Spare cells
~~~~~~~~~~~

The spare groups, their reach, ties, chains and flops on the ungated clock
are those of the 1.4 base (Spare cells and a metal-only ECO), placed by the
same scripts. The flag's register is now placed by the flow beside the
merge's output registers, and the group ``spare_merge_out_0`` stays unused.
A later metal change on this top reruns the clearance check and the
channel clocks.

Checks
~~~~~~

Every check of the 1.4 base runs on ``sfg_top_clk`` with the 1.4 tile, each
figure against the base:

* the sign-off in every mode at both corners, with equivalence and RTL
  matching against the 1.4 RTL (``build/metal/src``),
* scan shift and capture through every chain, four-state with
  ``out_data[15]`` judged, flat timing and the census (``make clk-checks``),
* bank leads and engine gates at both corners, and the channel clocks at
  both corners against 27 ps (``make clk-checks``),
* the three power loads, power by group and the clock network by part
  (``make clk-power``),
* hold buffers by cause (``make clk-hold-report``) and the spare report
  (``make clk-spare-report``),
* the clock report and the clearance check (``make clk-clock-report``),
* the hand-off views with the view check and the LEF held to the 1.0 top's
  footprint and pins (``make clk-handoff``).

The clock report gives the trunk, spine and taps, each gate's and each tile
pin's arrival against its target at both corners, the insertion and spread
of the top's flops, the tile flops and the banks, the gates by unit, and
every clock net with its rule, length, layers and coupling.

Results
~~~~~~~

The working build at ``76a8e5e`` (build 14 of ``runs/clock_network.rst``)
against the targets. Its sign-off gives SIGNOFF OPEN, with every check
passed but the power goal, and setup +58.2 ps and hold +6.6 ps.

=================================== =========================== ===============================
Figure                              Target                      Working build
=================================== =========================== ===============================
channel clock pairs, slow; fast     27 ps at most               21.4 ps; 16.9 ps
engine gates, slow; fast            27 ps at most               19.2 ps; 16.2 ps
bank leads, slow corner             45 to 168 ps                89.7 to 162.5 ps
bank leads, fast corner             40 to 175 ps                51.7 to 91.0 ps
top's own power, full load          5.30 mW at most             5.596 mW, missed
top's clock network                 by part, against estimate   3.091 mW against 2.62 mW
block power, full load              55.52 mW at most            55.81 mW, missed
half rate; idle                     60%; 15% at most            50.9%; 3.6%
top cell area; hold buffers         2,450 um2; 1,200            2,423.2 um2; 839
flat timing, setup and hold         met                         +31.7 ps, +3.2 ps
census; SLVT                        92%; 35%                    99.4%; 0.0%
spare report                        pass                        39 groups, no fault
clearance of the ruled nets         pass                        25 shapes of 16 of 486 nets,
                                                                fail
=================================== =========================== ===============================

The clock network by part is in the release notes (Release 1.5). The
power goal was missed after three attempts, whose figures the run record
gives: the lowest top's own power of any build, 5.32 mW, had the trees
behind the top's clock gates unbalanced and the channel clocks at 47.7 ps,
and balancing those trees cost about 0.3 mW in each form tried. Of the
bank branches' 1.29 mW, 0.91 mW is the switching of the 60 bank clock pins
and their wires, which no branch design removes.

