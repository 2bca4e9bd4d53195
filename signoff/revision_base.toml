# Base revision of the capture engine

design = "design.json"

[files]
synth = "build/capture_engine/synth.v"
def = "build/capture_engine/final.def"
gds = "build/capture_engine/final.gds"
