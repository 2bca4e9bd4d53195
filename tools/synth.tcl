# Synthesis of the capture engine or of its deep-memory derivative

set build $::env(BUILD)
set project $::env(PROJECT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The level and its rows per bank: capture_engine with 512, capture_engine_deep with 1,024
set top [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "capture_engine"}]
set rows [expr {[info exists ::env(ROWS)] ? $::env(ROWS) : 512}]
set sram RM_IHPSG13_1P_${rows}x64_c2_bm_bist

# Read the slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Read the wires of the process, or the wire load model takes over
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Barred cells
# Clock gates come only from the clock_gate wrapper, and latches and bus keepers have no place in this design.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}
# Delay cells are left for hold repair in layout, and three-state drivers would need a bus the design lacks.
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_ebufn_* sg13g2_einvn_*}
# Scan flops are swapped in after the floorplan, and sg13g2_dfrbp_2 is barred to ease congestion, as in the stock platform.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2}

# Settings
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_clock_gating -off
# Keep every register of the RTL with its own polarity, because the register-level check of sign-off
# cannot follow registers that are dropped, joined or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Keep the units as modules, with logic optimized across their borders, so that cells can be counted by unit.
set_keep_hierarchy -all -across
# Keep the bank wrappers' borders, so each bank's OR of the read chain stays beside its macro and a
# channel carries 64 read bits; optimised across, the chain became one tree of all 768 bits.
set_keep_hierarchy sram_bank stripe_select

# Read the design
set patterns [expr {[info exists ::env(PATTERNS)] ? $::env(PATTERNS) : 6}]
read_rtl -top $top -parameter PATTERNS=$patterns [lsort [glob $project/rtl/*.sv]]
# The constraints source the port budget helper of sign-off from its own folder.
read_sdc -read_dir /opt/signoff $project/constraints/func.sdc

# Keep the instantiated clock gates, also those that are always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# Build the netlist and keep the inner stages for the equivalence checker
synthesize -stages $build/synth_stages

# Write reports and the flat netlist
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_timing.txt
write_netlist -flat -paths $build/synth.v
puts "synth: wrote $build/synth.v"
