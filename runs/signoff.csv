name,figure,value
frt_slice,bench_cycles,3340
frt_slice,bench_descriptors_per_cycle,1
frt_slice,bench_latency_max_cycles,8
frt_slice,cell_area_um2,2255.47
frt_slice,core_area_um2,10487.1
frt_slice,die_area_um2,10518.6
frt_slice,excepted_endpoints,0
frt_slice,exceptions,2
frt_slice,hold_slack_ns,0.009836
frt_slice,period_ns,1.1494
frt_slice,power_mw,96.4054
frt_slice,setup_slack_ns,0.102441
frt_slice,synth_cells,11663
frt_slice,timed_endpoints,14794
frt_slice,wire_length_um,144064
frt_top,bench_cycles,3340
frt_top,bench_descriptors_per_cycle,1
frt_top,bench_latency_max_cycles,8
frt_top,cell_area_um2,4529.99
frt_top,core_area_um2,118035
frt_top,die_area_um2,118073
frt_top,excepted_endpoints,12
frt_top,exceptions,14
frt_top,hold_slack_ns,0.008381
frt_top,max_delays_ns,11.1494
frt_top,period_ns,1.1494
frt_top,power_mw,780.356
frt_top,setup_slack_ns,0.154286
frt_top,synth_cells,15929
frt_top,timed_endpoints,25344
frt_top,wire_length_um,339002
