# Capture engine flow settings
# The values below are the capture engine's. A level's own file in flow/levels changes those that
# differ for it, before the outline is derived.

set design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "capture_engine"}]
set build $::env(BUILD)
set project $::env(PROJECT)
set func_sdc $project/constraints/func.sdc

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The technology LEF is the flow platform's copy, which sign-off reads too. The kit's copy names its
# TopVia1 array rule viaTop1Array, and a DEF with such vias does not load in sign-off.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Sites and layers
# The kit's own tracks miss the cell pins, so every routing layer gets 0.48 um in x and 0.42 um in y.
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x_pitch 0.48
set track_y_pitch 0.42
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set min_signal_layer Metal2
set max_signal_layer Metal5
set grid_layer TopMetal1
set unused_layers {TopMetal2}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Floorplan: outline
# The margins are whole sites in x and whole tracks in y, so the rows stay on the track grid.
set utilization 0.52
set aspect_ratio 2.0
set core_margin_x 10.08
set core_margin_y 11.34
set cell_area_estimate 500000.0
# The derivation below gave this core for the frozen RTL, and the outline stays so for every later
# netlist, such as the stripe-disable change, however its area moves.
set frozen_core {3024.00 1512.00}

# Floorplan: macro field
# The gap between back-to-back banks holds no cells and is left to wires between the channels.
set sram_width 784.48
set sram_height 191.34
set sram_count 12
set stripes 3
set banks 4
set channel_width 110.0
set column_gap 40.32
set pair_gap 19.95
set east_strip_width 200.16
set macro_halo 4.8
set west_band_extension 600.0

# Floorplan: regions by unit
# The ring controller sits in the west region, so its requests enter the channels at their west
# ends. From the south band they would have to climb through the two column gaps, because the
# SRAMs close Metal2 to Metal4 over the whole field.
# The stripe's select logic is found by its instance path, which format fills with the stripe.
set stripe_select_path {stripes[%d].select}
set unit_regions [dict create \
    west {sample_input.* config_stage.* patterns* ranges* counters* trigger_sequencer.* record_builder.* record_packer.* ring_controller.*} \
    east {command_fifo.* readout_fifo.* command_decoder.* readout_engine.* memory_test.* trigger_output.trigger_out*}]

# Floorplan: ties
# Neighbouring tied SRAM pins share a tie cell within the kit's fanout limit.
set tie_fanout 8
set tie_span 40.0

# Floorplan: pins by edge
set pin_edges [dict create \
    west {sample_valid sample_data*} \
    east {trigger_out command_valid command_ready command_data* readout_valid readout_ready readout_data*} \
    south {scan_in* scan_en test_mode capture_rst_n capture_clk host_clk host_rst_n scan_out*}]

