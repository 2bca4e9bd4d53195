# Sign-off settings of the deep-memory derivative, as for the capture engine

# The SRAM's simulation model is the project's own, equal cycle for cycle to the kit's (make
# sram-model-compare), because the derivative's bench must make one word fail for the memory test.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tb/sram_1024x64_model.sv"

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
from = ["command_fifo.g_word[*].stored", "readout_fifo.g_word[*].stored"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["capture_rst_n", "host_rst_n"]
reason = "reset ports, asserted asynchronously and released through a reset synchronizer in each domain"

# Leave the kit's extra DRC rules out, as a release of over 10,000 cells does
# On this 4.7 mm2 die the extra rules ran for over 50 minutes beside the main deck.
[decks]
extra_rules = false
