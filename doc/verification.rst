Verification
============

The top-level testbench ``sfg_tb`` (``tb/sfg_tb.sv`` with its package
``tb/sfg_tb_pkg.sv``) drives one instance of ``sfg_top``, named ``dut``,
through its ports only. It was written from the specification and the
interface specification, and it predicts every output beat with the reference
model ``sfg_model_pkg``. Each run is selected with ``+test=NAME``, prints its
progress as it goes, and ends with ``BENCH PASS`` or ``BENCH FAIL``.

How the bench works
-------------------

The core clock runs at ``+period_ns`` (0.941 ns by default) and the ring clock
at 10 ns, started 3.377 ns late so that the two edges drift against each
other. ``test_mode`` and ``scan_en`` are 0 in every run.

The bench has four parts.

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
  upper bits of each lane must be zero. It also checks ``out_last``, the
  order of windows and the latency of each window.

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
            twelve ring resets at successive cycles of the         at 0 in the first read after a ring reset
            settings transfer, four more core resets, and both
            resets together in either release order
ring        step and clamp writes with windows in flight, two      ``settings_applied`` reads 0 just after an update that
            updates in quick succession, an update with no         changes a setting and 1 within two more reads,
            change, an update held high while shifting, random     read-back of every field, no first beat while the mask
            values in every field, a mask of 0 written after       is 0
            beats 0, 1, 19, 37, 64, 90, 126 and 127 of a
            stretched load, and masks of one or two engines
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
``s_axis_tready`` after ``core_rst_n`` rises  low for three edges, and low while the ring is
                                              still in reset
``ring_ready`` after ``ring_rst_n`` falls     low from the fourth ring edge
``ring_ready`` after ``ring_rst_n`` rises     low for two ring edges, high from the fourth
shifts and updates during a ring reset        ignored, the ring reads back its reset values
============================================= ===============================================

Running the bench
-----------------

The sign-off command builds the bench from ``designs/sfg_top.json`` and runs
every entry of its ``plusargs`` list with ``+period_ns`` added:

.. code-block:: sh

   signoff run signoff/sfg_top.toml --only design,bench

To build and run it by hand with Verilator from the project root, list the
simulation models, the RTL files in the order of ``designs/sfg_top.json`` and
then the bench files:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -j 4 --top-module sfg_tb -Mdir build/bench/obj \
       sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv RTL_FILES \
       model/sfg_model_pkg.sv tb/sfg_tb_pkg.sv tb/sfg_tb.sv
   build/bench/obj/Vsfg_tb +test=workload +seed=1 +period_ns=0.941

The bench also runs unchanged in the team's four-state simulator, which
starts every register unknown. Its command line is kept with the other tool
commands under ``tools/``.

``+seed=N`` changes the window content, the gaps and the random field values.
A run that fails prints each error with its time in nanoseconds and stops
after 20 errors. A watchdog ends a run that takes much longer than it should.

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
================================================ =========== ==================================================

Limits of the bench
-------------------

The round-robin order of the engines is not visible at the ports, so the
bench cannot tell which engine takes a window. It checks only that the
results, their order and their latency are right.

A framing error can be made to meet a clear only while a one-beat part is
taken in every cycle. The framing run fails if the block takes fewer, because
the case would then go untested.

The merge FIFO is inside the design. Its overflow is caught by the RTL's own
assertion and, at the ports, by a lost or misplaced position.

Scan and test mode are not exercised here.

Known misses
------------

The mutant check of the sign-off command passes its bars (28 of 30 mutants
caught, and 16 of 20 in control logic), but these survivors have no better
test yet:

* the test enable of a clock gate stuck at 1, which only wastes power;
* the back-projection unit's source chip enable stuck at 1, which adds
  reads whose data no unit uses;
* a term of the residual unit's frame 0 chip enable, and its ``busy`` term
  in the odd-row write select stuck at 1;
* the initializer's first-write count test stuck at 1, whose early writes
  are overwritten before any unit reads them.

None of them changes a port as far as the testbench and a reading of the
RTL show, so each needs a check of activity or bank contents rather than of
the output stream.
