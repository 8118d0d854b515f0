Sackville-SFG interface
=======================

This document specifies what you see at the ports of ``sfg_top`` and
``sfg_tile`` and in the register ring, in enough detail to verify the block
from its ports. All times are in cycles of the named clock, and "edge" means
a rising edge.

Top-level ports
---------------

================== ===== ========== ====== =====================================================
Port               Dir   Clock      Edge   Function
================== ===== ========== ====== =====================================================
``core_clk``       in               north  core clock
``core_rst_n``     in    async      north  core reset, active low
``s_axis_tdata``   in    core_clk   west   128 bits, eight pixels in 16-bit lanes
``s_axis_tvalid``  in    core_clk   west   beat valid
``s_axis_tlast``   in    core_clk   west   last beat of a window
``s_axis_tready``  out   core_clk   west   beat accepted when high with tvalid
``out_valid``      out   core_clk   east   one DMD position this cycle
``out_data``       out   core_clk   east   64 bits, four 10-bit values in 16-bit lanes, and
                                           the window-start flag in bit 15 (release 1.4)
``out_last``       out   core_clk   east   last position of a window
``ring_clk``       in               north  ring clock
``ring_rst_n``     in    async      north  ring reset, active low
``ring_shift``     in    ring_clk   north  shift the ring by one bit
``ring_update``    in    ring_clk   north  apply the ring's write fields
``ring_in``        in    ring_clk   north  serial data in
``ring_out``       out   ring_clk   north  serial data out
``ring_ready``     out   ring_clk   north  ring out of reset and able to shift
``test_mode``      in    static     south  test mode, 0 in function
``scan_en``        in    core_clk   south  scan shift enable
``scan_in``        in    core_clk   south  16 scan inputs (chain 15 on ring_clk)
``scan_out``       out   core_clk   south  16 scan outputs (chain 15 on ring_clk)
================== ===== ========== ====== =====================================================

Input stream
~~~~~~~~~~~~

The stream follows AXI4-Stream. A beat is transferred at an edge of
``core_clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both high.
Lane ``l`` occupies bits ``16l + 15`` to ``16l``, and its pixel is in bits
11:0. The upper four bits of each lane are ignored. Beat ``n`` of a window
(``n`` from 0 to 127) carries pixels ``x = 8b + l`` of row ``y``, where
``n = 4y + b``.

The distributor counts beats. A window is the 128 beats from a first beat
onwards, and its last beat is the one it counts as beat 127.

=============================================== ==========================================================
Case                                            Outcome
=============================================== ==========================================================
``s_axis_tlast`` on beat 127 only               normal window
``s_axis_tlast`` on beat ``n`` below 127        the ``n + 1`` beats are discarded and ``framing_error`` is
                                                set; the next beat is a first beat, steered as if the
                                                discarded beats had not come
no ``s_axis_tlast`` on beat 127                 the 128 beats are processed as a window and
                                                ``framing_error`` is set; every later beat up to and
                                                including the next one with ``s_axis_tlast`` is discarded
=============================================== ==========================================================

A discarded window produces no output and does not count as a window for the
spacing rule or the round-robin order. Discarded beats after a long window
are accepted at the full rate. The distributor clears bits 15:12 of every
lane before the beat reaches a tile, so a frame bank holds zeros there.

``s_axis_tready`` is high for every beat of a window after its first. For a
first beat it is high exactly when all of these hold, and one cycle later
when the core has just taken an ``engine_mask`` that changes the chosen
engine:

* the core is out of reset, including the reset path to the tiles, and has
  received the ring settings at least once since the core reset ended,
* at least one engine is enabled in ``engine_mask``,
* the next enabled engine in round-robin order is ready (see the
  specification, section Window schedule and latency),
* at least 32 cycles without an accepted beat have passed since the last beat
  of the previous window that was not discarded. The 32 cycles are counted
  and need not be consecutive, so discarded beats in between delay the next
  first beat by one cycle each. After a core reset the first window is not
  held by this rule.

The round-robin order starts at engine 0 after reset. After a window has gone
to engine ``e``, the next window goes to the first enabled engine after ``e``
in the order 0 to 11, wrapping round. The choice is made again in every cycle
until a first beat is accepted, with the mask of that cycle, so a mask change
while the distributor waits for a busy engine takes effect at once.

