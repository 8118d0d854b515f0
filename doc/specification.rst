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

================================================ ================== ==========
Latency item                                     Budget (cycles)    RTL
================================================ ================== ==========
input register and broadcast to the tile         4 or fewer         4
last beat to the start of init                   4 or fewer         2
seven passes of 256 words                        1,792              1,792
pipeline of each pass, 24 or fewer               168 or fewer       95
back-projection 3 stops after DMD row 13         -32                -42
merge and output register                        8 or fewer         6
total, against the 2,000-cycle target            1,944 or fewer     1,899
================================================ ================== ==========

The passes take 266 + 3 x 272 + 2 x 281 = 1,644 cycles up to back-projection
3, whose last core position reaches the tile's pins 247 cycles after its
start. The latency that the testbench measures, 1,899 cycles, is the same for
every window. An engine's next initial pass can begin only after its
back-projection 3, so the engine period is about 1,894 cycles, and twelve
engines could take one window every 158 cycles. The spacing rule binds first,
so with the source always valid a window is taken every 160 cycles. Three
fields at 120 Hz need one every 205 cycles (5.18 million windows a second at
1.0625 GHz).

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
first settings transfer after the reset has completed. The interface
specification gives what each reset alone does and its minimum length.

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
