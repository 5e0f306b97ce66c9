# Unit top, functional mode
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

# Operation link
set_input_delay {*}$outside -max 450 [get_ports {op_valid op_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]

# Load link
set_input_delay {*}$outside -max 500 [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ld_valid ld_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# Store link
set_output_delay {*}$outside -max 500 [get_ports {st_valid st_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_data[*]}]
set_input_delay {*}$outside -max 500 [get_ports st_ready]
set_input_delay {*}$outside -min 0 [get_ports st_ready]

# Completion flags
set_output_delay {*}$outside -max 400 [get_ports {cpl_valid cpl_tag[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_tag[*]}]

# Reset from the core
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# L2 fill bus through its register stage
set_input_delay {*}$outside -max 550 [get_ports {fab_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fab_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {fab_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fab_out[*]}]

# Scan ports, idle in this mode. A tile's chain runs straight from the west
# edge to its pins, about 400 ps at the far column, which leaves these budgets.
set_input_delay {*}$outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
