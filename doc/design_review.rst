Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it. A second reading of the
same documents added four cases on resets, framing and the register ring.
Each row gives the failing case, its severity, the fix that is now in the
specification, and the testbench run that covers it (``+test=NAME``, see the
verification guide).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Windows taken 128 cycles apart (from idle, or with the source always
       valid) send 144 positions every 128 cycles. The merge FIFO grows by
       about 16 entries a window and the twelfth window leaves 164 cycles
       late (2,108 cycles).
     - high
     - The distributor takes a first beat only after 32 cycles without a
       beat since the previous window's last beat, so last beats are at
       least 160 cycles apart. The FIFO peaks at about 21 of its 32 entries.
     - ``peak`` (always valid from idle, 24 windows or more), ``stalls``
       (idle gap, then always valid; an 80-cycle stall inside a window
       followed by a back-to-back window); equal latency of at most 2,000
       cycles, 144 positions a window, and the merge's overflow assertion
   * - A white window (every pixel 4095) gives core values of 4094 or 4095,
       which round half up to 1024 and wrap to 0 in a 10-bit lane.
     - high
     - The output value is rounded half up and saturated at 1023, in the
       model and the RTL.
     - ``extremes`` (full scale under the reset clamp limits, and the upper
       clamp limit at 4093, 4094 and 4095)
   * - A TLAST on beat 64 starts the initial pass while the engine's previous
       window is still in back-projection 3 on the same bank. A TLAST on beat
       140 writes past address 127.
     - medium
     - Windows are framed by counting 128 beats. A mismatch sets the sticky
       ``framing_error`` flag, which the ring reads back. How each kind of
       mismatch is resolved is given by the next table.
     - ``framing`` (TLAST at beat 64, at beat 140 and missing, each right
       after a full window to a busy engine)
   * - With an asynchronously asserted reset, the synchronously reset
       ``s_axis_tready`` flop still reads 1 at the next edge, so the source
       hands over a beat that the distributor, already in reset, drops. A
       beat taken in the first cycle after release can also reach a tile
       whose reset path is deeper.
     - medium
     - ``s_axis_tready`` is gated by the reset synchronizer's output and
       rises only after the last stage of the reset path to the tiles has
       released.
     - ``resets`` (core reset at several phases during a load, no handshake
       in reset, a beat in the first cycle after release)
   * - An engine mask of 0 written at beat 64 of a load holds tready low, so
       the open window never completes and never leaves.
     - low
     - The mask is read only when an engine is chosen for a first beat. An
       open window is loaded and processed to the end.
     - ``ring`` (a mask of 0 written at several beat positions of a load)
   * - Two frame banks that ping-pong by window give the shared stream one
       window every 256 cycles, 25% too slow for three fields at 120 Hz. A
       rate buffer that keeps the ping-pong needs about 16 kbit at the top.
     - medium
     - Both frame banks are written together, half a beat each, and
       alternate in time with the load. The specification records the
       departure with these numbers.
     - ``peak`` (at most 166.7 cycles a window) and ``workload`` (one window
       every 205 cycles), with the frame banks written at one beat a cycle

Cases on resets, framing and the ring
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A core reset alone after beat 59 of a window, or one beat lost
       upstream, restarts the beat count while the source goes on. Every
       later window is then offset by the lost beats and nothing realigns
       the stream.
     - high
     - An early TLAST discards the partial window and restarts the count for
       the same engine. Beat 127 without TLAST still completes the window,
       and every later beat up to and including the next TLAST is
       discarded. Both set ``framing_error``.
     - ``framing`` (early, late and missing TLAST), ``resets`` (core reset
       in mid-window with the source running on)
   * - A core reset alone returns the core's copy of step, clamp limits and
       engine mask to their reset values while the ring still holds the
       values that were written. No update is pending, so nothing is sent
       again, and a disabled engine can be used.
     - high
     - The ring repeats the settings transfer continuously, so the core
       always converges on the ring's values. After a core reset
       ``s_axis_tready`` stays low until the first transfer has completed.
     - ``resets`` (step 3 written before a core reset alone, windows after
       it computed with step 3; two ring updates during a core reset)
   * - A reset that is asserted asynchronously at the synchronizer reaches
       ``s_axis_tready`` and the synchronously reset flops at any phase, so
       the port changes inside the source's sampling window and
       ``out_valid`` and ``out_data`` can reset on different edges.
     - medium
     - Both reset synchronizers synchronize assertion as well as release.
       ``s_axis_tready`` is gated by the registered synchronizer output, so
       it falls just after a clock edge and before the distributor resets.
     - ``resets`` (core reset at several phases of a cycle, port values
       checked at every edge)
   * - A ring master that starts shifting in the first ring clock after
       ``ring_rst_n`` rises loses the first bits while the ring's reset
       synchronizer still holds it in reset. The ring has no way to refuse
       them, so an update then loads fields from the wrong bit positions.
     - medium
     - A registered ``ring_ready`` output is low until the ring's internal
       reset has released. The master shifts and updates only while it is
       high.
     - ``resets`` (shift attempts during and right after a ring reset)

