name,figure,value
pce_lane,bench_frame_cycles,520
pce_lane,bench_latency_cycles,37
pce_lane,cell_area_um2,279127
pce_lane,core_area_um2,1.50254e+06
pce_lane,die_area_um2,1.55391e+06
pce_lane,excepted_endpoints,0
pce_lane,exceptions,4
pce_lane,hold_slack_ns,0.107963
pce_lane,period_ns,8.695
pce_lane,power_mw,15.6341
pce_lane,setup_slack_ns,0.9671
pce_lane,synth_cells,10416
pce_lane,timed_endpoints,11438
pce_lane,wire_length_um,673631
pce_top,bench_frame_cycles,520
pce_top,bench_latency_cycles,37
pce_top,cell_area_um2,368583
pce_top,core_area_um2,1.66719e+06
pce_top,die_area_um2,8.37878e+06
pce_top,excepted_endpoints,0
pce_top,exceptions,4
pce_top,hold_slack_ns,0.130305
pce_top,period_ns,8.695
pce_top,power_mw,74.4904
pce_top,setup_slack_ns,1.00269
pce_top,synth_cells,11344
pce_top,timed_endpoints,15960
pce_top,wire_length_um,2.10994e+06
