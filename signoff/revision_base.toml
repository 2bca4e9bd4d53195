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