Review of the revised specification
-----------------------------------

The specification that took in the cases above changed the architecture
(``ring_ready``, the continuous settings transfer, synchronized reset
assertion, realignment on TLAST), so it was read again in the same way, from
the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The mask is {0, 5} and a window to engine 5 ends with TLAST on beat
       10 while a transfer adds engine 3, which is busy. "The same engine"
       sends the next first beat to engine 5 at once, while the round-robin
       rule waits for engine 3. With a new mask of {0}, the first reading
       uses a disabled engine.
     - medium
     - A discarded window leaves the round-robin order unchanged. The engine
       for a first beat is chosen again in every cycle with the mask of that
       cycle.
     - ``framing`` and ``ring`` (early TLAST with a mask change in the
       discarded part)
   * - With a minimum-length core reset, a tile that is reset a few stages
       later than the merge can still deliver a result of a lost window
       after the merge has left reset.
     - medium
     - The result path at the top stays in reset until the tiles' own reset
       has taken effect.
     - ``resets`` (minimum-length core reset during a window's output)
   * - ``g + 2^(n-1)`` reaches 524,736 at the reset step, beyond the 20 bits
       that the specification gave for ``g``. A 20-bit rounding adder wraps
       and gives 0 where the model gives 250 (full-scale frame,
       ``clamp_hi`` of 1000).
     - medium
     - The specification states that the rounding sum needs 21 bits and that
       ``v`` lies in -2048 to 6143.
     - ``extremes`` (full-scale frame with ``clamp_hi`` of 1000)
   * - ``error_clear`` held at 1 clears every later framing error before the
       master can read it, for at least the 43 ring cycles that the next
       write takes.
     - medium
     - ``error_clear`` is a one-shot request that reads back 1 until a
       transfer has carried it. The status snapshot is taken after the
       transfer's clear.
     - ``framing`` (error, clear, read back, a second error after the
       clear)
   * - The specification said that frame lanes hold zeros above bit 11, while
       the tile writes the input beat as it comes, so a lane of 0xF800 gives
       two different bank words.
     - low
     - The distributor clears bits 15:12 of every lane.
     - ``extremes`` (input lanes with their upper bits set)
   * - The pass overheads rested on unit notes that the specification did
       not yet have, and back-projection in raster order needs at least 17
       cycles of read-ahead, which leaves little of a 24-cycle budget.
     - low
     - The specification describes each unit's read and write order and
       gives the measured pass lengths and latency.
     - ``peak`` and ``workload`` (latency figure)

The same reading found five places where two implementations could differ
at the ports: how the 32 idle cycles are counted around discarded beats,
``settings_applied`` at an update edge and after either reset, the reset
values of the read-only ring fields, the exact edges of ``s_axis_tready`` and
``out_valid`` around a core reset, and the figures a tile bench needs. The
interface specification now gives one outcome for each.

Review of the bank clock plan
-----------------------------

The plan clocks each bank about 60 ps ahead of the tile flops that drive
it, from the top's tree. On the routed top that lead was 88 ps at the slow
corner and 36 ps at the fast one, and the top carried about 15,200 hold
buffers, almost twice its own logic. The bank's hold is 55 ps at every
corner because its view is typical only, while the tile's clock-to-output
shrinks to about 57 ps at the fast corner, so a write needs about 26 ps of
lead there. The read data bounds the lead at 120 ps at the slow corner.
A lead taken from the top's low threshold tree keeps 0.41 of itself at the
fast corner, because the tile's own tree keeps 0.55 and the branch 0.62,
and 60 banks on one root spread over 32 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A bank clocked from the top's shared tree leads its tile's flops by
       36 ps on average at the fast corner, and by under 10 ps for many
       pairs, so the writes need about 15,200 hold buffers, which crowd
       global routing.
     - medium
     - Each tile's banks hang on a branch of buffers fed at that tile's
       clock pin, delayed by whole buffers until the lead suits both
       corners. The branch, the tile's own tree and the top's tree are all
       built of the same low threshold buffers, so the lead and the tile's
       insertion delay scale alike from corner to corner. A bank clock taken from the tile's own tree (a
       new tile output) and a second launch of the write data (negative
       edge or one more cycle in each of seven passes) need RTL changes
       after the freeze and were not built.
     - ``runs/top_clock_plan.rst``: bank leads of 71 to 107 ps slow and 29
       to 64 ps fast, 3,271 hold buffers, tile and top registers within
       0.1 ps at the fast corner, flat hold +6.2 ps, sign-off slack, clocks
       and electrical checks on the routed top

This case has not yet been read by a reviewer who had no part in the plan.
