Verification
============

The top-level testbench ``sfg_tb`` (``tb/sfg_tb.sv`` with its package
``tb/sfg_tb_pkg.sv`` and its probes ``tb/sfg_tb_probes.sv``) drives one
instance of ``sfg_top``, named ``dut``, through its ports. It was written
from the specification and the interface specification, and it predicts
every output beat with the reference model ``sfg_model_pkg``. Besides the
ports it watches the bank macros, the tile pins and the clock gate cells
through probes, as described under Bank enables and gated clocks, and four
groups of engine registers, as described under Unit registers. Each run
is selected with ``+test=NAME``, prints its progress as it goes, and ends
with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
-------------------

The core clock runs at ``+period_ns`` (0.941 ns by default) and the ring clock
at 10 ns, started 3.377 ns late so that the two edges drift against each
other. ``test_mode`` and ``scan_en`` are 0 in every run.

The bench has six parts.

* The stream driver presents beats from falling edges of ``core_clk``. It
  can insert random gaps, a single long stall inside a window, or send
  windows back to back with ``s_axis_tvalid`` held high. Window content is
  drawn from a seeded generator: smooth surfaces with soft or hard edges and
  grain for normal load, and checkerboards, sharp edges and full-range noise
  to drive the residual into saturation.
* The ring master shifts 42 bits on falling edges of ``ring_clk`` while
  ``ring_ready`` is high, pulses ``ring_update``, and reads the ring back by
  shifting it round once. Every write compares the bits that it shifts out
  with what the ring should hold.
* The input monitor samples the stream at each rising edge and applies the
  framing rules of the interface itself. It decides which beats form a
  window, which are discarded, and which accepted beats set
  ``framing_error``. A window is predicted from the beats that were really
  taken, not from what the driver meant to send.
* The scoreboard queues each window with the settings that can apply to it
  and compares every output beat with the model, all 64 bits, so the six
  upper bits of each lane must be zero. In release 1.4 bit 15 of lane 0 is
  the window-start flag, and the rule changes as described under
  Window-start flag of release 1.4. The scoreboard also checks
  ``out_last``, the order of windows and the latency of each window.
* The activity checker predicts every engine's bank chip and write enables
  and its gated clocks, cycle by cycle, from the pass commands and beats at
  the tile's pins (or, where those are gone, from the ports), and compares
  them with the bank macros' pins and the clock gates' outputs.
* The register checks, bound into the engine units, judge every edge of the
  line buffer and partial sums of the initializer, the shift pipelines of
  the residual unit, the settings copy of the back-projection unit and the
  read data registers against the specification (Unit registers).

A window takes the settings that the core holds when its initial pass
starts. The bench only knows when a ring update was made and when
``settings_applied`` was read back as 1. A window whose last beat falls
within 40 cycles before an update, or between the update and the read-back,
may take either value, and the bench accepts either one for that window
alone. The runs that change settings stop the stream around each update, so
that every window in them has exactly one expected result.

The latency of a window is counted from the edge that takes its last input
beat to the edge that carries its last output beat. The first window of a run
sets the reference, every later window must match it exactly, and no window
may take more than 2,000 cycles. A window that has not left 2,000 cycles
after its last beat is reported as lost.

Runs
----

=========== ====================================================== ==========================================================
Run         Stimulus                                               Checks beyond the scoreboard
=========== ====================================================== ==========================================================
workload    36 windows of natural content, one every 205 cycles    gives the activity for power between
            (4K at 120 Hz, three fields)                           ``steady_start_ns`` and ``steady_end_ns``
half        20 windows, one every 410 cycles (4K at 60 Hz)         power window as in workload
idle        ring configured, then 8,000 cycles without input,      no output without input, power window between
            then one window                                        ``idle_start_ns`` and ``idle_end_ns``
peak        32 windows from idle with the source always valid      ``peak_window_cycles``, the mean spacing of first beats
                                                                   from the thirteenth window on, at most 166.7
resets      core reset alone in mid-traffic at four phases of a    reset port rules below, windows after each reset use the
            cycle, two ring updates during a core reset, ring      ring's current settings, no output of a lost window,
            reset in mid-traffic with shifts while it is low,      ring reads back reset values and ``settings_applied``
            twelve ring resets at successive cycles of the         at 0 in the first read after a ring reset, core
            settings transfer, four more core resets, both         resets in the tail of back-projection 3 before and
            resets together in either release order, and five      after cycle 250 (release 1.1)
            core resets in the tail of back-projection 3
ring        step and clamp writes with windows in flight, two      ``settings_applied`` reads 0 just after an update that
            updates in quick succession, an update with no         changes a setting and 1 within two more reads,
            change, an update held high while shifting, random     read-back of every field, no first beat while the mask
            values in every field, a mask of 0 written after       is 0
            beats 0, 1, 19, 37, 64, 90, 126 and 127 of a
            stretched load, and masks of one or two engines
ring_return A applied, then B and A again within four ring         ``settings_applied`` reads 0 at the update that restores
            edges, read ``k`` idle edges later for ``k`` = 0 to    A, never falls from 1 to 0, and reads 1 from ``k`` = 14
            15 from its own resets, at eight phases of a           (two handshake rounds), A read back, two windows with A
            handshake round, with ``ring_clk`` at 10 ns and at
            11 core periods
framing     TLAST at beat 64, at beat 140 and missing, one beat    ``framing_error`` reads 1 after each case and 0 after a
            lost upstream, each right after a full window to a     clear or a core reset, and stays 1 while clears are
            busy engine, then one-beat parts in every cycle        requested during the run of one-beat parts
            while clears are requested at sixteen delays
extremes    full-scale and zero windows, ``clamp_hi`` at 4093,     the model's own results for full scale (1023), zero (0)
            4094 and 4095, ``clamp_lo`` above ``clamp_hi``,        and ``clamp_lo`` 3000 above ``clamp_hi`` 1000 (250)
            equal limits, checkerboards, edges and noise, every
            step value 0 to 7
stalls      random gaps within and between windows, an 80-cycle    equal latency whatever the gaps
            stall inside a window followed by a window back to
            back, an idle gap and then the source always valid,
            long random stalls
sweep       a core reset at each of the 64 core cycles of one      reset port rules below after every reset, the window
            round of the settings transfer, alone and again with   taken in the load or first passes gives no output, the
            a ring reset, each with a window in flight and one     window after it uses the ring's settings, 129 windows
            window after it                                        out, ``settings_applied`` reads 1 at the end
start       both resets at their minimum lengths from a random     reset port rules below, a window on every engine
            register state, the core reset placed by the seed,     matches the model with the reset settings and then with
            then a window to every engine, new settings and a      new ones, ``settings_applied`` reads 1 at the end
            core reset in mid-traffic
