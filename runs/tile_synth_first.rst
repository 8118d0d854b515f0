First synthesis of both levels
==============================

Both levels were synthesized at the slow corner against their functional SDC
at 941 ps, with regular and low threshold cells, every register kept under
its RTL name and register enables gated where synthesis found them. The top
was synthesized with ``sfg_tile`` as a black box and the bank macro from its
Liberty. The repository stood at ``b531f5e``. The tile's ``sfg_tile.sv`` and
``sfg_engine_ctrl.sv`` were not yet committed, so the tile ran on the RTL of
the working tree at that time.

Commands::

   make synth LEVEL=sfg_tile
   make synth LEVEL=sfg_top

Cell counts
-----------

========= ======== ======== =========== ============ ========== =========== ================
Level     Cells    Flops    Clock gates Cell area    Estimate   Of estimate Locked limit
========= ======== ======== =========== ============ ========== =========== ================
sfg_tile  18,624   5,376    836         2,958 um2    26,000     72%         52,000 cells
sfg_top   8,722    3,971    154         745 um2      15,000     58%         30,000 cells
========= ======== ======== =========== ============ ========== =========== ================

The top's count leaves out its 12 tiles and 60 banks (8,794 instances in
all, 42,879 um2 with the banks). Both levels come in well under their
estimates, the top by 42%. Nothing was cut or padded: the estimates were
made before the RTL existed, and the planned sizes are corrected instead.
The tile's floorplan is sized from the figures above (``doc/floorplan.rst``).

The synthesis estimate met the clock with no margin at the tile, on a path
in the back-projection unit (``u_back.mask_newest`` to
``u_back.operand_dy1``). At the top it missed the ring clock by 63 ps on
``scan_in[15]`` to ``scan_out[15]``, which is a feed-through until the layout
stitches chain 15, with half the period budgeted on each port. That path
goes once the chain is stitched.

Clock gating
------------

========= ================== ========
Level     Flops behind gates Share
========= ================== ========
sfg_tile  5,356 of 5,376     99.6%
sfg_top   3,832 of 3,971     96.5%
whole     68,104 of 68,483   99.4%
========= ================== ========

The tile share was counted after the scan swap by the floorplan script, the
top share from the synthesized netlist. Both are above the 92% target. The
tile has about six flops behind each gate.

Not checked
-----------

The top's netlist was not proved against its RTL here. The tool's own lines
from these runs are kept in ``tools/logs/``.
