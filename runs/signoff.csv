name,figure,value
vrast,bench_ack_credit_cycles,5
vrast,bench_attr_cycles,4
vrast,bench_first_quad_cycles,19
vrast,bench_quad_lanes,2
vrast,bench_quad_rate,1.985
vrast,bench_restore_first_beat_cycles,1072
vrast,bench_triangle_interval_cycles,2
vrast,cell_area_um2,12535.6
vrast,core_area_um2,47148.1
vrast,die_area_um2,48502.8
vrast,die_aspect,6
vrast,excepted_endpoints,0
vrast,exceptions,2
vrast,hold_slack_ns,0.008582
vrast,period_ns,0.943
vrast,power_mw,75.2232
vrast,quad_lane_efficiency,0.9925
vrast,setup_slack_ns,0.034469
vrast,synth_cells,73379
vrast,timed_endpoints,56626
vrast,wire_length_um,809538
vrast_eco1,bench_ack_credit_cycles,5
vrast_eco1,bench_attr_cycles,4
vrast_eco1,bench_first_quad_cycles,19
vrast_eco1,bench_quad_lanes,2
vrast_eco1,bench_quad_rate,1.985
vrast_eco1,bench_restore_first_beat_cycles,1072
vrast_eco1,bench_triangle_interval_cycles,2
vrast_eco1,cell_area_um2,12535.6
vrast_eco1,core_area_um2,47148.1
vrast_eco1,die_area_um2,48502.8
vrast_eco1,die_aspect,6
vrast_eco1,excepted_endpoints,0
vrast_eco1,exceptions,2
vrast_eco1,hold_slack_ns,0.00861
vrast_eco1,period_ns,0.943
vrast_eco1,power_mw,75.2247
vrast_eco1,quad_lane_efficiency,0.9925
vrast_eco1,setup_slack_ns,0.034473
vrast_eco1,synth_cells,73379
vrast_eco1,timed_endpoints,56610
vrast_eco1,wire_length_um,809694
