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
except = ["ring_controller.stripe_disable*"]
reason = "the three flops of the stripe-disable field are new sinks on the clock leaves of the ring configuration register"