=========== ====================================================== ==========================================================

The framing and stalls runs fill bits 15:12 of every lane with noise, which
the block must ignore. Every run checks the rules that follow at all times.

* ``s_axis_tready`` is high for every beat of a window after its first, and
  for every discarded beat after a long window.
* A first beat comes only after 32 cycles without a beat since the last beat
  of the previous window that was not discarded.
* No first beat is taken while the core is known to hold an ``engine_mask``
  of 0.
* ``s_axis_tready``, ``out_valid`` and ``ring_out`` are never unknown out of
  reset.
* Every bank enable and every engine's gated clock follows the
  specification's tables, as described below.
* Each engine's tile clock gate opens whenever its tile or banks need a clock,
  and no tile or bank clock runs while the engine is idle.

Every run that carries windows prints ``FIGURE latency_cycles`` (its largest
latency), ``FIGURE latency_spread_cycles`` (largest minus smallest) and
``FIGURE cycles`` (its length in core cycles).

Reset rules at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The bench asserts ``core_rst_n`` for exactly seven core cycles and
``ring_rst_n`` for exactly four ring cycles, the minimum lengths of the
interface, except where a test holds a reset longer on purpose. Neither reset
ever falls close to an edge of its clock, so each synchronizer asserts at the
second edge after the fall, and the bench applies that edge rather than the
third that the interface allows for a fall near an edge.

============================================= ===============================================
Rule                                          Check
============================================= ===============================================
``s_axis_tready`` after ``core_rst_n`` falls  low from the third edge, no beat taken after the
                                              second edge
``out_valid`` after ``core_rst_n`` falls      low from the fourth edge
``s_axis_tready`` after ``core_rst_n`` rises  low for three edges, low while the ring is still
                                              in reset, and low until two edges after the first
                                              ring edge at which both resets are over and
                                              ``ring_ready`` is high, the earliest that a
                                              transfer started after the resets can complete
``ring_ready`` after ``ring_rst_n`` falls     low from the fourth ring edge
``ring_ready`` after ``ring_rst_n`` rises     low for two ring edges, high from the fourth
shifts and updates during a ring reset        ignored, the ring reads back its reset values
============================================= ===============================================

Resets across the settings transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake restarts at a fixed ring edge after ``ring_rst_n`` rises and
then repeats without pause, one round every six ring cycles (63.8 core
cycles) in the RTL. The sweep run uses that. Before each core reset it
applies a ring reset, which fixes the handshake's phase, writes settings that
differ from the reset values and from the previous reset's, and waits for
the ring edge 192 ring cycles after the ring reset's release. It then asserts
``core_rst_n`` after a whole number of core periods counted in time from that
edge, so the 64 offsets hit every core cycle of one round exactly once,
whatever the phase of the core clock. A temporary probe of the handshake's
request, which the bench does not keep, showed the six-cycle round and the
64 offsets in 64 different cycles of it, on the bench of ``90edd59`` with
``+seed=1``. If the round grows, the number of offsets must grow with it.

In the first 64 resets the core reset is alone. In the next 64 a ring reset
falls together with it at even offsets, so that the core is released first,
and 38 core cycles ahead of it at odd offsets, so that the ring is released
first. The core reset then falls 40 core cycles later in the round than in
the first half, which still covers 64 consecutive cycles. A window is started
six ring cycles before the round, so with ``+seed=1`` 84 of the resets cut
its load and 44 find it in its first passes. After a core reset alone the next window must
use the settings just written, and after both resets it must use the reset
values, which a stale transfer would not carry.

Random start state
~~~~~~~~~~~~~~~~~~

The start run needs a simulator that starts the top from random register
and memory values. ``make bench-start-N`` asks the simulator for that with
seed N and passes ``+start_seed=N``, and the sign-off entry passes
``+verilator+rand+reset+2`` to Verilator. The run prints the seed in its
first lines and fails if neither was given. ``ring_rst_n`` is low from time
zero for four ring cycles. The seed places the seven-cycle core reset:

=========== =============================================================
Seed mod 4  Core reset
=========== =============================================================
0           from time zero, released long before the ring
1           falls 5 to 30 cycles in, inside the ring reset
2           falls 36 to 41 cycles in, so the ring is released first
3           falls 60 to 200 cycles in, alone, with the ring running
=========== =============================================================

Until the core reset can have acted the core is not judged, since its
outputs have no meaning before then. For the same reason the run holds the
design's own assertions off (``$assertoff``) from time zero until both
resets have been released.

Bank enables and gated clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The probes in ``tb/sfg_tb_probes.sv`` bind into every instance of the bank
macro ``fakeram_256x64`` (``clk``, ``ce_in`` and ``we_in``), of the tile
``sfg_tile`` (``core_clk``, ``core_rst``, ``ld_valid``, ``cmd_valid`` and
``cmd_pass``) and of the clock gate cell ``ICGx1_ASAP7_75t_R`` (``ENA`` and
its gated clock). Each probe finds its engine in its own instance path
(``u_frame0_3``, ``u_tile_3``, ``u_init.u_clock_gate``,
``u_merge.g_tile[3].u_result_gate``, ``g_tile_clock[3].u_tile_gate``). These
names hold in the RTL and in both levels' routed netlists, where the wrappers
are flattened. A bank without exactly one probe fails the run.

In every cycle the checker takes each pass command at a tile's pins as cycle
0 of that pass and each beat there as a load, applies the specification's
tables (section Bank enables and clock gates), and compares ``ce_in`` and
``we_in`` of all five banks of every engine, with the rules for the cycles
around a tile reset. It fails when two rows of the tables enable one bank in
the same cycle. For each of the four gates of an engine in the tables (the
three unit gates and the result gate) it compares
the rising edges of the gated clock with the cycles in which the tables say
that the gate is open. The idle run prints ``FIGURE idle_gated_clock_edges``,
the edges of these 48 gates over its 8,000 idle cycles, and fails unless it
is 0.

Engine clock gate
^^^^^^^^^^^^^^^^^

From release 1.1 the checker also follows the gate
``g_tile_clock[t].u_tile_gate`` in front of each tile and its five banks. The
bench does not read the scheduler's registers. It rebuilds the three terms of
the gate's enable from the tile's pins, or from their prediction where the
pins are gone, with the timing that the specification gives:

======================= ============================================================
Term                    High in the cycles
======================= ============================================================
hold                    in which ``core_rst`` or ``ld_valid`` is high at the tile,
                        and the 16 after each of them
