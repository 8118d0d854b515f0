name,figure,value
sfg_tile,bench_cycles,10213
sfg_tile,bench_idle_end_ns,10679.4
sfg_tile,bench_idle_start_ns,3151.4
sfg_tile,bench_latency_cycles,1899
sfg_tile,bench_latency_spread_cycles,0
sfg_tile,bench_peak_window_cycles,160
sfg_tile,bench_steady_end_ns,7688
sfg_tile,bench_steady_start_ns,3058.2
sfg_tile,cell_area_um2,3675.56
sfg_tile,core_area_um2,5780.68
sfg_tile,die_area_um2,6158.59
sfg_tile,excepted_endpoints,0
sfg_tile,exceptions,2
sfg_tile,hold_slack_ns,0.00497
sfg_tile,period_ns,0.941
sfg_tile,power_mw,5.00526
sfg_tile,setup_slack_ns,0.027628
sfg_tile,synth_cells,18487
sfg_tile,timed_endpoints,42092
sfg_tile,wire_length_um,98559.5
sfg_tile_1200,bench_cycles,10315
sfg_tile_1200,bench_idle_end_ns,9793.6
sfg_tile_1200,bench_idle_start_ns,3129.6
sfg_tile_1200,bench_latency_cycles,1899
sfg_tile_1200,bench_latency_spread_cycles,0
sfg_tile_1200,bench_peak_window_cycles,160
sfg_tile_1200,bench_steady_end_ns,6890.6
sfg_tile_1200,bench_steady_start_ns,2792.2
sfg_tile_1200,cell_area_um2,3683.81
sfg_tile_1200,core_area_um2,5780.68
sfg_tile_1200,die_area_um2,6158.59
sfg_tile_1200,excepted_endpoints,0
sfg_tile_1200,exceptions,2
sfg_tile_1200,hold_slack_ns,0.00795
sfg_tile_1200,period_ns,0.833
sfg_tile_1200,power_mw,5.65434
sfg_tile_1200,setup_slack_ns,0.037191
sfg_tile_1200,synth_cells,19165
sfg_tile_1200,timed_endpoints,42092
sfg_tile_1200,wire_length_um,96681.5
sfg_tile_lp,bench_cycles,10213
sfg_tile_lp,bench_idle_end_ns,10679.4
sfg_tile_lp,bench_idle_start_ns,3151.4
sfg_tile_lp,bench_latency_cycles,1899
sfg_tile_lp,bench_latency_spread_cycles,0
sfg_tile_lp,bench_peak_window_cycles,160
sfg_tile_lp,bench_steady_end_ns,7688
sfg_tile_lp,bench_steady_start_ns,3058.2
sfg_tile_lp,cell_area_um2,3373.61
sfg_tile_lp,core_area_um2,5780.68
sfg_tile_lp,die_area_um2,6158.59
sfg_tile_lp,excepted_endpoints,0
sfg_tile_lp,exceptions,2
sfg_tile_lp,hold_slack_ns,0.010077
sfg_tile_lp,period_ns,0.941
sfg_tile_lp,power_mw,4.13514
sfg_tile_lp,setup_slack_ns,0.03558
sfg_tile_lp,synth_cells,18131
sfg_tile_lp,timed_endpoints,39580
sfg_tile_lp,wire_length_um,111451
sfg_tile_spare,bench_cycles,10213
sfg_tile_spare,bench_idle_end_ns,10679.4
sfg_tile_spare,bench_idle_start_ns,3151.4
sfg_tile_spare,bench_latency_cycles,1899
sfg_tile_spare,bench_latency_spread_cycles,0
sfg_tile_spare,bench_peak_window_cycles,160
sfg_tile_spare,bench_steady_end_ns,7688
sfg_tile_spare,bench_steady_start_ns,3058.2
sfg_tile_spare,cell_area_um2,3421.98
sfg_tile_spare,core_area_um2,5780.68
sfg_tile_spare,die_area_um2,6158.59
sfg_tile_spare,excepted_endpoints,0
sfg_tile_spare,exceptions,2
sfg_tile_spare,hold_slack_ns,0.001962
sfg_tile_spare,period_ns,0.941
sfg_tile_spare,power_mw,4.18457
sfg_tile_spare,setup_slack_ns,0.036243
sfg_tile_spare,synth_cells,18131
sfg_tile_spare,timed_endpoints,39740
sfg_tile_spare,wire_length_um,112144
sfg_top,bench_cycles,10213
sfg_top,bench_idle_end_ns,10679.4
sfg_top,bench_idle_start_ns,3151.4
sfg_top,bench_latency_cycles,1899
sfg_top,bench_latency_spread_cycles,0
sfg_top,bench_peak_window_cycles,160
sfg_top,bench_steady_end_ns,7688
sfg_top,bench_steady_start_ns,3058.2
sfg_top,cell_area_um2,2508.26
sfg_top,core_area_um2,149910
sfg_top,die_area_um2,151690
sfg_top,excepted_endpoints,819
sfg_top,exceptions,13
sfg_top,hold_slack_ns,0.009909
sfg_top,latency_spread_between_runs,0
sfg_top,max_delays_ns,10.941
sfg_top,period_ns,0.941
sfg_top,power_mw,305.905
sfg_top,setup_slack_ns,0.096486
sfg_top,synth_cells,8312
sfg_top,timed_endpoints,53826
sfg_top,wire_length_um,280020
sfg_top_1200,bench_cycles,10315
sfg_top_1200,bench_idle_end_ns,9793.6
sfg_top_1200,bench_idle_start_ns,3129.6
sfg_top_1200,bench_latency_cycles,1899
sfg_top_1200,bench_latency_spread_cycles,0
sfg_top_1200,bench_peak_window_cycles,160
sfg_top_1200,bench_steady_end_ns,6890.6
sfg_top_1200,bench_steady_start_ns,2792.2
sfg_top_1200,cell_area_um2,2641.84
sfg_top_1200,core_area_um2,149910
sfg_top_1200,die_area_um2,151690
sfg_top_1200,excepted_endpoints,819
sfg_top_1200,exceptions,13
sfg_top_1200,hold_slack_ns,0.011687
sfg_top_1200,latency_spread_between_runs,0
sfg_top_1200,max_delays_ns,10.833
sfg_top_1200,period_ns,0.833
sfg_top_1200,power_mw,333.267
sfg_top_1200,setup_slack_ns,0.027403
sfg_top_1200,synth_cells,8315
sfg_top_1200,timed_endpoints,53730
sfg_top_1200,wire_length_um,283109
sfg_top_clk,bench_cycles,10213
sfg_top_clk,bench_idle_end_ns,10679.4
sfg_top_clk,bench_idle_start_ns,3151.4
sfg_top_clk,bench_latency_cycles,1899
sfg_top_clk,bench_latency_spread_cycles,0
sfg_top_clk,bench_peak_window_cycles,160
sfg_top_clk,bench_steady_end_ns,7688
sfg_top_clk,bench_steady_start_ns,3058.2
sfg_top_clk,cell_area_um2,2409.05
sfg_top_clk,core_area_um2,149910
sfg_top_clk,die_area_um2,151690
sfg_top_clk,excepted_endpoints,777
sfg_top_clk,exceptions,13
sfg_top_clk,hold_slack_ns,0.006189
sfg_top_clk,latency_spread_between_runs,0
sfg_top_clk,max_delays_ns,10.941
sfg_top_clk,period_ns,0.941
sfg_top_clk,power_mw,295.819
sfg_top_clk,setup_slack_ns,0.065178
sfg_top_clk,synth_cells,8301
sfg_top_clk,timed_endpoints,53952
sfg_top_clk,wire_length_um,286916
sfg_top_eco,bench_cycles,10213
sfg_top_eco,bench_idle_end_ns,10679.4
sfg_top_eco,bench_idle_start_ns,3151.4
sfg_top_eco,bench_latency_cycles,1899
sfg_top_eco,bench_latency_spread_cycles,0
sfg_top_eco,bench_peak_window_cycles,160
sfg_top_eco,bench_steady_end_ns,7688
sfg_top_eco,bench_steady_start_ns,3058.2
sfg_top_eco,cell_area_um2,2586.01
sfg_top_eco,core_area_um2,149910
sfg_top_eco,die_area_um2,151690
sfg_top_eco,excepted_endpoints,819
sfg_top_eco,exceptions,13
sfg_top_eco,hold_slack_ns,0.01014
sfg_top_eco,latency_spread_between_runs,0
sfg_top_eco,max_delays_ns,10.941
sfg_top_eco,period_ns,0.941
sfg_top_eco,power_mw,306.122
sfg_top_eco,setup_slack_ns,0.053835
sfg_top_eco,synth_cells,8322
sfg_top_eco,timed_endpoints,53826
sfg_top_eco,wire_length_um,287679
sfg_top_lp,bench_cycles,10213
sfg_top_lp,bench_idle_end_ns,10679.4
sfg_top_lp,bench_idle_start_ns,3151.4
sfg_top_lp,bench_latency_cycles,1899
sfg_top_lp,bench_latency_spread_cycles,0
sfg_top_lp,bench_peak_window_cycles,160
sfg_top_lp,bench_steady_end_ns,7688
sfg_top_lp,bench_steady_start_ns,3058.2
sfg_top_lp,cell_area_um2,2269.95
sfg_top_lp,core_area_um2,149910
sfg_top_lp,die_area_um2,151690
sfg_top_lp,excepted_endpoints,819
sfg_top_lp,exceptions,13
sfg_top_lp,hold_slack_ns,0.008868
sfg_top_lp,latency_spread_between_runs,0
sfg_top_lp,max_delays_ns,10.941
sfg_top_lp,period_ns,0.941
sfg_top_lp,power_mw,295.614
sfg_top_lp,setup_slack_ns,0.080239
sfg_top_lp,synth_cells,8322
sfg_top_lp,timed_endpoints,53730
sfg_top_lp,wire_length_um,284244
sfg_top_metal,bench_cycles,10213
sfg_top_metal,bench_idle_end_ns,10679.4
sfg_top_metal,bench_idle_start_ns,3151.4
sfg_top_metal,bench_latency_cycles,1899
sfg_top_metal,bench_latency_spread_cycles,0
sfg_top_metal,bench_peak_window_cycles,160
sfg_top_metal,bench_steady_end_ns,7688
sfg_top_metal,bench_steady_start_ns,3058.2
sfg_top_metal,cell_area_um2,2376.2
sfg_top_metal,core_area_um2,149910
sfg_top_metal,die_area_um2,151690
sfg_top_metal,excepted_endpoints,825
sfg_top_metal,exceptions,13
sfg_top_metal,hold_slack_ns,0.005775
sfg_top_metal,latency_spread_between_runs,0
sfg_top_metal,max_delays_ns,10.941
sfg_top_metal,period_ns,0.941
sfg_top_metal,power_mw,296.28
sfg_top_metal,setup_slack_ns,0.048444
sfg_top_metal,synth_cells,8332
sfg_top_metal,timed_endpoints,54048
sfg_top_metal,wire_length_um,290913
sfg_top_spare,bench_cycles,10213
sfg_top_spare,bench_idle_end_ns,10679.4
sfg_top_spare,bench_idle_start_ns,3151.4
sfg_top_spare,bench_latency_cycles,1899
sfg_top_spare,bench_latency_spread_cycles,0
sfg_top_spare,bench_peak_window_cycles,160
sfg_top_spare,bench_steady_end_ns,7688
sfg_top_spare,bench_steady_start_ns,3058.2
sfg_top_spare,cell_area_um2,2376.2
sfg_top_spare,core_area_um2,149910
sfg_top_spare,die_area_um2,151690
sfg_top_spare,excepted_endpoints,825
sfg_top_spare,exceptions,13
sfg_top_spare,hold_slack_ns,0.00683
sfg_top_spare,latency_spread_between_runs,0
sfg_top_spare,max_delays_ns,10.941
sfg_top_spare,period_ns,0.941
sfg_top_spare,power_mw,296.277
sfg_top_spare,setup_slack_ns,0.047044
sfg_top_spare,synth_cells,8322
sfg_top_spare,timed_endpoints,54042
sfg_top_spare,wire_length_um,290634
