Runs
====

Each row is one run of a level's flow. Slack is at the slow corner in
picoseconds, overflow is that of global routing, and area is the core area in
square micrometres. Cells are standard cells without taps and fill, and the
synthesis rows count the macros too. Figures marked with an asterisk rest on
an abstract or a stand-in and are estimates.

========================= ======== ======= ===== ====== === ====== ======== === ======= ====== ==============================
Run                       Level    Commit  Stage WNS    TNS Hold   Overflow DRC Area    Cells  Record
========================= ======== ======= ===== ====== === ====== ======== === ======= ====== ==============================
top placement, planned    sfg_top  760ac8e place +86 *  0 * +41 *  --       --  149,910 --     ``top_place_planned_tile.rst``
top placement, placed     sfg_top  e7efef9 place +45 *  0 * +41 *  --       --  149,910 --     ``top_place_placed_tile.rst``
top placement, routed     sfg_top  ddf28bd place +67 *  0 * +48 *  --       --  149,910 --     ``top_place_routed_tile.rst``
tile first synthesis      sfg_tile b531f5e synth --     --  --     --       --  --      18,624 ``tile_synth_first.rst``
top first synthesis       sfg_top  b531f5e synth --     --  --     --       --  --      8,794  ``tile_synth_first.rst``
tile placement, 42.3 um   sfg_tile badef57 place +25    0   +16    0        --  5,120   20,248 ``tile_place_first.rst``
tile placement, 47.5 um   sfg_tile 0c32571 place +15    0   +17    0        --  5,781   20,262 ``tile_place_first.rst``
tile route, stock repair  sfg_tile 0c32571 route -17    -54 3 ends 0        0   5,781   --     ``tile_route_budgets.rst``
tile route, tree budgets  sfg_tile 15304d8 route +11    0   +7     0        0   5,781   22,116 ``tile_route_budgets.rst``
scan shift, tile, pass    sfg_tile 02f4f8b route --     --  --     --       --  --      --     ``checks_placed_top.rst``
scan shift, top, pass     sfg_top  02f4f8b place --     --  --     --       --  --      --     ``checks_placed_top.rst``
four-state, top, fail     sfg_top  168295b place --     --  --     --       --  --      --     ``checks_placed_top.rst``
flat timing, placed top   sfg_top  02f4f8b place -13 *  -13 +41 *  --       --  --      --     ``checks_placed_top.rst``
tile sign-off, first      sfg_tile 47ac100 route +22    0   +7     8        0   5,781   21,714 ``tile_signoff_first.rst``
tile hold margin 10 ps    sfg_tile abb61a0 route +30    0   +9     1        0   5,781   21,802 ``tile_signoff_first.rst``
tile sign-off, pass       sfg_tile f11cac0 route +30    0   +9     1        0   5,781   21,802 ``tile_signoff_first.rst``
scan shift, routed tile   sfg_tile f11cac0 route --     --  --     --       --  --      --     ``tile_signoff_first.rst``
top route, first tree     sfg_top  7d81c90 route --     --  -15 *  0        8   149,910 --     ``top_route_first.rst``
top route, bank lead      sfg_top  7d81c90 gds   +39 *  0   -22 *  0        0   149,910 --     ``top_route_first.rst``
power, tile, three loads  sfg_tile abd6025 route --     --  --     --       --  --      --     ``power_first.rst``
power, top, three loads   sfg_top  abd6025 route --     --  --     --       --  --      --     ``power_first.rst``
IR drop, tile, steady     sfg_tile bba6b18 route --     --  --     --       --  --      --     ``power_first.rst``
top route, hold at cap    sfg_top  trial   gds   +109 * 0   -25 *  0        0   149,910 --     ``top_hold_close.rst``
top route, port hold      sfg_top  ad80e7f gds   +83 *  0   +0.5 * 0        0   149,910 --     ``top_hold_close.rst``
top sign-off, first       sfg_top  ad80e7f gds   +83 *  0   +0.5 * 0        0   149,910 --     ``top_hold_close.rst``
scan shift, routed top    sfg_top  ad80e7f gds   --     --  --     --       --  --      --     ``top_hold_close.rst``
four-state, routed, fail  sfg_top  ad80e7f gds   --     --  --     --       --  --      --     ``top_hold_close.rst``
flat timing, routed, fail sfg_top  ad80e7f gds   +22 *  --  -13 *  --       --  --      --     ``top_hold_close.rst``
top route, grid and names sfg_top  a681eee gds   +46 *  0   +9 *   0        0   149,910 33,951 ``top_hold_close.rst``
top sign-off, whole       sfg_top  a681eee gds   +46 *  0   +9 *   0        0   149,910 33,951 ``top_hold_close.rst``
top sign-off, pass        sfg_top  a681eee gds   +46 *  0   +9 *   0        0   149,910 33,951 ``top_hold_close.rst``
flat timing, read fixed   sfg_top  1d515f9 gds   +22    --  -7     --       --  --      --     ``top_hold_close.rst``
top route, regular tree   sfg_top  trial   route --     --  --     --       12  149,910 --     ``top_clock_plan.rst``
top route, bank branches  sfg_top  cdb2c04 gds   +98 *  0   +4 *   0        0   149,910 18,382 ``top_clock_plan.rst``
flat timing, branches     sfg_top  cdb2c04 gds   +22    --  -14    --       --  --      --     ``top_clock_plan.rst``
hand-off views, tile      sfg_tile d441452 gds   +22    0   +9     --       --  --      21,802 ``handoff_views.rst``
hand-off views, top       sfg_top  d441452 gds   +88 *  0   +5 *   --       --  --      18,382 ``handoff_views.rst``
census, both levels       both     d441452 gds   --     --  --     --       --  --      --     ``handoff_views.rst``
top route, low thr. trees sfg_top  6b52ed4 gds   +50 *  0   +7 *   0        0   149,910 17,198 ``top_clock_plan.rst``
flat timing, low thr.     sfg_top  6b52ed4 gds   +28    --  +6     --       --  --      --     ``top_clock_plan.rst``
closing rebuild, tile     sfg_tile e680f74 gds   +28    0   +5     0        0   5,781   22,400 ``closing.rst``
closing rebuild, top      sfg_top  e680f74 gds   +44 *  0   +8 *   0        0   149,910 17,739 ``closing.rst``
flat timing, closing      sfg_top  57dc455 gds   +20    --  +5     --       --  --      --     ``closing.rst``
release run, tile         sfg_tile 477b2f5 gds   +28    0   +5     0        0   5,781   22,400 ``release.rst``
release run, top          sfg_top  477b2f5 gds   +44 *  0   +8 *   0        0   149,910 17,739 ``release.rst``
capture mode, tile        sfg_tile ad58921 gds   +28    0   +5     --       --  5,781   22,400 ``capture.rst``
capture mode, top         sfg_top  ad58921 gds   +44 *  0   +8 *   --       --  149,910 17,739 ``capture.rst``
ECO of release 1.1        sfg_top  8dccbf8 eco   +37 *  0   +8 *   0        0   149,910 18,599 ``eco.rst``
clock checks, ECO top     sfg_top  9f37082 eco   +21 *  --  --     --       --  --      --     ``clock_leads.rst``
release 1.1 run, tile     sfg_tile 9f37082 gds   +28    0   +5     0        0   5,781   22,400 ``release_1_1.rst``
release 1.1 run, 1.0 top  sfg_top  9f37082 gds   +44 *  0   +8 *   0        0   149,910 17,727 ``release_1_1.rst``
release 1.1 run, ECO top  sfg_top  9f37082 eco   +37 *  0   +8 *   0        0   149,910 18,599 ``release_1_1.rst``
grade run 1, tile         tile 1.2 e55077e gds   +21    0   +6     --       0   5,781   22,821 ``grade_closure.rst``
grade run 1, top          top 1.2  e55077e gds   -19 *  -20 --     --       0   149,910 19,915 ``grade_closure.rst``
grade run 3, top          top 1.2  e55077e gds   -101 * --  --     --       0   149,910 --     ``grade_closure.rst``
grade run 5, top          top 1.2  e55077e grt   +27 *  0   --     5,263    6   149,910 --     ``grade_closure.rst``
grade run 9, top          top 1.2  0d846af gds   +47 *  0   +12 *  --       0   149,910 --     ``grade_closure.rst``
grade sign-off, tile      tile 1.2 ad075e0 gds   +37    0   +8     --       0   5,781   22,579 ``grade_closure.rst``
grade sign-off, top       top 1.2  ad075e0 gds   +47 *  0   +12 *  --       0   149,910 17,215 ``grade_closure.rst``
lp run 1, tile            tile 1.3 ebe30c3 gds   +20    --  --     --       0   5,781   22,400 ``lp_recovery.rst``
lp run 1, top             top 1.3  ebe30c3 gds   +85 *  --  --     --       0   149,910 16,753 ``lp_recovery.rst``
lp run 7, top             top 1.3  e4aec6c gds   +44 *  --  --     --       0   149,910 15,909 ``lp_recovery.rst``
lp sign-off, tile         tile 1.3 28706f9 gds   +36    0   +10    --       0   5,781   20,239 ``lp_recovery.rst``
lp sign-off, top          top 1.3  28706f9 gds   +72    0   +7     --       0   149,910 14,015 ``lp_recovery.rst``
release 1.3 run, tile     tile 1.3 037fc90 gds   +36    0   +10    --       0   5,781   20,239 ``release_1_3.rst``
release 1.3 run, top      top 1.3  037fc90 gds   +72    0   +7     --       0   149,910 14,015 ``release_1_3.rst``
spare base, tile          tile 1.4 c78770a gds   +36    0   +2     --       0   5,781   20,617 ``spare_base.rst``
spare base, top           top 1.4  c78770a gds   +62    0   +7     --       0   149,910 14,721 ``spare_base.rst``
metal revision, M1 frozen top 1.4  trial   eco   --     --  --     --       --  149,910 --     ``spare_base.rst``
metal revision, top       top 1.4  c78770a eco   +62    0   +7     --       0   149,910 14,721 ``spare_base.rst``
release 1.4 run, tile     tile 1.4 4e6cdf5 gds   +36    0   +2     --       0   5,781   20,617 ``release_1_4.rst``
release 1.4 run, base top top 1.4  4e6cdf5 gds   +62    0   +7     --       0   149,910 14,721 ``release_1_4.rst``
release 1.4 run, metal    top 1.4  4e6cdf5 eco   +62    0   +7     --       0   149,910 14,721 ``release_1_4.rst``
clock network, build 1    top 1.5  491fbec gds   +45    0   --     --       0   149,910 --     ``clock_network.rst``
clock network, build 14   top 1.5  76a8e5e gds   +58    0   +7     --       --  149,910 15,101 ``clock_network.rst``
ring rebuild, tile        sfg_tile 72d77a9 gds   +28    0   +5     --       0   5,781   22,400 ``ring_status_scan_en.rst``
ring rebuild, top         sfg_top  5d6c2b4 gds   +97    0   +10    --       0   149,910 16,294 ``ring_status_scan_en.rst``
ring rebuild, ECO top     sfg_top  5d6c2b4 eco   +54    0   +10    --       0   149,910 17,169 ``ring_status_scan_en.rst``
ring rebuild, grade tile  tile 1.2 72d77a9 gds   +37    0   +8     --       0   5,781   22,579 ``ring_status_scan_en.rst``
ring rebuild, grade top   top 1.2  5d6c2b4 gds   +16    0   +10    --       0   149,910 18,007 ``ring_status_scan_en.rst``
ring rebuild, lp tile     tile 1.3 2cc50d1 gds   +36    0   +10    --       0   5,781   20,240 ``ring_status_scan_en.rst``
ring rebuild, lp top      top 1.3  e3c666a gds   +114   0   +10    --       0   149,910 13,764 ``ring_status_scan_en.rst``
ring rebuild, base tile   tile 1.4 e3c666a gds   +36    0   +2     --       0   5,781   20,618 ``ring_status_scan_en.rst``
ring rebuild, base top    top 1.4  e3c666a route --     --  --     --       1   149,910 --     ``ring_status_scan_en.rst``
ring rebuild, 1.5 top     top 1.5  627f176 gds   +21    0   +4     --       0   149,910 16,434 ``ring_status_scan_en.rst``
ring rebuild, base top 2  top 1.4  016134a route --     --  --     --       52  149,910 --     ``ring_status_scan_en.rst``
ring rebuild, grade top 2 top 1.2  16e536e gds   +27    0   +12    --       0   149,910 17,749 ``ring_status_scan_en.rst``
ring rebuild, base top 3  top 1.4  841ed8a route --     --  --     --       2   149,910 --     ``ring_status_scan_en.rst``
ring rebuild, base top 4  top 1.4  trial   gds   +50    --  +10    --       0   149,910 --     ``ring_status_scan_en.rst``
ring rebuild, base top 5  top 1.4  df2ab92 gds   +47    0   +7     --       0   149,910 14,779 ``ring_status_scan_en.rst``
ring rebuild, metal       top 1.4  1b3b47e eco   +48    0   +6     --       0   149,910 14,779 ``ring_status_scan_en.rst``
ring rebuild, lp top 2    top 1.3  492e8be gds   +80    0   +9     --       0   149,910 13,724 ``ring_status_scan_en.rst``
ring rebuild, 1.5 top 2   top 1.5  492e8be route --     --  --     --       6   149,910 --     ``ring_status_scan_en.rst``
ring rebuild, 1.5 top 3   top 1.5  df2ab92 gds   +65    0   +8     --       0   149,910 15,013 ``ring_status_scan_en.rst``
ring rebuild, tile again  sfg_tile fea327a gds   +28    0   +5     --       0   5,781   22,400 ``ring_status_scan_en.rst``
ring rebuild, top again   sfg_top  fea327a gds   +97    0   +10    --       0   149,910 16,294 ``ring_status_scan_en.rst``
clearance repair, 1.5 top top 1.5  daed76b gds   +65    0   +6     --       0   149,910 15,013 ``clock_network.rst``
========================= ======== ======= ===== ====== === ====== ======== === ======= ====== ==============================