Output stream
~~~~~~~~~~~~~

A beat is valid at an edge where ``out_valid`` is high. There is no
backpressure. A window leaves as 144 beats in raster order, ``i`` from 2 to
13 and, within a row, ``j`` from 2 to 13, with ``out_last`` high on the last.
Windows leave in the order of their first beats. Lane ``k`` of ``out_data``
is bits ``16k + 15`` to ``16k``.

======================================= =============================================================
Bits of ``out_data``                    Content
======================================= =============================================================
``16k + 9`` to ``16k``                  the output value of subframe ``k``
15                                      window start: in release 1.4, 1 on the first beat of a
                                        window and 0 on every other valid beat; 0 on every beat
                                        in releases 1.0 to 1.3 and in the base of release 1.4
``16k + 15`` to ``16k + 10``, except 15 0
======================================= =============================================================

The first beat of a window is the first valid beat after a core reset or
after a beat with ``out_last``. You can therefore find a window's start from
bit 15 alone, also after a core reset that cut a window short.

While ``out_valid`` is low, ``out_data`` and ``out_last`` carry no meaning.

Latency
~~~~~~~

A window's latency is the number of ``core_clk`` cycles from the edge that
transfers its last input beat to the edge that carries its last output beat.
It is the same for every window and at most 2,000 cycles, whatever the gaps
and stalls in the input stream. The value is fixed by the RTL and is recorded
in the run records. A window's beats leave within the 188 cycles that end at
its last beat.

Register ring
-------------

The ring is a 42-bit shift register on ``ring_clk``. At an edge where
``ring_ready`` is high:

* with ``ring_shift`` high, every bit moves one place towards bit 0, bit 41
  takes ``ring_in``, and ``ring_out`` shows the new bit 0;
* with ``ring_shift`` low and ``ring_update`` high, the write fields of the
  ring are copied into the settings;
* with ``ring_shift`` low, the read-only fields take the current status,
  including at an update edge, where they show the state after the update.

``ring_out`` is always bit 0 of the ring, so to read and write the whole ring
you present the new bit 0 on ``ring_in`` first and shift 42 times, sampling
``ring_out`` before each shift. ``ring_update`` is ignored while
``ring_shift`` is high. While ``ring_ready`` is low, ``ring_shift`` and
``ring_update`` are ignored.

========= ===================== ======== ======= ====================================================
Bits      Field                 Access   Reset   Function
========= ===================== ======== ======= ====================================================
2:0       ``step``              rw       2       back-projection step shift
14:3      ``clamp_lo``          rw       0       lower clamp limit of subframe values
26:15     ``clamp_hi``          rw       4095    upper clamp limit of subframe values
38:27     ``engine_mask``       rw       0xFFF   engine ``e`` takes windows when bit ``e`` is 1
39        ``error_clear``       w1       0       1 clears ``framing_error`` once, see below
40        ``framing_error``     ro       0       sticky framing error of the input stream
41        ``settings_applied``  ro       0       the last settings update has reached the core
========= ===================== ======== ======= ====================================================

After a ring reset the ring holds the reset values of the write fields, which
are also the settings.

Transfer of settings and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring sends its settings (the write fields as the last update left them,
not the shift register) to the core domain over a four-phase request and
acknowledge handshake, and repeats it as soon as the previous transfer has
finished. The core takes the settings when it sees the request, and returns a
snapshot of ``framing_error`` with its acknowledge. The snapshot is taken
after the transfer's own clear, so a transfer that clears the flag returns 0
unless a new framing error came in the same cycle.

``settings_applied`` is 1 once a transfer that started after the last update
that changed ``step``, ``clamp_lo``, ``clamp_hi`` or ``engine_mask`` has been
acknowledged. It reads 0 from the edge of such an update until then, which
takes no more than two rounds of the handshake. A round takes at most six
``ring_clk`` cycles and six ``core_clk`` cycles. It is 0 after a ring reset
until the first transfer is acknowledged, and a core reset alone does not
change it. An update that changes none of these fields, and shifting without
an update, leave it as it is.