``busy``                from the init command (cycle 0 of the init pass) to cycle
                        117 of back-projection 3
countdown tail          118 to 266 of back-projection 3
======================= ============================================================

A cycle with ``core_rst`` high clears ``busy`` and the tail from the next
cycle on, as the tile reset does in the scheduler. The gate must pass the
edge that ends a cycle exactly when one of the three terms is high in it. A
mismatch names the engine, the cycle, the terms and the cycle of
back-projection 3.

Two more checks do not rest on this prediction. Both are immediate assertions
in the checker.

=================================== ===============================================================
Check                               Rule
=================================== ===============================================================
cover (``a_tile_clock_covers``)     The gate passes the edge that ends every cycle in which one of
                                    the engine's five ``ce_in`` pins, the ``ENA`` pin of one of its
                                    three unit gates, or its ``res_valid`` is high. ``res_valid`` is
                                    read at the ``ENA`` pin of the result gate, which the top wires
                                    to the tile's ``res_valid`` pin, so the check needs no tile pin.
idle (``a_idle_tile_quiet``)        In a cycle that is the 17th or later in a row with ``core_rst``
                                    and ``ld_valid`` low at the tile, and in which no window of the
                                    engine is busy or in its tail, no rising edge reaches the tile's
                                    ``core_clk`` pin, the ``clk`` pin of any of its five banks, or
                                    the gate's output.
=================================== ===============================================================

The tile's ``core_clk`` pin is seen only where the tile stands as an
instance, and the idle check then watches the banks and the gate alone. The
idle run prints ``FIGURE idle_tile_clock_edges``, the edges of the 12 engine
gates over its 8,000 idle cycles, and fails unless it is 0. Every run ends
with the number of engine cycles in which the cover and idle checks were
judged. It fails if the idle check was never judged, or the cover check never
was while the engine gates were found. The engine gate's behaviour in mode
shift and in a capture cycle is not checked, because no run leaves mode func.

The resets run ends with five core resets that reach a tile in the tail of
back-projection 3, in cycles 118, 184, 249, 251 and 266, each on a window
sent alone. The bench takes the back-projection 3 command at the tile's pins
(or their prediction where the pins are gone) and asserts ``core_rst_n`` so
that the tile's ``core_rst`` rises in the chosen cycle. The stream then stays
quiet for 40 cycles, because a load beat would reload the hold and could hide
a countdown that the reset left running. Only the resets at 118 and 184 leave
the countdown with more cycles than the hold, so these two show its clear.
The checker counts every core reset that reaches a tile in cycles 118 to 266
of its back-projection 3, before and after the last sub 1 write in cycle 250.
The run prints the two counts as ``FIGURE tail_resets_before_write`` and
``FIGURE tail_resets_after_write``, and fails if either is 0. Without the
probes the resets are timed from the ports, and the run says that they are
not counted.

The tile's pins are also predicted from the ports. The interface fixes the
round-robin order from engine 0 after a reset, and the specification fixes
the command intervals (266, 272 and 281 cycles) and the pass order. In the
RTL a beat taken at ``s_axis`` reaches the ``ld`` pins three cycles later,
and the tile's ``core_rst`` follows ``core_rst_n`` three edges behind the
first edge that samples it. Where the tile pins exist, the checker fails
when they differ from this prediction. Where they do not, as in the flattened
design of the mutant check, it runs on the prediction. A part that ends
early with ``s_axis_tlast``, beats discarded after a long window, or an
``engine_mask`` change in flight at a first beat make the prediction
uncertain, so it stops there for the rest of the run and says so. A beat
taken as the core reset falls may or may not reach its tile, and that tile
is not judged until it is held in reset.

In a netlist the engine's gates are found only if their instance names
survive, and synthesis adds gates of its own that match none of them. A gate
that is not found is not checked. The run then says so in its log (``N of
48 engine clock gates not found by name``), the idle run prints no figure,
and the summary at the end gives the number of unchecked gates. All 48 are
found in the RTL, in the routed tile netlist inside the top's RTL, and in
the routed top netlist with the tiles' RTL. The engine gates are counted
apart (``N of 12 tile clock gates not found by name``), and a gate that is
missing there loses its prediction and the cover check, while the idle check
still watches its tile and banks. With renamed gates in the tile
netlist the run reported 12 unchecked gates and printed no idle figure.

The sign-off design check refuses a bench that binds inside the design, so
``designs/sfg_top.json`` lists the bench without its probes. That bench says
once that bank enables and gated clocks are not checked, and it runs on the
netlists in the gate-level check. Both sign-off configurations add the bench
with its probes as an extra bench (runs workload, idle and resets), which
serves coverage and the mutant check. ``make bench`` always compiles the
probes in.

Unit registers
~~~~~~~~~~~~~~

``tb/sfg_tb_probes.sv`` also binds one check into every instance of each
engine unit. Each check samples its unit's registers at the rising edges of
``core_clk`` and so sees what the previous edge did to them, and it judges
that edge by the cycle that it ended. A fault is reported through the bench
as an ERROR line at the next falling edge, so it fails the run.

=================================== ===================== ===========================================================
Check                               Bound into            Fails when
=================================== ===================== ===========================================================
``sfg_tb_load_window_check``        ``sfg_initializer``   ``line``, ``partial_upper`` or ``partial_lower`` changes
                                                          at an edge that ends a cycle outside offsets 4 to 263 from
                                                          the start pulse (cycles 5 to 264 of the init pass), while
                                                          ``rst`` is low
``sfg_tb_pipeline_reset_check``     ``sfg_residual``      ``shift_even_pipe`` or ``shift_odd_pipe`` is not zero after
                                                          an edge at which ``rst`` was high
``sfg_tb_limit_load_check``         ``sfg_backproj``      after the edge that ends the start pulse's cycle,
                                                          ``pass_step``, ``pass_lo`` and ``pass_hi`` differ from the
                                                          ``step``, ``clamp_lo`` and ``clamp_hi`` of that cycle, or
                                                          they change at any other edge
``sfg_tb_read_hold_check``          ``sfg_engine_ctrl``   a read data register (frame 0, frame 1, subframe or resid)
                                                          changes at an edge that does not end the cycle after a read
                                                          at its bank's request register, which drives the macro's
                                                          ``ce_in`` and ``we_in``
=================================== ===================== ===========================================================

A random start state can pulse a unit's ``rst`` for a cycle or two before the
core reset reaches it. The load window, settings and read data checks
therefore start only once ``rst`` has been high at four edges in a row. The
pipeline check needs no start, because its rule holds after any edge in
reset.

