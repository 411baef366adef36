name,figure,value
pce_lane,bench_frame_cycles,520
pce_lane,bench_latency_cycles,37
pce_lane,cell_area_um2,263540
pce_lane,core_area_um2,1.50574e+06
pce_lane,die_area_um2,1.554e+06
pce_lane,excepted_endpoints,0
pce_lane,exceptions,4
pce_lane,hold_slack_ns,0.057359
pce_lane,period_ns,8.695
pce_lane,power_mw,16.1242
pce_lane,setup_slack_ns,0.748691
pce_lane,synth_cells,10406
pce_lane,timed_endpoints,11274
pce_lane,wire_length_um,659928
