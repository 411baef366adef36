name,figure,value
pce_lane,bench_frame_cycles,520
pce_lane,bench_latency_cycles,37
pce_lane,cell_area_um2,269694
pce_lane,core_area_um2,1.50254e+06
pce_lane,die_area_um2,1.55391e+06
pce_lane,excepted_endpoints,0
pce_lane,exceptions,4
pce_lane,hold_slack_ns,0.094841
pce_lane,period_ns,8.695
pce_lane,power_mw,16.0189
pce_lane,setup_slack_ns,0.751366
pce_lane,synth_cells,10406
pce_lane,timed_endpoints,11454
pce_lane,wire_length_um,671868
pce_lane_eco,bench_frame_cycles,520
pce_lane_eco,bench_latency_cycles,37
pce_lane_eco,cell_area_um2,269725
pce_lane_eco,core_area_um2,1.50254e+06
pce_lane_eco,die_area_um2,1.55391e+06
pce_lane_eco,excepted_endpoints,0
pce_lane_eco,exceptions,4
pce_lane_eco,hold_slack_ns,0.094841
pce_lane_eco,period_ns,8.695
pce_lane_eco,power_mw,16.0176
pce_lane_eco,setup_slack_ns,0.751366
pce_lane_eco,synth_cells,10389
pce_lane_eco,timed_endpoints,11454
pce_lane_eco,wire_length_um,672444
pce_top,bench_frame_cycles,520
pce_top,bench_latency_cycles,37
pce_top,cell_area_um2,335189
pce_top,core_area_um2,1.66719e+06
pce_top,die_area_um2,8.37878e+06
pce_top,excepted_endpoints,0
pce_top,exceptions,4
pce_top,hold_slack_ns,0.125541
pce_top,period_ns,8.695
pce_top,power_mw,76.5207
pce_top,setup_slack_ns,0.753833
pce_top,synth_cells,9740
pce_top,timed_endpoints,15060
pce_top,wire_length_um,1.77295e+06
pce_top_eco,bench_frame_cycles,520
pce_top_eco,bench_latency_cycles,37
pce_top_eco,cell_area_um2,335189
pce_top_eco,core_area_um2,1.66719e+06
pce_top_eco,die_area_um2,8.37878e+06
pce_top_eco,excepted_endpoints,0
pce_top_eco,exceptions,4
pce_top_eco,hold_slack_ns,0.125541
pce_top_eco,period_ns,8.695
pce_top_eco,power_mw,76.5079
pce_top_eco,setup_slack_ns,0.753833
pce_top_eco,synth_cells,9740
pce_top_eco,timed_endpoints,15060
pce_top_eco,wire_length_um,1.77295e+06
pce_top_eco2,bench_frame_cycles,520
pce_top_eco2,bench_latency_cycles,37
pce_top_eco2,cell_area_um2,335189
pce_top_eco2,core_area_um2,1.66719e+06
pce_top_eco2,die_area_um2,8.37878e+06
pce_top_eco2,excepted_endpoints,0
pce_top_eco2,exceptions,4
pce_top_eco2,hold_slack_ns,0.125559
pce_top_eco2,period_ns,8.695
pce_top_eco2,power_mw,76.5316
pce_top_eco2,setup_slack_ns,0.753649
pce_top_eco2,synth_cells,9783
pce_top_eco2,timed_endpoints,15064
pce_top_eco2,wire_length_um,1.7827e+06
