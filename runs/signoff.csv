name,figure,value
mxu,bench_lanes,16
mxu,bench_workload_ab_cycles,2550
mxu,bench_workload_ab_efficiency,0.8031
mxu,bench_workload_ab_macs,262144
mxu,bench_workload_cycles,2172
mxu,bench_workload_efficiency,0.9429
mxu,bench_workload_macs,262144
mxu,cell_area_um2,5817.7
mxu,core_area_um2,95032.7
mxu,die_area_um2,95032.7
mxu,excepted_endpoints,0
mxu,exceptions,2
mxu,hold_slack_ns,0.007035
mxu,mac_efficiency,0.94291
mxu,period_ns,1
mxu,power_mw,70.946
mxu,setup_slack_ns,0.02218
mxu,synth_cells,18588
mxu,timed_endpoints,37770
mxu,wire_length_um,749786
mxu_tile,cell_area_um2,2844.89
mxu_tile,core_area_um2,4383.8
mxu_tile,die_area_um2,4670.27
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.013366
mxu_tile,period_ns,1
mxu_tile,power_mw,3.03038
mxu_tile,setup_slack_ns,0.10924
mxu_tile,synth_cells,15875
mxu_tile,timed_endpoints,13136
mxu_tile,wire_length_um,93635.3
