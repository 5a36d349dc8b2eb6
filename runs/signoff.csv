name,figure,value
vrast,bench_ack_credit_cycles,5
vrast,bench_attr_cycles,4
vrast,bench_first_quad_cycles,16
vrast,bench_quad_lanes,2
vrast,bench_quad_rate,1.98
vrast,bench_restore_first_beat_cycles,1072
vrast,bench_triangle_interval_cycles,2
vrast,cell_area_um2,12431.8
vrast,core_area_um2,47148.1
vrast,die_area_um2,48502.8
vrast,die_aspect,6
vrast,excepted_endpoints,0
vrast,exceptions,2
vrast,hold_slack_ns,0.008833
vrast,period_ns,0.943
vrast,power_mw,78.0873
vrast,quad_lane_efficiency,0.99
vrast,setup_slack_ns,0.030975
vrast,synth_cells,72690
vrast,timed_endpoints,56110
vrast,wire_length_um,808940
