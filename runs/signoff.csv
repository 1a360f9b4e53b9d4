name,figure,value
frt_slice,bench_cycles,3340
frt_slice,bench_deadline_descriptors_per_cycle,0.9844
frt_slice,bench_deadline_expiry_max_cycles,19716
frt_slice,bench_deadline_first_forced_idle_cycles,16280
frt_slice,bench_deadline_flush_forced_idle_cycles,0
frt_slice,bench_deadline_forced_idle_cycles,240
frt_slice,bench_deadline_forced_idle_spacing_max,64
frt_slice,bench_deadline_forced_idle_spacing_min,64
frt_slice,bench_deadline_held_first_forced_idle_cycles,16306
frt_slice,bench_deadline_held_forced_idle_cycles,26
frt_slice,bench_deadline_second_forced_idle_cycles,0
frt_slice,bench_deadline_sparse_forced_idle_cycles,0
frt_slice,bench_descriptors_per_cycle,1
frt_slice,bench_latency_max_cycles,8
frt_slice,bench_one_slice_descriptors_per_cycle,1
frt_slice,bench_one_slice_forced_idle_cycles,0
frt_slice,cell_area_um2,2327.65
frt_slice,core_area_um2,10517.5
frt_slice,die_area_um2,10544.7
frt_slice,excepted_endpoints,0
frt_slice,exceptions,2
frt_slice,hold_slack_ns,0.003555
frt_slice,period_ns,1.1494
frt_slice,power_mw,69.4429
frt_slice,setup_slack_ns,0.077594
frt_slice,synth_cells,11804
frt_slice,timed_endpoints,14854
frt_slice,wire_length_um,139111
frt_slice_950,bench_cycles,3340
frt_slice_950,bench_deadline_descriptors_per_cycle,0.9844
frt_slice_950,bench_deadline_expiry_max_cycles,19716
frt_slice_950,bench_deadline_first_forced_idle_cycles,16280
frt_slice_950,bench_deadline_flush_forced_idle_cycles,0
frt_slice_950,bench_deadline_forced_idle_cycles,240
frt_slice_950,bench_deadline_forced_idle_spacing_max,64
frt_slice_950,bench_deadline_forced_idle_spacing_min,64
frt_slice_950,bench_deadline_held_first_forced_idle_cycles,16306
frt_slice_950,bench_deadline_held_forced_idle_cycles,26
frt_slice_950,bench_deadline_second_forced_idle_cycles,0
frt_slice_950,bench_deadline_sparse_forced_idle_cycles,0
frt_slice_950,bench_descriptors_per_cycle,1
frt_slice_950,bench_latency_max_cycles,8
frt_slice_950,bench_one_slice_descriptors_per_cycle,1
frt_slice_950,bench_one_slice_forced_idle_cycles,0
frt_slice_950,cell_area_um2,2327.92
frt_slice_950,core_area_um2,10517.5
frt_slice_950,die_area_um2,10544.7
frt_slice_950,excepted_endpoints,0
frt_slice_950,exceptions,2
frt_slice_950,hold_slack_ns,0.003569
frt_slice_950,period_ns,1.0526
frt_slice_950,power_mw,72.4135
frt_slice_950,setup_slack_ns,0.026336
frt_slice_950,synth_cells,11804
frt_slice_950,timed_endpoints,14854
frt_slice_950,wire_length_um,139126
frt_slice_eco,bench_cycles,3340
frt_slice_eco,bench_deadline_descriptors_per_cycle,0.9844
frt_slice_eco,bench_deadline_expiry_max_cycles,19716
frt_slice_eco,bench_deadline_first_forced_idle_cycles,16280
frt_slice_eco,bench_deadline_flush_forced_idle_cycles,0
frt_slice_eco,bench_deadline_forced_idle_cycles,240
frt_slice_eco,bench_deadline_forced_idle_spacing_max,64
frt_slice_eco,bench_deadline_forced_idle_spacing_min,64
frt_slice_eco,bench_deadline_held_first_forced_idle_cycles,16306
frt_slice_eco,bench_deadline_held_forced_idle_cycles,26
frt_slice_eco,bench_deadline_second_forced_idle_cycles,0
frt_slice_eco,bench_deadline_sparse_forced_idle_cycles,0
frt_slice_eco,bench_descriptors_per_cycle,1
frt_slice_eco,bench_latency_max_cycles,8
frt_slice_eco,bench_one_slice_descriptors_per_cycle,1
frt_slice_eco,bench_one_slice_forced_idle_cycles,0
frt_slice_eco,cell_area_um2,2327.65
frt_slice_eco,core_area_um2,10517.5
frt_slice_eco,die_area_um2,10544.7
frt_slice_eco,excepted_endpoints,0
frt_slice_eco,exceptions,2
frt_slice_eco,hold_slack_ns,0.003555
frt_slice_eco,period_ns,1.1111
frt_slice_eco,power_mw,70.532
frt_slice_eco,setup_slack_ns,0.039294
frt_slice_eco,synth_cells,11804
frt_slice_eco,timed_endpoints,14854
frt_slice_eco,wire_length_um,139111
frt_top,bench_cycles,3340
frt_top,bench_deadline_descriptors_per_cycle,0.9844
frt_top,bench_deadline_expiry_max_cycles,19716
frt_top,bench_deadline_first_forced_idle_cycles,16280
frt_top,bench_deadline_flush_forced_idle_cycles,0
frt_top,bench_deadline_forced_idle_cycles,240
frt_top,bench_deadline_forced_idle_spacing_max,64
frt_top,bench_deadline_forced_idle_spacing_min,64
frt_top,bench_deadline_held_first_forced_idle_cycles,16306
frt_top,bench_deadline_held_forced_idle_cycles,26
frt_top,bench_deadline_second_forced_idle_cycles,0
frt_top,bench_deadline_sparse_forced_idle_cycles,0
frt_top,bench_descriptors_per_cycle,1
frt_top,bench_latency_max_cycles,8
frt_top,bench_one_slice_descriptors_per_cycle,1
frt_top,bench_one_slice_forced_idle_cycles,0
frt_top,cell_area_um2,3807.92
frt_top,core_area_um2,118858
frt_top,die_area_um2,118892
frt_top,excepted_endpoints,12
frt_top,exceptions,14
frt_top,hold_slack_ns,0.009583
frt_top,max_delays_ns,11.1494
frt_top,period_ns,1.1494
frt_top,power_mw,563.792
frt_top,setup_slack_ns,0.104827
frt_top,synth_cells,15929
frt_top,timed_endpoints,25344
frt_top,wire_length_um,362965
frt_top_950,bench_cycles,3340
frt_top_950,bench_deadline_descriptors_per_cycle,0.9844
frt_top_950,bench_deadline_expiry_max_cycles,19716
frt_top_950,bench_deadline_first_forced_idle_cycles,16280
frt_top_950,bench_deadline_flush_forced_idle_cycles,0
frt_top_950,bench_deadline_forced_idle_cycles,240
frt_top_950,bench_deadline_forced_idle_spacing_max,64
frt_top_950,bench_deadline_forced_idle_spacing_min,64
frt_top_950,bench_deadline_held_first_forced_idle_cycles,16306
frt_top_950,bench_deadline_held_forced_idle_cycles,26
frt_top_950,bench_deadline_second_forced_idle_cycles,0
frt_top_950,bench_deadline_sparse_forced_idle_cycles,0
frt_top_950,bench_descriptors_per_cycle,1
frt_top_950,bench_latency_max_cycles,8
frt_top_950,bench_one_slice_descriptors_per_cycle,1
frt_top_950,bench_one_slice_forced_idle_cycles,0
frt_top_950,cell_area_um2,3807.92
frt_top_950,core_area_um2,118858
frt_top_950,die_area_um2,118892
frt_top_950,excepted_endpoints,12
frt_top_950,exceptions,14
frt_top_950,hold_slack_ns,0.009583
frt_top_950,max_delays_ns,11.0526
frt_top_950,period_ns,1.0526
frt_top_950,power_mw,588.32
frt_top_950,setup_slack_ns,0.056379
frt_top_950,synth_cells,15929
frt_top_950,timed_endpoints,25344
frt_top_950,wire_length_um,362965
frt_top_eco,bench_cycles,3340
frt_top_eco,bench_deadline_descriptors_per_cycle,0.9844
frt_top_eco,bench_deadline_expiry_max_cycles,19716
frt_top_eco,bench_deadline_first_forced_idle_cycles,16280
frt_top_eco,bench_deadline_flush_forced_idle_cycles,0
frt_top_eco,bench_deadline_forced_idle_cycles,240
frt_top_eco,bench_deadline_forced_idle_spacing_max,64
frt_top_eco,bench_deadline_forced_idle_spacing_min,64
frt_top_eco,bench_deadline_held_first_forced_idle_cycles,16306
frt_top_eco,bench_deadline_held_forced_idle_cycles,26
frt_top_eco,bench_deadline_second_forced_idle_cycles,0
frt_top_eco,bench_deadline_sparse_forced_idle_cycles,0
frt_top_eco,bench_descriptors_per_cycle,1
frt_top_eco,bench_latency_max_cycles,8
frt_top_eco,bench_one_slice_descriptors_per_cycle,1
frt_top_eco,bench_one_slice_forced_idle_cycles,0
frt_top_eco,cell_area_um2,3807.92
frt_top_eco,core_area_um2,118858
frt_top_eco,die_area_um2,118892
frt_top_eco,excepted_endpoints,12
frt_top_eco,exceptions,14
frt_top_eco,hold_slack_ns,0.009583
frt_top_eco,max_delays_ns,11.1111
frt_top_eco,period_ns,1.1111
frt_top_eco,power_mw,572.785
frt_top_eco,setup_slack_ns,0.085658
frt_top_eco,synth_cells,15929
frt_top_eco,timed_endpoints,25344
frt_top_eco,wire_length_um,362965
