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