Every check counts itself. A run fails if an engine has other than one check
of a rule, or if a rule was never judged, and it ends with a line such as
this one of the workload run::

   sfg_tb: register rules judged at 6631 initializer loads, 792 residual reset edges, 108 back-projection starts and 122111 read data changes

Both guards were seen to fail once in the idle run: with a second pipeline
check bound into ``sfg_residual`` it reported ``engine 0 has 2 checks of the
residual pipeline reset`` for each engine, and with checks that never start
it reported that the load window, settings and read data rules were never
judged.

The units have instances only in the RTL. In the netlists, and in the
flattened design of the mutant check, no check is bound, and the run says
once that the register rules are not checked, as it does for gates that are
not found by name.

With ``make bench``, ``make eco-bench`` and ``make metal-bench`` all 14 runs
passed on the release 1.0, 1.1 and 1.4 RTL with every check bound, in
``/var/cache/sfg-h9/bench``, ``/var/cache/sfg-h9/eco-bench`` and
``/var/cache/sfg-h9/metal-bench``. In Verilator the eleven runs of the
sign-off list passed on the release 1.0 RTL, the start run with
``+verilator+rand+reset+2``.

Running the bench
-----------------

The sign-off command builds the bench from ``designs/sfg_top.json`` and runs
every entry of its ``plusargs`` list with ``+period_ns`` added. The mutant
check also runs the extra bench with the probes:

.. code-block:: sh

   signoff run signoff/sfg_top.toml --only design,bench
   signoff run signoff/sfg_top.toml --only mutants --out build/YOURDIR/mutants

To build and run it by hand with Verilator from the project root, list the
simulation models, the RTL files in the order of ``designs/sfg_top.json`` and
then the bench files:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-initial unique -j 4 --top-module sfg_tb -Mdir build/bench/obj \
       sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv RTL_FILES \
       model/sfg_model_pkg.sv tb/sfg_tb_pkg.sv tb/sfg_tb_probes.sv tb/sfg_tb.sv
   build/bench/obj/Vsfg_tb +test=workload +seed=1 +period_ns=0.941
   build/bench/obj/Vsfg_tb +test=start +seed=1 +period_ns=0.941 +verilator+rand+reset+2

The bench also runs unchanged in the team's four-state simulator, which
starts every register unknown. ``make bench`` runs every run there with seed
1, and the start run with seeds 1 to 4 (``make bench-start-N``). Its command
lines are kept with the other tool commands under ``tools/``.

``+seed=N`` changes the window content, the gaps and the random field values.
A run that fails prints each error with its time in nanoseconds and stops
after 20 errors. A watchdog fails a run that is still going after about twice
its length:

=============================== ==================
Run                             Limit, core cycles
=============================== ==================
workload, half, peak, idle      30,000
stalls, start                   40,000
sweep                           700,000
resets, release 1.4             160,000
every other run                 100,000
=============================== ==================

In release 1.4 the resets run has a limit of its own, because its new
phases lengthen it. In releases 1.0 to 1.3 it takes the 100,000 cycles of
every other run.

Coverage of the review and the interface
----------------------------------------

================================================ =========== ==================================================
Case                                             Run         Check
================================================ =========== ==================================================
Review: window spacing not enforced              peak,       ``peak_window_cycles`` at most 166.7, equal
                                                 stalls      latency, 144 positions a window, spacing rule,
                                                             the merge's own overflow assertion
Review: white input gives black output           extremes    full scale gives 1023 in every lane, with
                                                             ``clamp_hi`` at 4093, 4094 and 4095 as well
Review: early, late or missing TLAST             framing     partial window discarded, 128 beats kept, beats
                                                             up to the next TLAST discarded, neighbours match
                                                             the model at the common latency, flag reads 1
Review: beat lost at the core reset edge         resets      no beat after the second edge, tready low from
                                                             the third, first beat after release starts a
                                                             window that matches the model
Review: mask cleared in the middle of a window   ring        the open window completes and leaves, no first
                                                             beat until a mask bit is set again
Review: frame banks without ping-pong            peak,       one window every 205 cycles sustained, at most
                                                 workload    166.7 cycles a window at the peak
Core reset in a window or a beat lost upstream   resets,     only the interrupted window is lost, the next
                                                 framing     windows realign on TLAST and match the model
Core reset alone keeps the ring's settings       resets      step set to 3 before, windows after the reset use
                                                             step 3, ``settings_applied`` stays 1
Core reset during a settings transfer            resets      tready stays low until a transfer, the settings
                                                             that follow are the ring's
Two ring updates during a core reset             resets      windows after the reset use the second values
Ring reset during a transfer                     resets      windows in flight keep their settings, later ones
                                                             take the reset values, at twelve offsets
Ring shift during a ring reset                   resets      ignored, the ring reads back reset values
Ring master shifting right after the ring reset  resets      the master waits for ``ring_ready`` and reads the
                                                             reset values intact
Settings change with windows in flight           ring        windows before and after use their own values
Two ring updates in quick succession             ring        windows after them use the last values
``framing_error`` with a clear in one cycle      framing     the flag reads 1 after every clear while each
                                                             cycle carries a framing error
``framing_error`` and a core reset               framing     the flag reads 0 after the reset
Upper four bits of each lane                     framing,    results unchanged by noise in bits 15:12
                                                 stalls
Resets at minimum length in each cycle of the    sweep       64 core cycles of one round, core reset alone and
settings transfer                                            with a ring reset in either release order
Resets at minimum length from a random state     start       core reset before, inside, across or after the
                                                             ring reset, a window on every engine afterwards
Bank chip and write enables by pass and cycle    every run   all 60 banks in every cycle, with the rows around
                                                 with probes a tile reset
Gated clocks of the engines                      every run   the 48 gates open exactly in their cycles, none
                                                 with probes in the idle stretch
Engine clock gate of release 1.1                 every run   open exactly in the predicted cycles, open for
                                                 with probes every chip enable, unit gate enable and
                                                             ``res_valid``, no tile or bank clock edge when
                                                             idle, none in the idle stretch
Core reset in the tail of back-projection 3      resets      the engine gate open to 16 cycles after the tile
                                                             reset falls, at cycles 118, 184, 249, 251 and
                                                             266, bank pins and unit gates as in a reset
Window-start flag of release 1.4                 every run   ``out_data[15]`` on every valid beat against the
                                                             ports' history and the model, every window's
                                                             start checked
Core reset during a window's output, release 1.4 resets      four cuts after beats 0, 11, 70 and 130, two
                                                             with a ring reset, and the next valid beat has
                                                             ``out_data[15]`` at 1
Ring reset while a window leaves, release 1.4    resets      twelve ring resets, no flag inside a window
Initializer load window                          every run   line buffer and partial sums change only in cycles
                                                 with probes 5 to 264 of an init pass, outside a reset
