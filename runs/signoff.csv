name,figure,value
wuc,bench_blend_ready_cycles,104
wuc,bench_latency_cycles,11
wuc,bench_line_cycles,1920
wuc,cell_area_um2,6581.15
wuc,core_area_um2,28651.9
wuc,die_area_um2,29408
wuc,excepted_endpoints,12698
wuc,exceptions,9
wuc,hold_slack_ns,0.013504
wuc,max_delays_ns,11
wuc,period_ns,1
wuc,power_mw,50.7694
wuc,setup_slack_ns,0.012973
wuc,synth_cells,43950
wuc,timed_endpoints,29453
wuc,wire_length_um,254405
wuc_1100mhz,bench_blend_ready_cycles,104
wuc_1100mhz,bench_latency_cycles,11
wuc_1100mhz,bench_line_cycles,1920
wuc_1100mhz,cell_area_um2,6687.41
wuc_1100mhz,core_area_um2,28651.9
wuc_1100mhz,die_area_um2,29408
wuc_1100mhz,excepted_endpoints,12996
wuc_1100mhz,exceptions,9
wuc_1100mhz,hold_slack_ns,0.0124
wuc_1100mhz,max_delays_ns,10.909
wuc_1100mhz,period_ns,0.909
wuc_1100mhz,power_mw,56.2423
wuc_1100mhz,setup_slack_ns,0.00964
wuc_1100mhz,synth_cells,44467
wuc_1100mhz,timed_endpoints,29903
wuc_1100mhz,wire_length_um,256994
wuc_1_1,bench_blend_ready_cycles,104
wuc_1_1,bench_latency_cycles,11
wuc_1_1,bench_line_cycles,1920
wuc_1_1,cell_area_um2,6591.78
wuc_1_1,core_area_um2,28651.9
wuc_1_1,die_area_um2,29408
wuc_1_1,excepted_endpoints,12478
wuc_1_1,exceptions,9
wuc_1_1,hold_slack_ns,0.012303
wuc_1_1,max_delays_ns,11
wuc_1_1,period_ns,1
wuc_1_1,power_mw,50.6619
wuc_1_1,setup_slack_ns,0.028546
wuc_1_1,synth_cells,44669
wuc_1_1,timed_endpoints,29423
wuc_1_1,wire_length_um,255655
