# Deep-memory derivative flow settings

# Kit views
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# Floorplan: outline
# The outline follows the capture engine's rule with its cell area at RTL freeze (575,522 um2 with
# scan) and the taller macros (3,167,354 um2): 7,197,838 um2 at 52%, snapped to 502 rows of 7,906
# sites, for a die of 3,815.04 x 1,920.24 um.
set frozen_core {3794.88 1897.56}

# Floorplan: macro field
# The south band is 311.77 um high, too shallow for the comparators, so the west region ends at the
# field and holds every west unit. The east strip keeps its width and the west strip takes the other
# 1,160.64 um, because narrower west strips crowded the vertical layers at channel B's west mouth and
# gained no timing (run record "Trial floorplan of the deep derivative", Decision).
set sram_height 336.46
set east_strip_width 200.16
set west_band_extension 0.0

# Floorplan: scan
# Chain lengths of the derivative's RTL with its 77 spare flops
set scan_chain_lengths {949 949 949 949 949 949 950 348}

# Power grid
# Fifty strap pairs span the wider core as forty span the capture engine's, with the same margins.
set top_strap_pitch 75.9
set sram_array_band {45.465 336.46}

# Spare cells
# The south islands run along the middle of the shallower band.
set spare_south_y 155.0

# Clock trees
# At 115 MHz the read of the 1024x64 macro meets without any advance, with 0.29 ns to spare. The
# advance therefore only moves slack between the reads and the write and address setup from the west
# strip, which the first tree left within 0.15 ns of each other at 1.2 ns, and keeps the hold windows
# of A_DIN and A_ADDR at the fast corner clear of the SRAM hold margin without any buffer.
set sram_clock_advance 1.2
# The derivative's trees stay those of its release 3.1 layout, which meets its figures: taps are
# searched up to the read registers' clock gates only, and the gated leaves keep the tree builder's
# buffers.
set sram_taps_through_gates 0
set gated_leaf_buffer ""
# The derivative has no metal-only revision, and its routing stays that of release 3.1
set spare_ties_low 0

# The derivative has no earlier release whose insertion delays the chip balances against, so its
# trees get no trim cell at the ports and the routing stage measures them without trimming.
set clock_tree_trim [dict create]
set clock_latency_reference [dict create]

# Every shift-path hold buffer of the first routed layout sat between two leaves, where the derate
# charges both unshared branches, so the chains are stitched again by leaf once the tree stands.
set scan_leaf_order 1
