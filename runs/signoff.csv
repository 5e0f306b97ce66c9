name,figure,value
mxu,bench_lanes,16
mxu,bench_workload_ab_cycles,2550
mxu,bench_workload_ab_efficiency,0.8031
mxu,bench_workload_ab_macs,262144
mxu,bench_workload_cycles,2172
mxu,bench_workload_efficiency,0.9429
mxu,bench_workload_macs,262144
mxu,cell_area_um2,6027.05
mxu,core_area_um2,95032.7
mxu,die_area_um2,95032.7
mxu,excepted_endpoints,0
mxu,exceptions,2
mxu,hold_slack_ns,0.011403
mxu,mac_efficiency,0.94291
mxu,period_ns,1
mxu,power_mw,65.9297
mxu,setup_slack_ns,0.033003
mxu,synth_cells,18636
mxu,timed_endpoints,37752
mxu,wire_length_um,761431
mxu_tile,cell_area_um2,2730.13
mxu_tile,core_area_um2,4343.21
mxu_tile,die_area_um2,4627.81
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.011222
mxu_tile,period_ns,1
mxu_tile,power_mw,2.70026
mxu_tile,setup_slack_ns,0.108424
mxu_tile,synth_cells,15110
mxu_tile,timed_endpoints,13136
mxu_tile,wire_length_um,89709
