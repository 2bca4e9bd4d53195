include = ["signoff/capture_engine.limits.toml", "signoff/supply_sources.toml"]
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

[[crossing]]
scheme = "synchroniser"
from = ["command_fifo.read_gray", "command_fifo.write_gray", "readout_fifo.read_gray", "readout_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["command_fifo.read_active", "readout_fifo.read_active"]
reason = "the read side's out-of-reset flag, through a two-flop synchronizer, opens the write side"

[[crossing]]
scheme = "qualified"
from = ["command_fifo.storage", "readout_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["capture_rst_n", "host_rst_n"]
reason = "reset ports, asserted asynchronously and released through a reset synchronizer in each domain"
