# Unit top, scan shift mode
source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test enable is held high while shifting: every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Other ports, unused while shifting, at half the period
set other_inputs [get_ports {rst_n op_valid op_data[*] ld_valid ld_data[*] st_ready fab_in[*]}]
set other_outputs [get_ports {op_ready ld_ready st_valid st_data[*] cpl_valid cpl_tag[*] fab_out[*]}]
set_input_delay {*}$outside -max 5000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 5000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
