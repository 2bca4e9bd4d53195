include = ["signoff/capture_engine.limits.toml", "signoff/capture_engine_common.toml", "signoff/supply_sources.toml", "signoff/revision_${revision}.toml"]
name = "capture_engine-$revision"
patience = 3

[vars]
revision = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
