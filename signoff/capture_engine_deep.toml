# Deep-memory derivative of the capture engine, twelve 1024x64 SRAMs, 115 MHz

include = ["signoff/capture_engine_deep.limits.toml", "signoff/capture_engine_deep_common.toml", "signoff/supply_sources_deep.toml"]
name = "capture_engine_deep"
patience = 3
design = "design_deep.json"

[files]
synth = "build/capture_engine_deep/synth.v"
def = "build/capture_engine_deep/final.def"
gds = "build/capture_engine_deep/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Released views, held to the ones rebuilt from this layout by make views
[[rebuilt]]
committed = "views/deep/*.lef"
built = "build/capture_engine_deep/views/base/*.lef"

[[rebuilt]]
committed = "views/deep/*.lib"
built = "build/capture_engine_deep/views/base/*.lib"

# Back-to-back commands at the port, at the derivative's capture period
[[extra_bench]]
top = "command_order_tb"
files = ["tb/capture_model.sv", "tb/command_order_tb.sv"]
defines = ["CAPTURE_ENGINE_DEEP"]
timescale = "1ns/1ps"
plusargs = ["+test=write_after_write", "+test=read_after_write", "+test=arm_after_write",
            "+test=write_while_draining", "+test=readout_held", "+test=idle_samples",
            "+test=reads_repeated"]
