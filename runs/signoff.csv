name,figure,value
gunzburg_atr,bench_far_read_latency_cycles,9
gunzburg_atr,bench_read_lines_per_cycle,3.6997
gunzburg_atr,bench_retire_primitives_per_cycle,0.731
gunzburg_atr,bench_saturated_retire_primitives_per_cycle,3.83
gunzburg_atr,bench_write_lines_per_cycle,4
gunzburg_atr,cell_area_um2,2413.56
gunzburg_atr,core_area_um2,111572
gunzburg_atr,die_area_um2,115664
gunzburg_atr,excepted_endpoints,0
gunzburg_atr,exceptions,2
gunzburg_atr,hold_slack_ns,0.004445
gunzburg_atr,period_ns,0.909
gunzburg_atr,power_mw,44.3274
gunzburg_atr,setup_slack_ns,0
gunzburg_atr,synth_cells,12274
gunzburg_atr,timed_endpoints,14140
gunzburg_atr,wire_length_um,396757
raster_crossbar,bench_far_read_latency_cycles,9
raster_crossbar,bench_read_lines_per_cycle,3.6997
raster_crossbar,bench_retire_primitives_per_cycle,0.731
raster_crossbar,bench_saturated_retire_primitives_per_cycle,3.83
raster_crossbar,bench_write_lines_per_cycle,4
raster_crossbar,cell_area_um2,12973.8
raster_crossbar,core_area_um2,23063.9
raster_crossbar,die_area_um2,24444
raster_crossbar,excepted_endpoints,0
raster_crossbar,exceptions,2
raster_crossbar,hold_slack_ns,0.01001
raster_crossbar,period_ns,0.909
raster_crossbar,power_mw,29.628
raster_crossbar,setup_slack_ns,0.002728
raster_crossbar,synth_cells,58781
raster_crossbar,timed_endpoints,78932
raster_crossbar,wire_length_um,787404
ring_slice,bench_far_read_latency_cycles,9
ring_slice,bench_read_lines_per_cycle,3.6997
ring_slice,bench_retire_primitives_per_cycle,0.731
ring_slice,bench_saturated_retire_primitives_per_cycle,3.83
ring_slice,bench_write_lines_per_cycle,4
ring_slice,cell_area_um2,2385.19
ring_slice,core_area_um2,14577.2
ring_slice,die_area_um2,15640
ring_slice,excepted_endpoints,0
ring_slice,exceptions,2
ring_slice,hold_slack_ns,0.001042
ring_slice,period_ns,0.909
ring_slice,power_mw,31.0004
ring_slice,setup_slack_ns,0.003665
ring_slice,synth_cells,13722
ring_slice,timed_endpoints,11058
ring_slice,wire_length_um,161053