# Floorplan: scan
set scan_twins [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set synchronizer_patterns {*synchronizer.*}
set scan_chains 8
set host_chain 7
# Chain lengths of the 2.1 RTL with its spare flops, which the floorplan check holds
set scan_chain_lengths {947 947 947 947 947 947 948 348}

# Power grid
# A chip grid on TopMetal2 is assumed to feed each top strap once every feed pitch. The SRAM grids
# keep a halo of only 1 um, so the rails that end beside a macro keep their vias up.
set rail_width 0.44
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set macro_strap_width 4.0
set macro_strap_pitch 20.0
set macro_strap_inset 4.0
set sram_pin_band {0.0 38.825}
set sram_array_band {45.465 191.34}
set macro_grid_halo 1.0
set feed_pitch 100.0

# Placement
# The line sequences sit inside the ring controller, so its padding covers them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set signal_wire_rc {2.07e-3 1.73e-4}
set clock_wire_rc {2.49e-3 1.45e-4}
set place_density 0.60
set spare_padding 2
set spare_patterns {ring_controller.* stripes*.select.*}
set place_setup_margin 0.15
# Slew and load are repaired with a fifth of each limit in hand, for what routing adds to the
# estimates, such as a read net at 64.7 fF against an SRAM output's 64 fF.
set electrical_margin 20
set read_register_pattern {ring_controller.read_data*}

# Spare cells
# Logic islands hold the design's own gate mix and three scan flops, the south band's islands more
# buffers for repeating long nets. The counts, the pitch and the area share are derived in the plan.
set spare_mix_logic {sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 3 sg13g2_buf_2 2 sg13g2_buf_8 1
    sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_a21o_1 2 sg13g2_sdfrbpq_1 3}
set spare_mix_repeat {sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_buf_8 4
    sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_a21o_1 1 sg13g2_sdfrbpq_1 3}
set spare_west_islands [dict create \
    comparators {patterns* ranges* counters*} \
    sequencer {trigger_sequencer.*} \
    packer {record_builder.* record_packer.*} \
    ring {ring_controller.post_depth* ring_controller.cfg_read_data* ring_controller.close_trigger_line*}]
set spare_east_islands [dict create \
    decoder {capture_clk {command_decoder.*}} \
    trigger {capture_clk {trigger_output.trigger_out*}} \
    fifos {host_clk {command_fifo.* readout_fifo.*}}]
# The ring controller's island holds the flops of the polarity change on the 2.0 RTL (the bit, its
# data stage and two host reset stages) with one to spare.
set spare_mix_changes [dict create ring {sg13g2_sdfrbpq_1 5}]
set spare_south_pitch 400.0
set spare_south_y 253.0
# Repair sizes and buffers but swaps no pins and builds no new logic, which would join no unit
# and could land in a channel.
set repair_options {-skip_pin_swap -skip_gate_cloning}

# Reset tree
# The synchronized capture reset reaches about 4,000 reset pins. A tree of buffers built by
# halving the pins by location keeps every branch of about the same length, where repair would
# leave a chain of buffers to the far banks. Repair holds fanout to four fifths of the kit's limit
# of 8, so a tree cell drives 6 loads at most.
set reset_tree_source {capture_reset_synchronizer.second_stage*}
set reset_tree_fanout 6
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_inverter sg13g2_inv_8
set reset_tree_repeater sg13g2_buf_8
set reset_tree_spacing 400.0

# Clock trees
# The kit's fanout limit of 8 binds the trees too, so leaf clusters hold 8 sinks at most. The tree
# builder spaces its own buffers, since a fixed 400 um made the host tree 0.2 ns longer once most of
# its registers sat behind clock gates (runs/clock-gating.rst).
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set sram_clock_buffer sg13g2_buf_8
set sram_clock_reach 2.0
# The SRAMs are clocked ahead of the registers by the advance that the plan derives for the read
# path at 150 MHz (plan, SRAM timing), which also covers their hold on A_DIN and A_ADDR. A branch
# is hung on a tap above the bank's own read registers where one lies near the target, so the
# derate does not charge the shared part, and a tap elsewhere costs this much in the choice. The
# search for such taps goes on through the read registers' clock gates.
set sram_clock_advance 1.3
set sram_unshared_penalty 0.15
set sram_taps_through_gates 1
set cts_setup_margin 0.1
# A clock gate drives one leaf cluster at most. The clock tree stage splits a wider one into copies.
set clock_gate_sinks 8
# The tree builder drives each gated leaf, a clock gate and its eight registers, through a
# sg13g2_buf_16, whose input loads the gate's weak output; the tree stage puts this cell in its place
# once the trees stand (plan, Clock trees).
set gated_leaf_buffer sg13g2_buf_8
# Without a trim the routed trees of the gated netlist come out 0.08 to 0.11 ns early at the slow
# corner and 0.035 to 0.045 ns at the fast one (runs/clock-gating.rst), so the tree stage puts this
# buffer between each clock port and its root at once, and hold is repaired on the trimmed trees.
# The routing stage then corrects what is left.
set clock_tree_trim [dict create capture_clk sg13g2_buf_16 host_clk sg13g2_buf_16]
# Input and output registers are held within this much of the mean latency, which the port budgets
# count from.
set port_latency_tolerance 0.03

# Routing
# The field leaves only the column gaps and the strips for vertical wires, and any cut of global
# routing capacity overflows there (25,000 tracks at 0.65, 0.5 and 0.15, 500 at 0.05 on Metal2),
# so the global router keeps every track and gets more rounds to clear the last overflow.
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set congestion_iterations 100
# Hold is repaired at global route, whose estimates follow the extracted wires far better than the
# placement's, with a margin for each class of endpoint. Each margin is the largest loss from the
# estimate to the extracted wires among endpoints near a miss, plus 20 ps, to the nearest 10 ps
# (plan, Hold margins).
set hold_margins [dict create removal 0.28 sram 0.15 scan 0.12 input 0.12 output 0.11 cross 0.07 leaf 0.05]
# Output ports are repaired with plain buffers. The port budgets' reference register, picked at the
# mean latency of the slow corner, is clocked about 0.08 ns after the mean at the fast corner, so
# trigger_out fell inside its margin, and repair made its port buffer a delay cell of 0.78 ns at
# the slow corner, where the fast grade has 1.67 ns for the whole path.
set hold_without_delay_cells {output}
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set route_end_iteration 64
# The routed rounds repair setup to this margin, because the skew of the tree's leaves costs a
# counter path up to 0.25 ns once routed, and sign-off at 150 MHz reads within 0.1 ns of the flow.
set route_setup_margin 0.1

# Release 2.0's mean register arrival, slow and fast corner, by make clock-regions on run REL10
set clock_latency_reference [dict create capture_clk {2.393 0.999} host_clk {1.385 0.598}]
set clock_trim_choices {{root sg13g2_buf_8} {root sg13g2_buf_4} {port sg13g2_buf_16} {port sg13g2_buf_8}
                        {port sg13g2_buf_4} {port sg13g2_buf_2}}

# Metal-only change
# The change on spare cells wires only Metal1 to Metal3, with Via1 and Via2, so the masks of Metal4
# and above stay those of the base.
set polarity_min_layer Metal2
set polarity_max_layer Metal3
# The spare islands' tie nets are routed on these layers too, so that every spare stays free for it
set spare_ties_low 1
# The register ahead of trigger_out, whose output net the polarity change cuts
set trigger_register {trigger_output.trigger_out*}

# Extraction
# Layer values follow the kit's extraction correlation, and the pattern rules serve the routed layout.
set layer_rc [dict create \
    Metal1 {8.54576e-03 1e-10} \
    Metal2 {2.53519e-03 1.69121e-04} \
    Metal3 {1.54329e-03 1.82832e-04} \
    Metal4 {6.31424e-04 1.66454e-04} \
    Metal5 {6.84051e-04 8.57431e-05}]
set via_resistance [dict create Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3 TopVia1 0.4e-3 TopVia2 0.22e-3]
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Sign-off times the slow corner with 12% more capacitance than the extraction rules give and the fast
# corner with 12% less, so every estimate and extraction of the flow carries the same factors.
set capacitance_factors [dict create slow 1.12 typ 1.00 fast 0.88]

# Finishing
# Decap cells close the rows, with fill cells for gaps of one to three sites. The kit's deck finds no
# fault beside any decap cell (run record, Decap cells and Metal1 rule M1.b). The wider fill cells
# are left out, or the filler would take them before the decap cells.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set gds_layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# The level's own values
source $project/flow/levels/$design.tcl

# The SRAM's views
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set corner_libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib] \
    typ  [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]]
