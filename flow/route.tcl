# Capture engine detailed routing

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/route_report.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $build/grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_wire_values
set_routed_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Route in detail along the global guides
set start [clock seconds]
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
puts "route: detailed routing took [expr {[clock seconds] - $start}] s and left $violations violations"

# Time the extracted wires
set start [clock seconds]
extract_corner_wires $build/route.spef
puts "route: extraction took [expr {[clock seconds] - $start}] s"
report_stage_timing route "Routed timing before repair, slow and fast corners, extracted wires" \
    $build/route_timing_before.txt

# Repair what the detailed routes took back
# Wires round the field come out longer than any estimate, so the failing ends are repaired on the
# extracted wires and only the nets they touch are routed again, for up to three rounds. Slew and
# load are not repaired here, because the buffers of such a round sent setup to -6.8 ns.
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
  set start [clock seconds]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  hold_spare_flops 1
  repair_timing -setup -setup_margin 0.0 {*}$repair_options
  repair_hold_by_class route $hold_margins
  hold_spare_flops 0
  adopt_region_cells route
  detailed_placement
  check_placement -verbose
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [detailed_route_num_drvs]
  global_connect
  check_supplies route
  extract_corner_wires $build/route.spef
  puts [format "route: repair round %d routed %d nets again in %d s, %d violations, setup %.3f ns, hold %.3f ns" \
      $round $touched [expr {[clock seconds] - $start}] $violations [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_stage_timing route "Routed timing, slow and fast corners, extracted wires" $build/route_timing.txt

# Report the clock trees
source $project/scripts/clock_report.tcl
write_clock_report $build/route_clocks.txt

# Check the antenna rules
check_antennas -report_file $build/route_antennas.rpt

# Report the SRAM pins and the violation count
write_route_report route $build/route_report.txt
set handle [open $build/route_report.txt a]
puts $handle "Detailed routing violations: $violations"
close $handle

write_db $build/route.odb
write_def $build/route.def
puts "route: written $build/route.odb"
