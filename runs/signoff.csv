name,figure,value
l1d,bench_load_bytes_per_cycle,64
l1d,bench_load_latency_q0_cycles,6
l1d,bench_load_latency_q1_cycles,6
l1d,bench_load_latency_q2_cycles,6
l1d,bench_load_latency_q3_cycles,6
l1d,bench_stores_per_cycle,1
l1d,cell_area_um2,3165.45
l1d,core_area_um2,81549.1
l1d,die_area_um2,82101.5
l1d,excepted_endpoints,1240
l1d,exceptions,12
l1d,hold_slack_ns,0.001085
l1d,load_latency_cycles,6
l1d,load_latency_spread_cycles,0
l1d,max_delays_ns,1.111
l1d,period_ns,1.111
l1d,power_mw,359.647
l1d,setup_slack_ns,0.012916
l1d,synth_cells,15646
l1d,timed_endpoints,21498
l1d,wire_length_um,690636
l1d_quad,bench_load_bytes_per_cycle,64
l1d_quad,bench_load_latency_q0_cycles,6
l1d_quad,bench_load_latency_q1_cycles,6
l1d_quad,bench_load_latency_q2_cycles,6
l1d_quad,bench_load_latency_q3_cycles,6
l1d_quad,bench_stores_per_cycle,1
l1d_quad,cell_area_um2,2139.89
l1d_quad,core_area_um2,13556.4
l1d_quad,die_area_um2,14071.4
l1d_quad,excepted_endpoints,0
l1d_quad,exceptions,2
l1d_quad,hold_slack_ns,0.001667
l1d_quad,period_ns,1.111
l1d_quad,power_mw,87.7853
l1d_quad,setup_slack_ns,0.009892
l1d_quad,synth_cells,14313
l1d_quad,timed_endpoints,14038
l1d_quad,wire_length_um,271980
