Release run
===========

This record is the full rebuild of release 1.0 (the commit tagged ``v1.0``,
``477b2f5``) from an empty build folder, in a fresh clone, with
``make signoff`` at the default of four cores. Its figures are compared with
those of the closing rebuild of ``e680f74`` (``runs/closing.rst``), from which
the README takes its targets and results. Between the two, only documents,
the recorded figures and the mode func exception on the tiles' scan inputs
changed.

Verdicts
--------

============================== ================================================================
Step                           Result
============================== ================================================================
tile sign-off                  SIGNOFF PASS, 27 passed, record compared (22 of 22 figures)
top sign-off                   SIGNOFF PASS, 29 passed, levels and record (24 of 24 figures)
scan shift                     pass on all 8 tile and 16 top chains
four-state check               pass
flat timing                    pass
census                         pass
power loads                    POWER PASS, the same figures as the closing rebuild
hand-off views and checks      views built, 12 plain SDC comparisons pass, tile views pass,
                               top views against flat fail (open, below)
============================== ================================================================

Figures against the README
--------------------------

Every figure of the README's table of targets came out the same. The
sign-off command's record check compared 22 figures of the tile and 24 of
the top with ``runs/signoff.csv`` and found no difference, and the own
checks printed::

   corner mode     flat WNS  views WNS  flat hold views hold
   slow   func         20.2       39.3       29.9       29.9
   slow   shift       719.1      719.1       29.9       29.9
   fast   func        246.8      253.8        5.1        9.7
   fast   shift       835.7      835.7        5.1        9.7
   FLAT TIMING PASS

   block, 12 tiles and the top     68503    68257    99.6%    286527     46739.2   0.0%   0.0%
   CENSUS PASS

   load            tile mW   top own mW       block mW    ratio   target
   workload          5.005        5.878         65.941   100.0%       --
   half              2.475        3.625         33.321    50.5%      60%
   idle              0.011        1.441          1.574     2.4%      15%
   POWER PASS

``make signoff`` ended with ``1 steps failed``, the view check of the top.

Open
----

The top timed on the tile's views differs from flat timing by more than the
3 ps bound of ``make view-check`` at a few boundary nets. Every such
difference makes the views pessimistic for setup or clock-to-output, and
hold agrees within 1.7 ps at both corners::

   == sfg_top views.slow.func against flat.slow.func
     output, late clock-to-output     5015     -4.76     +0.06  hold7347/A
   == sfg_top views.slow.shift against flat.slow.shift
     input setup                      3969     -7.70     +1.50  load_slew2310/Y
   == sfg_top views.fast.shift against flat.fast.shift
     output, late clock-to-output     4993     -4.10     +0.31  rebuffer568/A
   sfg_top: views off in 3 of 4 comparisons

The flagged pins lie on paths with ample setup slack: ``hold7347/A`` has
381.9 ps flat and 377.2 ps on the views in mode func, and the two shift-mode
pins over 9.5 ns. The cause of the differences was not traced. The item
stands in ``signoff/pending``.