Residual shift pipelines in a core reset         every run   both pipelines zero after every edge in reset
                                                 with probes
Back-projection settings copy                    every run   taken with the start pulse and held at every
                                                 with probes other edge, through core resets
Read data registers between reads                every run   change only after a read at the bank's pins,
                                                 with probes never after a write
================================================ =========== ==================================================

Engine clock gate on releases 1.1 and 1.0
-----------------------------------------

``make eco-bench`` applies both patches in ``eco/`` (the RTL change and the
bench change) to a copy of ``18ba651`` and runs every bench run on it in the
four-state simulator. All 14 runs passed, and the idle run printed
``FIGURE idle_tile_clock_edges 0``. In Verilator the workload, idle, resets
and start runs passed by hand, and the mutant check below passed every run of
both benches with no mutant on.

The same bench on the release 1.0 RTL (the bench patch alone on
``18ba651``, ``make bench``) fails all 14 runs, and only on the prediction.
In every window whose tail no load beat covers, the engine gate of 1.0 is
closed in cycles 265 and 266 of back-projection 3, where the 1.1 rule holds
it open. Release 1.0 takes the tail from ``res_valid``, last high in cycle
248, and the 16-cycle hold, so its gate closes after cycle 264. The first
error of the workload run reads:

::

   2664.0 ns  ERROR engine 0: gate u_tile_gate closed in cycle 2830, expected open
   (1909 cycles without core_rst or ld_valid, busy 0, tail 1, cycle 265 of back-projection 3)

Each run stops at 20 errors, except the idle run, whose one window gives two.
To see the rest of each run, the 14 runs were repeated on a scratch copy of
the bench that prints the prediction's mismatches without counting them as
errors. Every run then passed, so release 1.0 meets the cover and idle checks,
and the mismatches were exactly cycles 265 and 266 of these windows:

=========== =========== ==============================
Run         Windows out Windows closed at 265 and 266
=========== =========== ==============================
workload    36          36
half        20          20
idle        1           1
peak        32          12
resets      54          54
ring        58          51
framing     67          57
extremes    32          32
stalls      36          32
sweep       129         129
start 1-4   17 each     17 each
=========== =========== ==============================

In the other windows the next window's load on the same engine keeps the
gate open through both cycles. The idle run on release 1.0 printed ``FIGURE
idle_tile_clock_edges 0``.

Each new check was seen to fail on a changed copy of the 1.1 RTL. The first
two changes were run in the workload run alone, the others in all 14 runs,
each of which failed.

================================================= ==========================================
Change to the 1.1 RTL                             Checks that failed
================================================= ==========================================
tail ends in cycle 238 of back-projection 3       cover (sub 0, sub 1 and resid chip enables,
(``TAIL_MARGIN`` of -12)                          back-projection gate enable, ``res_valid``),
                                                  prediction, bank and unit gate checks,
                                                  scoreboard
hold of 24 cycles                                 idle, prediction
enable without ``engine_active``                  cover, prediction, unit gate checks
enable without the hold                           cover, prediction, unit gate checks
countdown not cleared by ``tile_reset``           idle, prediction
tail one cycle longer (``TAIL_MARGIN`` of 17)     idle, prediction
hold reloaded by ``ld_valid`` alone               idle, prediction, unit gate checks
================================================= ==========================================

Core resets in the tail
~~~~~~~~~~~~~~~~~~~~~~~

No run of the bench above had a core reset in cycles 118 to 266 of a
back-projection 3, so the countdown's clear by ``tile_reset`` was exercised
only by resets in the passes or between windows. The resets run then gained
the five tail resets described under Engine clock gate. With ``make
eco-bench`` all 14 runs passed, and every run but resets printed the same log
as before, byte for byte. The resets run printed the same lines up to the new
phase, and its counter found no tail reset among them. The sign-off bench
(``signoff run signoff/sfg_top_eco.toml --only bench``, without the probes)
passed all 11 runs. The probed bench passed the resets, workload and idle runs
in Verilator by hand. Each reset reached its tile in the planned cycle, in
both simulators:

::

   51034.2 ns  engine 2: core_rst in cycle 118 of back-projection 3, in the tail
   54886.6 ns  engine 0: core_rst in cycle 249 of back-projection 3, in the tail
   56833.6 ns  engine 0: core_rst in cycle 251 of back-projection 3, in the tail

======================================= =============== ===============
Resets run, four-state simulator        Before          After
======================================= =============== ===============
core resets in a tail, before 250       0               3
core resets in a tail, after 250        0               2
windows in, out and lost to resets      79, 54, 25      86, 57, 29
cycles                                  51,137          64,977
======================================= =============== ===============

Two changed inputs were run to see the new case fail. A copy of the 1.1 RTL
in which ``tile_reset`` clears the countdown except in the tail (``busy`` at
0 and the countdown from 1 to ``TAIL_WAIT``) passed the resets run without
the tail resets and failed it with them, at the first one: the idle check
and the prediction found the gate of engine 2 open in the 17th cycle after
its tile reset fell. A copy of the bench with the last two offsets moved to
cycles 230 and 240 failed on the count:

::

   60910.9 ns  ERROR core resets in a back-projection 3 tail: 5 before cycle 250 and 0 after it, expected some of each

The release 1.0 runs, the coverage and the mutant check above were not
repeated with the tail resets.

Window-start flag of release 1.4
--------------------------------

``make metal-bench`` applies the three patches of ``eco/metal/`` to a second
copy of the RTL and runs every bench run on it in the simulator. The bench
patch checks ``out_data[15]`` in every run, adds cases to the resets run,
and makes each run fail when a case that it needs was not reached. The model
patch gives the model the flag, and the model check gains a case on
positions 0, 1 and 143 of a window.

Flag check
~~~~~~~~~~

The bench keeps its own expectation of the flag from the ports' history,
apart from the model. The next valid beat starts a window after a beat with
``out_last``, and after a core reset from the third edge after
``core_rst_n`` falls, when no beat of an old window can follow. On every
valid beat ``out_data[15]`` must equal that expectation. A miss names the
cause, either the ``out_last`` or the core reset that should have started a
window, or the beat of the window on which the bit was not 0. While
``out_valid`` is low the bit is not judged.

The scoreboard compares the whole word with the model's, which now carries
the flag, so in release 1.4 the rule for the upper bits is:

============================== ====================================================
Bits of ``out_data``           Rule in release 1.4
============================== ====================================================
15                             1 at position 0 of a window, 0 at positions 1 to 143
14 to 10                       0
``16k + 15`` to ``16k + 10``,  0
``k`` from 1 to 3
============================== ====================================================

