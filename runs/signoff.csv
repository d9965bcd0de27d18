name,figure,value
pan_mask,bench_cycles,3026
pan_mask,bench_latency_cycles,15
pan_mask,bench_sustained_beats_per_kcycle,1000
pan_mask,cell_area_um2,8841.82
pan_mask,core_area_um2,53666.4
pan_mask,die_area_um2,54671.8
pan_mask,excepted_endpoints,12840
pan_mask,exceptions,26
pan_mask,hold_slack_ns,0.011011
pan_mask,max_delays_ns,0.8889
pan_mask,period_ns,0.8889
pan_mask,power_mw,69.0044
pan_mask,setup_slack_ns,0.011971
pan_mask,synth_cells,60809
pan_mask,timed_endpoints,69687
pan_mask,wire_length_um,608084