set kit_gds [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram_master.gds]

# Measure the synthesized cell area and what the scan swap will add
set cell_sizes [dict create]
set handle [open $cell_lef]
while {[gets $handle line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line - name]} {
    set cell $name
  } elseif {[info exists cell] && [regexp {^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line - width height]} {
    dict set cell_sizes $cell [expr {$width * $height}]
  }
}
close $handle

if {[file exists $build/synth.v]} {
  set handle [open $build/synth.v]
  set text [read $handle]
  close $handle
  set synth_area 0.0
  set scan_area 0.0
  foreach {- master} [regexp -all -line -inline {^\s*(sg13g2_\w+)\s} $text] {
    set synth_area [expr {$synth_area + [dict get $cell_sizes $master]}]
    if {[dict exists $scan_twins $master]} {
      set twin [dict get $scan_twins $master]
      set scan_area [expr {$scan_area + [dict get $cell_sizes $twin] - [dict get $cell_sizes $master]}]
    }
  }
  unset text
  set cell_area [expr {$synth_area + $scan_area}]
  set area_source [format "synthesized netlist, %.0f um2 plus %.0f um2 of scan" $synth_area $scan_area]
} else {
  set cell_area $cell_area_estimate
  set area_source "first estimate"
}

# Derive the outline from the area, then the strips around the field
set macro_area [expr {$sram_count * $sram_width * $sram_height}]
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]

# Hold the outline fixed since RTL freeze
if {[format "%.2f %.2f" $core_width $core_height] ne $frozen_core} {
  puts [format "settings: the area would give a core of %.2f x %.2f um, the frozen outline is kept" \
      $core_width $core_height]
}
lassign $frozen_core core_width core_height
set field_width [expr {$stripes * $sram_width + ($stripes - 1) * $column_gap}]
set field_height [expr {$banks * $sram_height + 2 * $channel_width + $pair_gap}]
set west_strip_width [expr {$core_width - $field_width - $east_strip_width}]
set south_band_height [expr {$core_height - $field_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts [format "settings: cell area %.0f um2 (%s)" $cell_area $area_source]
puts [format "settings: macro area %.0f um2, utilization %.2f, core %.0f um2" $macro_area $utilization $core_area]
puts [format "settings: core %.2f x %.2f um, margins %.2f and %.2f um, die %.2f x %.2f um" \
    $core_width $core_height $core_margin_x $core_margin_y $die_width $die_height]
puts [format "settings: west strip %.2f um, field %.2f um, east strip %.2f um" \
    $west_strip_width $field_width $east_strip_width]
puts [format "settings: field %.2f um high, south band %.2f um" $field_height $south_band_height]
if {$west_strip_width < 200 || $south_band_height < 300} {
  error "settings: the field leaves too little room for the logic"
}
