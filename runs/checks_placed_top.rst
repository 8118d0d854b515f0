Scan shift, four-state and flat timing on the placed top
=========================================================

These are the first runs of the project's own netlist checks, at commit
``168295b``, on the routed tile and the placed top that stood in the build
folder. The tile had been routed from the RTL of the working tree, and the
top was placed on an earlier abstract of that tile with the same pins. The
top has no clock tree yet, so its clocks are ideal and its parasitics are
estimated from the placement. Figures that rest on the placed top are
estimates.

Commands::

   make -f Makefile -f mk/checks.mk -k checks

The three checks took 27 s together, with four threads.

Scan shift
----------

The trace follows each chain from ``scan_in`` to ``scan_out`` through
buffers and inverters in the exported netlists, counts its flops and
inversions, and checks that every scan flop sits on one chain, that every
flop of a chain has the chain's clock and that the top chains pass the tile
chains in the order of the specification. The simulation then shifts a
pattern of 128 bits of its own through each chain at 100 MHz and compares
every bit that leaves against the traced length and sense.

========= ======= ============================================ ============ ======
Level     Chains  Flops on a chain                             Bits checked Result
========= ======= ============================================ ============ ======
sfg_tile  8       675 or 676 (5,405 in all)                    1,024        pass
sfg_top   16      4,074 to 5,009 on chains 0 to 14, 165 on     2,048        pass
                  chain 15 (3,963 top flops, 96 tile chains)
========= ======= ============================================ ============ ======

Four-state reset check
----------------------

The top starts with every register unknown. Each reset is held for its
minimum length of four cycles of its own clock and released in its own
domain, and one window is sent once ``s_axis_tready`` rises. Every control
output is checked between the edges of its clock from its domain's release
on. The run fails::

   Core reset released at 4000 ps
   Ring reset released at 40000 ps
   s_axis_tready rose in cycle 71
   2129 core and 197 ring cycles checked, 27817 unknown outputs, 144 positions out, last in cycle 2098
   s_axis_tready unknown in 64 cycles, the last 70
   scan_out[0] unknown in 2129 cycles, the last 2129
   scan_out[15] unknown in 6 cycles, the last 6

``out_valid``, ``out_last``, ``ring_out`` and ``ring_ready`` are known in
every cycle. Two causes remain open.

The scan outputs stay unknown because the layout ends each chain on whatever
flop lies nearest its port, and in function mode the output then shows that
flop, which for 13 chains is a data register without reset. A copy of the
netlist in which every ``scan_out`` is gated by ``scan_en`` (an AND2 a
chain) has no unknown scan output, so either that gate at the top or a chain
that ends on a reset flop would close the item.

``s_axis_tready`` is unknown from core cycle 7 to 70. The core reset ends
after 3.8 ns, while the ring's own reset synchronizer acts only at its second
edge (15 ns), so the core samples a transfer request that the ring has not
yet reset. Its ``request_fresh`` and ``settings_received`` flags then take
that unknown request, and ``s_axis_tready`` follows them until the first real
transfer completes. In silicon the core could take one set of settings from a
ring in its power-up state. With both resets released together after the
ring's four cycles (commit ``d3f9f0a``), ``s_axis_tready`` was known from
the release on and only the scan outputs failed.

Flat timing
-----------

The top netlist was linked with the tile netlist under all twelve tile
instances, the tile's extracted SPEF was read at each instance and the top's
estimated SPEF at the top. The same top was then timed on the tile's timing
views with the same constraints and parasitics.

====== ====== ========= ========= ========== ==========
Corner Mode   Flat WNS  Views WNS Flat hold  Views hold
====== ====== ========= ========= ========== ==========
slow   func   -12.5     -12.0     +41.3      +47.7
slow   shift  +689.9    +689.9    +41.3      +47.7
fast   func   +195.3    +229.2    -4.6       -3.9
fast   shift  +826.7    +826.7    -4.6       -3.9
====== ====== ========= ========= ========== ==========

All figures are in picoseconds and are estimates. Where both runs find the
same worst path, at ``scan_out[3]`` at the slow corner and into a bank at the
fast corner, they agree within 1 ps, and the check fails on both. The slow
hold figure of the flat run lies inside tile 0 (``u_resid.even_line``), which
the views cannot show, and is timed here without the tile's clock tree. The
fast setup figures differ by 34 ps because the fast view was written before
the tile was routed again, and names a different scan output.

The setup miss in mode func is a tile chain that ends the top's scan chain 3
without a top flop behind it, so a tile register drives ``scan_out[3]``
against the half-period output budget that the constraints give the scan
ports in both modes::

   58.1   58.1 ^ u_tile_11/u_ctrl.rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  123.5  410.6 ^ output206/Y (BUFx2_ASAP7_75t_R)
 -470.5  442.5   output external delay
          -12.5   slack (VIOLATED)

The hold miss at the fast corner is a tile's write data into its bank with
both clocks ideal. The plan clocks each bank about 60 ps ahead of the tile
registers that drive it, which the top's clock tree has not built yet, so
this path is judged again on the routed top.

Failure demonstrations
----------------------

================================================ ===================================================
Bad input                                        Outcome
================================================ ===================================================
tile netlist, one flop's scan input tied low     trace fails: chain 1 ends after 18 flops, 658 scan
                                                 flops on no chain
tile netlist, one flop's scan enable tied low    trace passes, simulation fails: chain 1, 128 bits
                                                 unknown
top netlist, scan inputs of tile 0's chains 0    trace fails: top chains 0 and 1 leave at each
and 1 swapped                                    other's output, 14 tile chains out of order
top netlist with gated scan outputs and the      four-state check fails on ``out_valid`` in all
``out_valid`` driver cut                         4,031 cycles (and on ``s_axis_tready`` as above)
one flat timing session missing                  summary fails: a session is missing
================================================ ===================================================

Not checked
-----------

The top's clock tree, routing and extraction do not exist yet, so flat timing
ran with ideal clocks at both levels. The scan shift ran only in shift mode
and checks no capture cycle.
