# Derated revision, the stripe-disable change made on the routed base layout

design = "eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/capture_engine/eco.def"
gds = "build/capture_engine/eco.gds"

# Only the change may differ from the routed base
[frozen]
start = "build/capture_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["ring_controller.stripe_disable*", "ring_controller.config_data[11]*", "ring_controller.config_data[12]*", "ring_controller.config_data[13]*"]
reason = "the three flops of the stripe-disable field and the three that carry its write data with the strobe are new sinks on the clock leaves of the ring configuration register"

# Released views, held to the ones rebuilt from this layout by make views
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/capture_engine/views/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/capture_engine/views/eco/*.lib"

# The command order bench, with the revision's patched model, at the standard grade's period
[[extra_bench]]
top = "command_order_tb"
files = ["build/eco/tb/capture_model.sv", "build/eco/tb/command_order_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=write_after_write", "+test=read_after_write", "+test=arm_after_write",
            "+test=write_while_draining", "+test=readout_held", "+test=idle_samples",
            "+test=reads_repeated"]
