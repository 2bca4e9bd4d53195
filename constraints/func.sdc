# Functional mode constraints

# Capture period of the grade
# The standard grade runs at 115 MHz. The fast grade sets CAPTURE_PERIOD to 6.666 ns, in the
# environment of the flow and among the variables of its sign-off mode.
if {[info exists ::env(CAPTURE_PERIOD)]} {
  set capture_period $::env(CAPTURE_PERIOD)
} else {
  set capture_period 8.695
}
# Setup uncertainty is 3% of the period, rounded up to the picosecond.
set capture_setup_uncertainty [expr {ceil($capture_period * 30.0) / 1000.0}]
# Crossings and reset ports are bounded to half the capture period, to the nearest 10 ps.
set crossing_bound [expr {round($capture_period * 50.0) / 100.0}]

# Clocks
create_clock -name capture_clk -period $capture_period [get_ports capture_clk]
create_clock -name host_clk -period 10.0 [get_ports host_clk]
set_clock_uncertainty -setup $capture_setup_uncertainty [get_clocks capture_clk]
set_clock_uncertainty -setup 0.300 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# West edge: sample bus
set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$capture -max 3.5 $sample_inputs
set_input_delay {*}$capture -min 0.0 $sample_inputs

# East edge: command and readout streams
set host_inputs [get_ports {command_valid command_data[*] readout_ready}]
set host_outputs [get_ports {command_ready readout_valid readout_data[*]}]
set_input_delay {*}$host -max 4.5 $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max 4.5 $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# East edge: trigger output
set_output_delay {*}$capture -max 4.8 [get_ports trigger_out]
set_output_delay {*}$capture -min 0.0 [get_ports trigger_out]

# South edge: scan chains 0 to 6 hold capture flops and chain 7 host flops
set capture_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set capture_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$capture -max 4.35 $capture_scan_in
set_input_delay {*}$capture -min 0.0 $capture_scan_in
set_output_delay {*}$capture -max 4.35 $capture_scan_out
set_output_delay {*}$capture -min 0.0 $capture_scan_out
set_input_delay {*}$host -max 4.35 [get_ports {scan_in[7]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$host -max 4.35 [get_ports {scan_out[7]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Reset ports are asynchronous, so bound their path into the reset synchronizers like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {capture_rst_n host_rst_n}]

# Clock domain crossings
# Crossings are bounded to half the capture period, so a Gray pointer bit settles in the first synchronizer stage before the next one changes.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks capture_clk] -to [get_clocks host_clk]
# Crossings into the capture domain get the same bound as those into the host domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks capture_clk]
# Hold has no meaning between asynchronous clocks, so it is dropped on the bounded crossings.
set_false_path -hold -from [get_clocks capture_clk] -to [get_clocks host_clk]
# The same holds for crossings into the capture domain.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks capture_clk]
