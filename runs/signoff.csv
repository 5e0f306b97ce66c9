name,figure,value
mxu,bench_lanes,16
mxu,bench_workload_ab_cycles,2550
mxu,bench_workload_ab_efficiency,0.8031
mxu,bench_workload_ab_macs,262144
mxu,bench_workload_cycles,2172
mxu,bench_workload_efficiency,0.9429
mxu,bench_workload_macs,262144
mxu,cell_area_um2,5964.69
mxu,core_area_um2,93158
mxu,die_area_um2,93158
mxu,excepted_endpoints,0
mxu,exceptions,2
mxu,hold_slack_ns,0.007569
mxu,mac_efficiency,0.94291
mxu,period_ns,1
mxu,power_mw,64.8929
mxu,setup_slack_ns,0.045174
mxu,synth_cells,18461
mxu,timed_endpoints,37770
mxu,wire_length_um,750878
mxu_tile,cell_area_um2,2679.72
mxu_tile,core_area_um2,4273.22
mxu_tile,die_area_um2,4555.96
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.013115
mxu_tile,period_ns,1
mxu_tile,power_mw,2.65831
mxu_tile,setup_slack_ns,0.109096
mxu_tile,synth_cells,15110
mxu_tile,timed_endpoints,13136
mxu_tile,wire_length_um,89337.5
