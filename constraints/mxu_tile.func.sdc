# Lane tile, functional mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test enable is low in functional mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Step controls, stall, broadcast, load writes and reset from the spine registers
# beside the tile: the top keeps 600 ps for its register and the spine wire, the
# tile 370 ps for its edge registers.
set spine_inputs [get_ports {ctl_* bcst_data[*] ldw_* rst_n}]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Read-out to the gather in the top's west region, the longest hop of the unit:
# the tile drives its pin within 270 ps and the top keeps 700 ps.
set_output_delay {*}$outside -max 700 [get_ports {rdo_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rdo_data[*]}]

# Scan ports, idle in this mode, with the budgets of their neighbours
set_input_delay {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
