Runs
====

Each row is one run of a level's flow. Slack is at the slow corner in
picoseconds, overflow is that of global routing, and area is the core area in
square micrometres. Figures marked with an asterisk rest on an abstract or a
stand-in and are estimates.

======================== ======== ========= ========= ======== ======== ======== ======== ===== ========= ================================
Run                      Level    Commit    Stage     WNS      TNS      Hold     Overflow DRC   Area      Record
======================== ======== ========= ========= ======== ======== ======== ======== ===== ========= ================================
top placement, planned   sfg_top  760ac8e   place     +86 *    0 *      +41 *    --       --    149,910   ``top_place_planned_tile.rst``
top placement, placed     sfg_top  e7efef9   place     +45 *    0 *      +41 *    --       --    149,910   ``top_place_placed_tile.rst``
top placement, routed     sfg_top  ddf28bd   place     +67 *    0 *      +48 *    --       --    149,910   ``top_place_routed_tile.rst``
======================== ======== ========= ========= ======== ======== ======== ======== ===== ========= ================================
