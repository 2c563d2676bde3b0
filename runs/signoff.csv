name,figure,value
ring_slice,bench_far_read_latency_cycles,9
ring_slice,bench_read_lines_per_cycle,3.6997
ring_slice,bench_retire_primitives_per_cycle,0.731
ring_slice,bench_saturated_retire_primitives_per_cycle,3.83
ring_slice,bench_write_lines_per_cycle,4
ring_slice,cell_area_um2,2350.97
ring_slice,core_area_um2,14577.2
ring_slice,die_area_um2,15640
ring_slice,excepted_endpoints,0
ring_slice,exceptions,2
ring_slice,hold_slack_ns,-0.019868
ring_slice,period_ns,0.909
ring_slice,power_mw,30.5953
ring_slice,setup_slack_ns,-0.013617
ring_slice,synth_cells,13722
ring_slice,timed_endpoints,11058
ring_slice,wire_length_um,161216
