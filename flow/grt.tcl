# Capture engine global routing

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/route_report.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $build/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set_estimate_wire_values
set_routed_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
pad_spare_cells grt
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the trigger register's output below Metal4
# The polarity revision cuts this net for its XOR with metal alone, on Metal1 to Metal3.
set trigger_nets {}
foreach inst [$block getInsts] {
  if {[string match $trigger_register [$inst getName]]} {
    lappend trigger_nets [[$inst findITerm Q] getNet]
  }
}
if {[llength $trigger_nets] != 1} {
  error "grt: [llength $trigger_nets] registers match $trigger_register"
}
set_net_routing -layers $min_signal_layer-$polarity_max_layer [lmap net $trigger_nets {$net getName}]

# Keep the spare islands' tie nets below Metal4
# A metal-only change takes a spare's inputs off its island's tie net on Metal1 to Metal3, so the
# spare map uses a spare only where its tie nets stay on those layers.
if {$spare_ties_low} {
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {![string match spare_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [[$iterm getNet] getName]
      }
    }
  }
  set_net_routing -layers $min_signal_layer-$polarity_max_layer $tie_nets
  puts "grt: [llength $tie_nets] spare tie nets kept on $min_signal_layer to $polarity_max_layer"
}

# Route globally
set start [clock seconds]
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build/grt_congestion.rpt
puts "grt: global routing took [expr {[clock seconds] - $start}] s"

# Time the global routes
estimate_parasitics -global_routing
report_stage_timing grt "Global route timing before repair, slow and fast corners, estimated wires" \
    $build/grt_timing_before.txt

# Repair what the routed wires took back
# Setup repair resizes about a thousand cells, and routing those again incrementally sent them
# round the crowded gaps (-1.7 ns became -3.6 ns), so setup is repaired only where it fails and
# the whole block is then routed again (-1.7 ns became -0.7 ns). Hold repair alone routes
# incrementally. Load and slew are left to the earlier stages, because buffers added here moved
# a met design to -2.3 ns once routed.
set start [clock seconds]
hold_spare_flops 1
set setup_met [expr {[sta::worst_slack -max] >= 0.0}]
if {$setup_met} {
  global_route -start_incremental
} else {
  repair_timing -setup -setup_margin 0.0 {*}$repair_options
}
repair_hold_by_class grt $hold_margins
hold_spare_flops 0
adopt_region_cells grt
detailed_placement
check_placement -verbose
if {$setup_met} {
  global_route -end_incremental
} else {
  global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
      -congestion_report_file $build/grt_congestion.rpt
}
puts "grt: timing repair took [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
set start [clock seconds]
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
adopt_region_cells grt
detailed_placement
check_placement -verbose
puts "grt: antenna repair took [expr {[clock seconds] - $start}] s"

# Join the new cells to the supplies
global_connect
check_supplies grt

# Report timing, congestion and the SRAM pins
estimate_parasitics -global_routing
report_stage_timing grt "Global route timing, slow and fast corners, estimated wires" $build/grt_timing.txt
set overflow [write_route_report grt $build/grt_report.txt]

write_db $build/grt.odb
write_def $build/grt.def
puts "grt: written $build/grt.odb"
if {$overflow > 0} {
  error "grt: $overflow tracks of overflow are left"
}
