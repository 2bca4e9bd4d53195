# Scan shift mode constraints

# Clocks
create_clock -name capture_clk -period 40.0 [get_ports capture_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan enable and test mode are held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The resets are held inactive during shift, because test mode passes them to every register and they would clear the chains.
set_case_analysis 1 [get_ports capture_rst_n]
set_case_analysis 1 [get_ports host_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set capture [at_mean_arrival capture_clk]
set host [at_mean_arrival host_clk]

# Capture domain ports, scan chains 0 to 6 included
set capture_inputs [get_ports {sample_valid sample_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set capture_outputs [get_ports {trigger_out scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$capture -max 8.0 $capture_inputs
set_input_delay {*}$capture -min 0.0 $capture_inputs
set_output_delay {*}$capture -max 8.0 $capture_outputs
set_output_delay {*}$capture -min 0.0 $capture_outputs

# Host domain ports, scan chain 7 included
set host_inputs [get_ports {command_valid command_data[*] readout_ready scan_in[7]}]
set host_outputs [get_ports {command_ready readout_valid readout_data[*] scan_out[7]}]
set_input_delay {*}$host -max 8.0 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 8.0 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# Clock domain crossings
# No chain mixes the clocks, so paths between them are functional crossings and keep the functional bound.
set_max_delay 4.35 -ignore_clock_latency -from [get_clocks capture_clk] -to [get_clocks host_clk]
# Crossings into the capture domain get the same bound.
set_max_delay 4.35 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks capture_clk]
# Hold has no meaning between the two clocks, so it is dropped on the bounded crossings.
set_false_path -hold -from [get_clocks capture_clk] -to [get_clocks host_clk]
# The same holds for crossings into the capture domain.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks capture_clk]
