name,figure,value
lane_quad,bench_align_load_cycles,3
lane_quad,bench_rx_block_gbps,576
lane_quad,bench_rx_latency_cycles,8
lane_quad,bench_tx_block_gbps,576
lane_quad,cell_area_um2,5609.68
lane_quad,core_area_um2,10581.6
lane_quad,die_area_um2,11057.2
lane_quad,excepted_endpoints,0
lane_quad,exceptions,2
lane_quad,hold_slack_ns,0.009143
lane_quad,period_ns,0.889
lane_quad,power_mw,38.9519
lane_quad,setup_slack_ns,0.02604
lane_quad,synth_cells,28135
lane_quad,timed_endpoints,34514
lane_quad,wire_length_um,235369
