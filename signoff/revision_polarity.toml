# Trigger-polarity revision, a metal-only change on the spare cells of the routed base

design = "eco/polarity/design.json"

[files]
synth = "build/polarity/synth/synth.v"
def = "build/capture_engine/polarity.def"
gds = "build/capture_engine/polarity.gds"

# The change rewires spare cells with Metal1 to Metal3 alone
[frozen]
start = "build/capture_engine/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal4", "Metal5", "Via3", "Via4", "TopVia1", "TopMetal1"]

# Released views, held to the ones rebuilt from this layout by make views
[[rebuilt]]
committed = "views/polarity/*.lef"
built = "build/capture_engine/views/polarity/*.lef"

[[rebuilt]]
committed = "views/polarity/*.lib"
built = "build/capture_engine/views/polarity/*.lib"

# The command order bench, with the revision's patched model and bit 14 of 0x002 held at zero in its
# writes (the polarity runs of the sign-off bench change it), at the standard grade's period
[[extra_bench]]
top = "command_order_tb"
files = ["build/polarity/tb/capture_model.sv", "build/polarity/tb/command_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=write_after_write", "+test=read_after_write", "+test=arm_after_write",
            "+test=write_while_draining", "+test=readout_held", "+test=idle_samples",
            "+test=reads_repeated"]

# The polarity bit across resets of the two domains one and two capture cycles apart
[[extra_bench]]
top = "polarity_reset_tb"
files = ["build/polarity/tb/capture_model.sv", "tb/polarity_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=capture_then_host_1", "+test=capture_then_host_2", "+test=host_then_capture_1",
            "+test=host_then_capture_2", "+test=host_alone", "+test=both_together",
            "+test=capture_then_host_window"]
