# Fast grade of the capture engine, 150 MHz, signed off on the base layout

include = ["signoff/capture_engine_fast.limits.toml", "signoff/capture_engine_common.toml", "signoff/supply_sources.toml"]
name = "capture_engine_fast"
patience = 3

# The bench runs at the first clock's period, so the fast grade reads a copy of design.json with the
# capture clock at 6.666 ns, which make writes.
design = "build/capture_engine/design_fast.json"

[files]
synth = "build/capture_engine/synth.v"
def = "build/capture_engine/final.def"
gds = "build/capture_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CAPTURE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Back-to-back commands at the port, run at the capture period of this grade
# The bench reads the base register map from the model; each revision runs it with its own patched
# model (signoff/revision_eco.toml, signoff/revision_polarity.toml).
[[extra_bench]]
top = "command_order_tb"
files = ["tb/capture_model.sv", "tb/command_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=write_after_write", "+test=read_after_write", "+test=arm_after_write",
            "+test=write_while_draining", "+test=readout_held", "+test=idle_samples",
            "+test=reads_repeated"]