An update with bit 39 at 1 requests one clear of ``framing_error``. The
request waits in the ring and travels with the next transfer that starts
after the update. Bit 39 reads back as it was shifted in, and every further
update with bit 39 at 1 requests another clear. A master therefore writes 0
to bit 39 in the writes that are not meant to clear the flag.

=========================================== ====================================================
Setting                                     Takes effect
=========================================== ====================================================
``step``, ``clamp_lo``, ``clamp_hi``        for each window whose initial pass starts after the
                                            core has taken the transfer
``engine_mask``                             for the next choice of an engine for a first beat; an
                                            engine that leaves the mask finishes its window
``error_clear``                             once, at the next transfer after the update
=========================================== ====================================================

``framing_error`` is set in the core domain by a framing error and cleared by
a core reset or by a transfer that carries a clear request. Where both happen
in one cycle, the flag is set. The value in the ring lags the core by up to
two rounds of the handshake.

Resets
------

======================= ===================== ===================================================
Reset                   Minimum length        Effect
======================= ===================== ===================================================
``core_rst_n`` low      7 ``core_clk`` cycles every core-domain register returns to its reset
                                              state: the window being loaded and all windows in
                                              the engines are lost, the output stream stops,
                                              ``framing_error`` is cleared and the core's copy of
                                              the settings returns to the reset values; the ring
                                              is not affected
``ring_rst_n`` low      4 ``ring_clk`` cycles the ring and its settings return to their reset
                                              values and ``ring_ready`` falls; windows in flight
                                              continue, and the core takes the reset values with
                                              the next transfer
======================= ===================== ===================================================

The minimum lengths follow from the reset paths. The core reset passes the
two-stage synchronizer, whose output asserts at the second ``core_clk`` edge
after ``core_rst_n`` falls (the third at the latest), then two register stages
at the top and the tile's own reset port register. The register farthest down
that path is cleared at the sixth edge, or the seventh at the latest, so seven
cycles clear every core register before ``core_rst_n`` rises. The ring reset
passes one synchronizer and clears the ring at the third ``ring_clk`` edge, or
the fourth at the latest. Four ring cycles also span the three ``core_clk``
edges that the core's own synchronizer of ``ring_rst_n`` needs, because
``ring_clk`` is never faster than ``core_clk``.

The two resets may be asserted and released in any order and at any phase of
either clock. A reset asserted for its minimum length clears every pipeline
stage and the handshake in its domain. The core also synchronizes
``ring_rst_n``. It takes no settings transfer while it sees the ring in
reset, and afterwards takes only a request that rises after it has seen the
request low. When both resets are applied together, ``s_axis_tready``
therefore stays low until the core has taken the first transfer that the
ring starts after leaving its reset.

