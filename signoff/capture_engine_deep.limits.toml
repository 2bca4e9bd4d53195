# Deep-memory capture engine: limits from its specification (twelve 1024x64 SRAMs, 3,072 lines)

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 placed cells; the bound is twice that, as synthesis settings move the count widely
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 5.0

# Capture clock, 115 MHz; setup uncertainty 3% of the period
[[timing.clock]]
name = "capture_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

# Host clock, 100 MHz, asynchronous to the capture clock
[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West edge: sample bus from the adjacent front end
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# East edge: command and readout streams on the host clock
[[timing.port]]
name = ["command_*", "readout_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# East edge: trigger output to the trigger pad cluster
[[timing.port]]
name = "trigger_out"
modes = ["func"]
output_ns = [0.0, 4.8]

# South edge: scan and test ports, which carry no functional data
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one sample and one record every capture cycle in the sustained workload
[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

# Trigger-out latency: at most five capture cycles, and the same for every sample
[[goal]]
figure = "bench_trigger_latency_max"
max = 5

[[goal]]
figure = "trigger_latency_spread"
value = "bench_trigger_latency_max - bench_trigger_latency_min"
max = 0

# Outline from 52% utilization over standard cells and macros: die 3,815.04 x 1,920.24 um
[[goal]]
figure = "die_area_um2"
min = 7325000
max = 7326600

# Workload power at 115 MHz, sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max = 32.0
