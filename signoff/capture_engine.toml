include = "signoff/capture_engine.limits.toml"
name = "capture_engine-$revision"
design = "design.json"
patience = 3

[vars]
revision = "base"

[files]
synth = "build/capture_engine/synth.v"
def = "build/capture_engine/final.def"
gds = "build/capture_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"
