# Base revision of the capture engine

design = "design.json"

[files]
synth = "build/capture_engine/synth.v"
def = "build/capture_engine/final.def"
gds = "build/capture_engine/final.gds"

# Released views, held to the ones rebuilt from this layout by make views
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/capture_engine/views/base/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/capture_engine/views/base/*.lib"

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