The rule of releases 1.0 to 1.3, with every upper bit at 0, fails on the
first beat of every window of release 1.4. The scoreboard also holds the
model's flag at each position to the expectation from the ports, so the
two cannot drift apart unseen.

New cases in the resets run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets run ends with two more phases. In the first, one window is sent
and four core resets cut the output of the window in front, each in the
cycle after a given beat has left. One window is sent after each reset and
becomes the next one to be cut, and the last leaves whole.

======= ================= ============ ================================================
Reset   After beat        Phase        Ring reset
======= ================= ============ ================================================
1       0                 0.13         none
2       11                0.37         none
3       70                0.61         asserted with the core reset for four ring
                                       cycles, so the core is released first
4       130               0.89         as reset 3, with ``core_rst_n`` held 50 core
                                       cycles longer, so the ring is released first
======= ================= ============ ================================================

The phase is the fraction of a core cycle after the edge. After resets 3 and
4 the bench waits for the ring's first transfer, without which the
distributor takes no beat.

In the second phase four windows are sent one every 205 cycles, and from the
fourth beat of the first, twelve ring resets of four ring cycles each fall at
phases 0.05 to 0.82 of a ring cycle, 0 to 2 ring cycles apart, with no shift
while the ring is in reset. The flag must stay 0 on every beat inside a
window, including the beat in the core cycle in which ``ring_rst_n`` rises.

Guards and summary
~~~~~~~~~~~~~~~~~~

======================================== ============ ===========================================
Guard                                    Run          Fails when
======================================== ============ ===========================================
window starts                            every run    fewer window starts were checked than
                                                      windows came out
back-to-back start                       peak         no window started in the cycle after a
                                                      beat with ``out_last``
cut output                               resets       not all four core resets of the first new
                                                      phase cut a window's output
start after both resets                  resets       no window started after a core reset with
                                                      a ring reset
beat after a ring reset                  resets       no beat inside a window left in the core
                                                      cycle in which ``ring_rst_n`` rose
======================================== ============ ===========================================

Every run ends with two lines that count what the flag check saw: the beats
checked, the window starts (after a core reset, after both resets, back to
back and after a gap), the beats inside a window after a gap, the core
resets in mid-output, the beats in a core reset, and the beats inside a
window during a ring reset and in the cycle after one.

Results
~~~~~~~

With ``make metal-bench`` all 14 runs passed on the release 1.4 RTL and
failed on the release 1.1 RTL, which drives bit 15 low (``290fa69``). The
model check passed its 58 cases, and the new case failed on the release 1.1
model (``77f6b4a``).

The mutant check on the release 1.4 RTL gave 29 of 30 and 18 of 20, with
the survivors of release 1.1 (see Survivors). To be run: the sign-off bench
and the gate-level check of ``signoff/sfg_top_metal.toml`` on the metal
revision's netlist, the runs in Verilator, and the coverage check on the
release 1.4 RTL.

Limits of the bench
-------------------

The round-robin order of the engines is not visible at the ports. The bench
predicts it and compares the prediction with the tile pins through the
probes, which the sign-off bench of ``designs/sfg_top.json`` leaves out.

A framing error can be made to meet a clear only while a one-beat part is
taken in every cycle. The framing run fails if the block takes fewer, because
the case would then go untested.

The merge FIFO is inside the design. Its overflow is caught by the RTL's own
assertion and, at the ports, by a lost or misplaced position.

Scan and test mode are not exercised here, so neither is the engine gate's
test enable nor its enable in a capture cycle.

The sweep covers every core cycle of one round only while a round lasts six
ring cycles. The sign-off bench runs the start run once, from Verilator's
random reset with seed 1, and does not run it on the tile's netlist, so
``make bench`` adds four seeds in the four-state simulator. The gate-level
check of the sign-off command runs the bench without its probes.

Known misses
------------

Mutants
~~~~~~~

The mutant check was run at two commits with the same draw, which the
frozen RTL fixes. Before the pin checks the bench was port-only; after them
the extra bench with the probes counts too. The sign-off command notes that
only the design's own bench binds at a release, where the figures stay at
93.3% and 80.0% for both levels.

================ ======================= ======================= ============================
Level            Before (``3453bfb``)    After (``7f99724``)     Survivors after
================ ======================= ======================= ============================
``sfg_top``      28 of 30, 16 of 20      29 of 30, 18 of 20      5, 99, 104
``sfg_tile``     28 of 30, 16 of 20      30 of 30, 18 of 20      90, 110
================ ======================= ======================= ============================

Each figure comes from ``signoff run signoff/LEVEL.toml --only mutants``,
the first of each level run on an export of ``3453bfb``. The checks of bank
enables and gated clocks caught the clock gate's test pin stuck at 1 (top 4,
and the back-projection gate's enable stuck open, tile 100), the
back-projection source chip enable stuck at 1 (top 94), the residual unit's
frame 0 chip enable term (top 96), ``sub1_ce`` stuck at 1 (tile 112) and a
constant bit of the bank enable decode (tile 24). The load address check
caught the frame 0 address bit 3 inverted at every access (tile 11). The
survivors are described under Survivors below.

On the 1.1 RTL the mutant check ran with ``signoff/sfg_top_eco.toml`` from a
copy of ``18ba651`` in which ``make eco-src`` had applied both patches
(``signoff run signoff/sfg_top_eco.toml --only mutants``). An earlier run,
with a scratch configuration that differed only in its paths and with the RTL
patch of ``35fbb81``, which differs only in comments, drew the same mutants
and gave the same verdict for each.

================ ======================= ======================= ============================
Level            Over all modules        Control logic           Survivors
================ ======================= ======================= ============================
``sfg_top`` 1.1  29 of 30                18 of 20                5, 99, 104
================ ======================= ======================= ============================

The design's own bench alone catches 90.0% and 80.0%. One mutant was set
aside without proof and redrawn, the residual unit's ``busy`` stuck at 1 in
its slot counter. Two mutants fall in the changed logic. Mutant 9 inverts bit
0 of the hold's load value in ``g_tile_clock[6]``, so the hold lasts 17
cycles. The extra bench catches it in the idle run, where the idle check and
the prediction fail in cycle 86, the 17th cycle after the core reset. Mutant
106 loads the tail countdown with the wait before the engine reports ready
rather than with ``TAIL_WAIT``, so the gate closes before back-projection 3
ends, and the design's own bench catches the lost positions.

The three survivors are the same mutants as in release 1.0 and survive for
the reasons given under Survivors. No check of either bench fired on them
in that run, the engine gate checks included. They stay listed as misses.

