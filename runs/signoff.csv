name,figure,value
lane_quad,bench_align_load_cycles,3
lane_quad,bench_rx_block_gbps,576
lane_quad,bench_rx_latency_cycles,8
lane_quad,bench_tx_block_gbps,576
lane_quad,cell_area_um2,5187.08
lane_quad,core_area_um2,11085.5
lane_quad,die_area_um2,11576.1
lane_quad,excepted_endpoints,0
lane_quad,exceptions,2
lane_quad,hold_slack_ns,0.009782
lane_quad,period_ns,0.889
lane_quad,power_mw,38.8243
lane_quad,setup_slack_ns,0.047767
lane_quad,synth_cells,27092
lane_quad,timed_endpoints,32710
lane_quad,wire_length_um,211660
lane_quad_eco,bench_align_load_cycles,3
lane_quad_eco,bench_rx_block_gbps,576
lane_quad_eco,bench_rx_latency_cycles,8
lane_quad_eco,bench_tx_block_gbps,576
lane_quad_eco,cell_area_um2,5244.64
lane_quad_eco,cells_disturbed,4
lane_quad_eco,core_area_um2,11085.5
lane_quad_eco,die_area_um2,11576.1
lane_quad_eco,excepted_endpoints,0
lane_quad_eco,exceptions,2
lane_quad_eco,hold_slack_ns,0.009782
lane_quad_eco,period_ns,0.889
lane_quad_eco,power_mw,38.8859
lane_quad_eco,setup_slack_ns,0.020685
lane_quad_eco,synth_cells,28282
lane_quad_eco,timed_endpoints,32750
lane_quad_eco,wire_length_um,216274
treehopper,bench_align_load_cycles,3
treehopper,bench_rx_block_gbps,576
treehopper,bench_rx_latency_cycles,8
treehopper,bench_tx_block_gbps,576
treehopper,cell_area_um2,3741.85
treehopper,core_area_um2,89057.8
treehopper,die_area_um2,91063.8
treehopper,excepted_endpoints,190
treehopper,exceptions,10
treehopper,hold_slack_ns,0.007841
treehopper,max_delays_ns,10.889
treehopper,period_ns,0.889
treehopper,power_mw,199.228
treehopper,setup_slack_ns,0.10065
treehopper,synth_cells,15670
treehopper,timed_endpoints,27376
treehopper,wire_length_um,760751
treehopper_eco,bench_align_load_cycles,3
treehopper_eco,bench_rx_block_gbps,576
treehopper_eco,bench_rx_latency_cycles,8
treehopper_eco,bench_tx_block_gbps,576
treehopper_eco,cell_area_um2,3741.85
treehopper_eco,core_area_um2,89057.8
treehopper_eco,die_area_um2,91063.8
treehopper_eco,excepted_endpoints,190
treehopper_eco,exceptions,10
treehopper_eco,hold_slack_ns,0.007841
treehopper_eco,max_delays_ns,10.889
treehopper_eco,period_ns,0.889
treehopper_eco,power_mw,199.474
treehopper_eco,setup_slack_ns,0.10065
treehopper_eco,synth_cells,15670
treehopper_eco,timed_endpoints,27376
treehopper_eco,wire_length_um,760751
