name,figure,value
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
