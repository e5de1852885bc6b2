name,figure,value
attr_interp,bench_decode_words_per_cycle,4
attr_interp,bench_lane_throughput,1
attr_interp,bench_quad_latency_max,9
attr_interp,bench_quad_latency_min,9
attr_interp,bench_setup_cycles_per_plane,2
attr_interp,cell_area_um2,13400.1
attr_interp,core_area_um2,41137.5
attr_interp,die_area_um2,42026.1
attr_interp,excepted_endpoints,896
attr_interp,exceptions,13
attr_interp,hold_slack_ns,0.008591
attr_interp,max_delays_ns,0.909
attr_interp,period_ns,0.909
attr_interp,power_mw,77.0565
attr_interp,setup_slack_ns,0.013752
attr_interp,standard_cell_power_mw,30.0799
attr_interp,synth_cells,69479
attr_interp,timed_endpoints,74934
attr_interp,wire_length_um,485838
attr_interp-eco,bench_decode_words_per_cycle,4
attr_interp-eco,bench_lane_throughput,1
attr_interp-eco,bench_quad_latency_max,9
attr_interp-eco,bench_quad_latency_min,9
attr_interp-eco,bench_setup_cycles_per_plane,2
attr_interp-eco,cell_area_um2,13907.5
attr_interp-eco,core_area_um2,45776.2
attr_interp-eco,die_area_um2,46713.3
attr_interp-eco,excepted_endpoints,896
attr_interp-eco,exceptions,13
attr_interp-eco,hold_slack_ns,0.002421
attr_interp-eco,max_delays_ns,0.909
attr_interp-eco,period_ns,0.909
attr_interp-eco,power_mw,78.3223
attr_interp-eco,setup_slack_ns,0.001283
attr_interp-eco,synth_cells,69307
attr_interp-eco,timed_endpoints,75000
attr_interp-eco,wire_length_um,479897