Core reset at the ports
~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` is sampled by a two-stage synchronizer whose output asserts at
the second ``core_clk`` edge after ``core_rst_n`` falls (the third at the
latest, depending on the phase). ``s_axis_tready`` falls just after that edge.
A beat can still be transferred at that edge, and it belongs to a window that
the reset discards. No beat is transferred at a later edge until the reset has
ended. ``out_valid`` is low from the third edge after ``core_rst_n`` falls
(the fourth at the latest). The reset reaches the tiles two register stages
after the synchronizer, and the result path at the top stays in reset until
the tiles' own reset has taken effect, so no output of a lost window appears
after the reset. In release 1.4 the first valid beat after the reset has
``out_data[15]`` at 1.

After ``core_rst_n`` rises, ``s_axis_tready`` stays low until the reset path
to the tiles has released and the core has taken the first settings transfer
that the ring starts after both resets have ended. The first beat that it
then accepts is a first beat, and its window is processed like any other.

Ring reset at the ports
~~~~~~~~~~~~~~~~~~~~~~~

``ring_rst_n`` is sampled by a two-stage synchronizer. ``ring_ready`` is low
from the second ``ring_clk`` edge after ``ring_rst_n`` falls (the third at the
latest) until the second or third edge after it rises. A shift or update
while ``ring_ready`` is low is ignored, so the ring master must shift and
update only while ``ring_ready`` is high.

Meeting requests
----------------

=============================================== ==================================================
Case                                            Outcome
=============================================== ==================================================
ring update of ``step`` or a clamp limit while  windows already past their initial pass keep the
windows are in flight                           values that they sampled
``engine_mask`` change during a load            the open window completes on its engine; the new
                                                mask applies from the next first beat
``engine_mask`` of 0 written during a load      the open window completes and leaves; no first
                                                beat is accepted until a bit is set again
framing error and ``error_clear`` in one cycle  the flag is set
core reset during a load                        the partial window is lost; the next window after
                                                the reset is a first beat
core reset while windows are in the engines     they are lost and produce no further output
core reset during a window's output             the rest of the window is lost; in release 1.4
                                                the next valid beat has ``out_data[15]`` at 1
core reset during a settings transfer           the core takes the settings again from the ring's
                                                next transfer; ``s_axis_tready`` stays low until
                                                then
ring reset during a transfer                    the core keeps its last settings until the next
                                                transfer, which carries the reset values
ring shift during a ring reset                  ignored
two ring updates in quick succession            the core ends with the values of the last one
=============================================== ==================================================

Tile ports
----------

Every tile port is registered next to its pin inside the tile, so each path
between the levels has one flop at each end. All tile ports are on
``core_clk``.

=================================== ===== ==================================================
Port                                Dir   Function
=================================== ===== ==================================================
``core_clk``                        in    core clock
``core_rst``                        in    synchronous reset, active high, from the top's
                                          reset pipeline
``test_mode``, ``scan_en``          in    test controls
``scan_in[7:0]``, ``scan_out[7:0]`` in,   scan chains, stitched by the layout flow
                                    out
``ld_valid``                        in    a beat for this tile
``ld_last``                         in    the beat ends a window or a discarded part
``ld_data[127:0]``                  in    the beat, as on ``s_axis_tdata``
``cmd_valid``                       in    start a pass
``cmd_pass[2:0]``                   in    the pass code, see ``sfg_pkg``
``cfg_step[2:0]``                   in    step shift
``cfg_clamp_lo[11:0]``              in    lower clamp limit
``cfg_clamp_hi[11:0]``              in    upper clamp limit
``res_valid``                       out   one core position
``res_last``                        out   the window's last core position
``res_data[39:0]``                  out   four 10-bit output values, lane ``k`` in bits
                                          ``10k + 9`` to ``10k``
``BANK_ce``, ``BANK_we``            out   chip and write enable of bank BANK
``BANK_addr[7:0]``                  out   address
``BANK_wdata[63:0]``                out   write data
``BANK_rdata[63:0]``                in    read data, from the bank's output
=================================== ===== ==================================================

BANK is ``frame0``, ``frame1``, ``sub0``, ``sub1`` and ``resid``.

Load path
~~~~~~~~~

The tile keeps a beat counter. Each beat with ``ld_valid`` is written to
address ``counter`` of both frame banks (bits 63:0 to frame 0, 127:64 to
frame 1), and the counter then increments, or returns to 0 when ``ld_last``
is high.

Pass commands
~~~~~~~~~~~~~

======= =================== ======================================
Code    Pass                Banks
======= =================== ======================================
0       init                frame 0, 1 to sub 0
1       residual from 0     frame 0, 1 and sub 0 to resid
2       residual from 1     frame 0, 1 and sub 1 to resid
3       back-projection 0   resid and sub 0 to sub 1
4       back-projection 1   resid and sub 1 to sub 0
5       back-projection 3   resid and sub 0 to sub 1, result port
======= =================== ======================================

A window's passes are 0, 1, 3, 2, 4, 1, 5. The tile samples ``cfg_step``,
``cfg_clamp_lo`` and ``cfg_clamp_hi`` when it receives the command for pass 0
and uses those values for the whole window. The scheduler issues a command
only when the previous pass of that tile has ended, at the intervals that
``sfg_pkg`` gives. A command that arrives earlier is not supported.

Bank timing
~~~~~~~~~~~

The bank macro samples ``ce``, ``we``, ``addr`` and ``wdata`` at an edge and
presents the read word on its output after that edge. A read and a write never
share a cycle on one bank. With ``test_mode`` at 1 the top holds every bank's
chip enable low.
