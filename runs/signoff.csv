name,figure,value
wuc,bench_blend_ready_cycles,104
wuc,bench_latency_cycles,11
wuc,bench_line_cycles,1920
wuc,cell_area_um2,6591.78
wuc,core_area_um2,28651.9
wuc,die_area_um2,29408
wuc,excepted_endpoints,12470
wuc,exceptions,9
wuc,hold_slack_ns,0.012303
wuc,max_delays_ns,11
wuc,period_ns,1
wuc,power_mw,50.6572
wuc,setup_slack_ns,0.028634
wuc,synth_cells,44259
wuc,timed_endpoints,29413
wuc,wire_length_um,254766