The 1.2 GHz grade changes no RTL. Its sign-off configurations run the
locked testbench, with ``eco/tb.patch`` applied by ``make eco-src``, on the
release 1.1 RTL at the grade's period of 0.833 ns, which the sign-off command
passes as ``+period_ns`` from the design description. Both grade levels
passed bench, gatesim (the routed netlists from four starts), coverage and
mutants. At the top the mutant check gave 29 of 30 and 18 of 20 with the
survivors 5, 99 and 104 of release 1.1, and at the tile the survivors 90
and 110 of release 1.0, so no new miss came with the grade. Latency
(1,899 cycles), latency spread (0) and peak rate (160 cycles a window) came
out as recorded for release 1.1.

Survivors
^^^^^^^^^

The mutant check was run again on every level at ``9120bb2``, one level at
a time on four cores, in a clone in which ``make eco-src`` had written the
release 1.1 copy:

.. code-block:: sh

   signoff run signoff/LEVEL.toml --only mutants -j 4 --out DIR

=================== ===== ================ ============== =============
Level               RTL   Over all modules Control logic  Survivors
=================== ===== ================ ============== =============
``sfg_top``         1.0   29 of 30         18 of 20       5, 100, 105
``sfg_tile``        1.0   30 of 30         18 of 20       90, 110
``sfg_top_eco``     1.1   29 of 30         18 of 20       5, 99, 104
``sfg_tile_lp``     1.1   30 of 30         18 of 20       90, 110
``sfg_top_lp``      1.1   29 of 30         18 of 20       5, 99, 104
``sfg_tile_1200``   1.1   30 of 30         18 of 20       90, 110
``sfg_top_1200``    1.1   29 of 30         18 of 20       5, 99, 104
=================== ===== ================ ============== =============

Each top level set aside one mutant without proof and redrew it (the
residual unit's ``busy`` stuck at 1 in its slot counter), and each tile level
one (a unit gate's test pin stuck at 0). At the tile levels two more mutants
over all modules and three more in control logic were proved equivalent.
The design's own bench alone catches 93.3% and 80.0% at the 1.0 top and at
every tile level, and 90.0% and 80.0% at the 1.1 tops. The RTL, the bench
and both patches of ``eco/`` are the same at ``d88c50a``.

The 1.0 top numbers the two residual survivors 100 and 105, one higher than
the runs above. Its draw holds a control mutant that the 1.1 draw lacks,
number 93 (``g_tile_clock[3].active`` stuck at 0 in the engine gate's
enable, whose text release 1.1 changed, caught), so its numbers from there
to 105 are one higher. The changes are the same, and the 1.1 levels keep 99
and 104.

To see where each survivor acts, its change was made in the RTL of all
twelve tiles in a scratch copy outside the repository, and the bench with its
probes ran the eleven runs of the sign-off list on it in Verilator (seed 1,
the start run with ``+verilator+rand+reset+2``), beside the unchanged RTL. A
temporary trace, which the bench does not keep, printed every bank request of
every tile with its write data, every result at the tile's pins, and the
registers that the change touches. Every run passed with every change, and
the bank requests and results were the same, line for line, as without it,
in all 1,007,876 tile cycles that carried a request or a result.

* Top 5, the initializer's ``next_count >= DATA_FIRST`` stuck at 1. The
  partial sums and the line buffer also load in the slots before the data
  phase. In ten of the eleven runs the line buffer took one extra entry, of
  zeros, at the start of the init passes, so the previous window's rows left
  it one block early, and after the fourth block of DMD row 0 it held the
  same rows as without the change. The entries that differ are read only as
  frame row -1, which the initializer masks. The specification gives the
  initializer's order of reads and writes, keeps row ``2i - 1`` in a line
  buffer and zeroes rows outside the window by masking. It now also confines
  the loads of the line buffer and the partial sums to the data phase
  (Unit registers), and the load window check fails on the change.
* Top 100 (99 at 1.1), the residual unit's ``busy`` stuck at 1 in the
  odd-row write select. The change is equivalent in every state that a reset
  reaches. While ``busy`` is 0 the slot counter holds 0 after a reset or 271
  after the last slot, and the select matches only slots 2 to 257. A
  k-induction proof of that invariant on the residual unit alone passed at
  depth 4, with the unit's clock gate replaced by a wire, because the
  counter's own conditions hold every register while the gate's enable is
  low. The same proof without the value 271 fails its induction step. The
  write select's pipeline was the same in every cycle of every run. The
  sign-off command counts the mutant only because its own proof does not
  finish in time.
* Top 105 (104 at 1.1), the residual unit's even-column shift pipeline left
  out of its reset. The pipeline then keeps shifting into a core reset. In
  the resets and start runs it shifted for three more edges in the tiles that
  the reset found in a residual pass, so their even line buffers took up to
  three more entries, and it was clear from the fourth edge of the reset, well
  inside the reset's seven cycles. The rule of the interface specification
  (Resets) that a reset of minimum length clears every pipeline stage still
  holds, and the entries that differ are read at the next pass start only
  as DMD rows -1 and -2, which are masked. The specification leaves the
  line buffers' content at a pass start open, but it now requires both
  shift pipelines to be cleared at every edge in reset (Unit registers), and
  the pipeline check fails on the change.
* Tile 90, the back-projection unit's copy of the lower clamp limit
  (``pass_lo``) loading in every cycle of a pass but the start pulse. In six
  of the eleven runs, those with a settings change or a core reset, the copy
  held the engine's previous limit for one cycle after the start pulse of a
  window's first back-projection, and it followed the tile's limit in the
  cycles of a core reset. The update stage reads it only later in the pass.
  The specification has the tile sample the limits with the init command and
  use them for the whole window, which still holds. It now also requires the
  unit's copy to load with the start pulse alone (Unit registers), and the
  settings check fails on the change.
* Tile 110, the resid bank's read data register also loading after a write
  (``bank_we[b]`` stuck at 0 in ``read_pending`` of bank 4). The register
  then takes the old word that the bank presents after each residual write.
  In every run it held such words, each until the next read replaced it,
  with no change at the bank pins or the results. The specification returns
  a read's word through the read data register three cycles after the
  request, which still holds. It now also requires the register to hold its
  word between reads and across writes (Unit registers), and the read data
  check fails on the change.

Four of the five change only a register whose loading the specification
now gives under Unit registers, and the register checks of the bench fail on
them. Each change was made again in the RTL of all twelve tiles in a scratch
copy outside the repository, and ``make bench`` ran all 14 runs on it in the
four-state simulator. Every run failed, and every error came from the check
of that rule:

============ ====================== ===========
Mutant       Check that failed      Runs failed
============ ====================== ===========
top 5        load window            14 of 14
top 104      pipeline reset         14 of 14
tile 90      settings               14 of 14
tile 110     read data              14 of 14
============ ====================== ===========

The first errors of the workload runs read:

::

   870.4 ns  ERROR engine 0: initializer line buffer or partial sums loaded at the end of offset 1 from the start pulse, outside 4 to 263
   6.6 ns  ERROR engine 0: residual shift pipelines even xxx, odd 000 after an edge in reset
   1375.7 ns  ERROR engine 0: back-projection took step 2, clamp x..4095 with its start pulse, offered step 2, clamp 0..4095
   1650.5 ns  ERROR engine 0: resid read data register changed from 0000000000000000 to 049d048505560706 without a read returning

Without its reset the even pipeline keeps the unknown value that the
four-state simulator starts it with, so the pipeline check fails at the first
edge of the first reset. From a random start (the start runs) it fails on
known values such as ``110``. Without its start pulse the lower limit keeps
the unknown value that it took in reset, so the settings check fails at the
first back-projection. In the idle run, with one window, top 5 gave one
error and tile 90 two.

In Verilator, which starts every register at zero unless asked otherwise,
the three runs of the extra bench (workload, idle and resets) caught each
change in at least one run: top 5 in workload and resets, top 104 in resets,
tile 90 in idle and resets, and tile 110 in all three. Where a run passed,
the change met only zeros. Top 5 shifts zeros into a line buffer that holds
zeros before the first window, the pipeline that top 104 leaves out of the
reset is in mid-shift at a reset only in the resets run, and the lower limit
that tile 90 reloads stays 0 in a run without a settings change.

The mutant check cannot use these checks. It simulates the design flattened
into one module, in which the units have no instances and their registers no
names, except the arrays such as the line buffers, whose flattened names the
bench cannot also use on the RTL. No register check is bound there, and every
run of the extra bench says so::

   0.9 ns  engine units not found by name (a flattened design), so their register rules are not checked

The figures of the mutant check are therefore the same before and after the
register checks:

=================== ===== ==================== ==================== ==============
Level               RTL   Before               After                Survivors
=================== ===== ==================== ==================== ==============
``sfg_top``         1.0   29 of 30, 18 of 20   29 of 30, 18 of 20   5, 100, 105
``sfg_tile``        1.0   30 of 30, 18 of 20   30 of 30, 18 of 20   90, 110
``sfg_top_eco``     1.1   29 of 30, 18 of 20   29 of 30, 18 of 20   5, 99, 104
``sfg_top_metal``   1.4   29 of 30, 18 of 20   29 of 30, 18 of 20   5, 99, 104
=================== ===== ==================== ==================== ==============

=================== ================================================ ==============================================
Level               Before, run folder                               After, run folder
=================== ================================================ ==============================================
``sfg_top``         ``/var/cache/sfg-h4/mut_top_before``             ``/var/cache/sfg-h9/mut_sfg_top_after``
``sfg_tile``        ``/var/cache/sfg-h4/mut_tile_before``            ``/var/cache/sfg-h9/mut_sfg_tile_after``
``sfg_top_eco``     ``/var/cache/sfg-h4/mut_top_eco_before``         ``/var/cache/sfg-h9/mut_sfg_top_eco_after``
``sfg_top_metal``   ``/var/cache/sfg-h9/mut_sfg_top_metal_before``   ``/var/cache/sfg-h9/mut_sfg_top_metal_after``
=================== ================================================ ==============================================

The first three before runs are those of the table at ``9120bb2`` above,
whose RTL, bench and patches are the same at ``16badd2``. The other runs were
made in clones of ``16badd2``, one level at a time on four cores, after
``make eco-src`` and ``make metal-src``. The after clone held the changes to
``tb/`` and the two regenerated bench patches uncommitted. Both clones held
the sign-off configuration and design description of ``sfg_top_metal`` as
``ca9c49c`` later committed them. The 1.4 top draws the same survivors as
the 1.1 top, and the design's own bench alone catches 90.0% and 80.0% there.

All five stay listed. Mutants 5, 104 (105 at 1.0), 90 and 110 are caught by
the bench on the RTL, but the mutant check simulates a design in which the
checks that catch them cannot be bound. A check at the ports or the tile pins
cannot stand in, because the traces above found the same bank requests and
results with each change. Mutant 99 (100 at 1.0) is equivalent, as proved
above, so no test can catch it.

Each of the five was then proved unobservable at the ports of its unit,
and so at the tile's and the top's ports (``make mutant-tests``,
``runs/mutant_survivors.rst``). A miter holds the unit and its mutated copy
on the same inputs, and a k-induction proof shows their outputs equal in
every cycle. Each proof also runs once on a change that does show at the
ports, where it must find a counterexample. Three of the proofs assume input
rules of the interface, which the record argues from the specification but
does not prove: every core reset lasts at least four cycles (top 104), the
clamp limits hold while a pass runs and no pass starts while one runs (tile
90), and the residual bank is written only while back-projection is idle
(tile 110). The proof of tile 110 is made in two parts joined by a written
argument. The sign-off command still counts all five as survivors, because
its own proofs do not finish and these are not among its inputs, so they
stay listed with their proofs.

Other misses
~~~~~~~~~~~~

Assertions of the RTL fired in the start run before the core reset had
acted, because they are disabled only while the merge or the scheduler is in
reset, and a random start state need not meet their invariants before the
first reset:

======================================== ======================================================
Run                                      Result before the assertions were held off
======================================== ======================================================
``make bench-start-1`` (core reset at    ``a_one_tile`` in ``sfg_merge`` at 1.4 ns, before the
cycle 27)                                core reset falls
``make bench-start-2`` (core reset at    ``a_no_overflow`` in ``sfg_merge`` at 37.2 ns, one edge
cycle 39)                                after the core reset falls
Verilator, ``+verilator+seed+3`` and     ``a_one_tile`` at 59 ns and 62 ns, before the core
``+8``, ``+test=start +seed=3``          reset falls (2 of 32 seed pairs)
four-state simulator, core reset from    ``a_start_when_ready`` in ``sfg_scheduler`` at the
time zero, 40 start seeds                first edge, with start seeds 16 and 27
======================================== ======================================================

The start run now holds the assertions off until both resets have been
released. ``make bench-start-1`` to ``bench-start-4`` then passed. The two
Verilator seed pairs and the 40 four-state seeds were not run again. Other
runs that start from random values, such as the tile's gate-level runs in
the sign-off command, do not hold the assertions off, and the last case could
arise there, though it was not seen.
