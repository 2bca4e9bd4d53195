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

# Trim each clock's mean register arrival to release 2.0's
# The chip balances its trees to the block's insertion delays, so the mean register arrival of each
# clock stays within 50 ps of release 2.0's at both corners. The gated branches move the tree
# builder's mean by up to 0.3 ns from one placement to the next, which only the routed wires show. A
# clock that comes out early gets a trim cell between its port and its root buffer, or a smaller
# root buffer, and one that comes out late loses the tree stage's trim cell, whichever brings the
# worse corner nearest; each choice is timed as a trial and undone.
source $project/scripts/clock_report.tcl
proc corner_means {clock} {
  set pins [register_clock_pins $clock]
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    foreach pin $pins {
      lassign [edge_arrival $pin $clock $corner] early late
      set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    lappend means [expr {$sum / [llength $pins]}]
  }
  return $means
}

proc mean_deviation {means reference} {
  return [expr {max(abs([lindex $means 0] - [lindex $reference 0]), abs([lindex $means 1] - [lindex $reference 1]))}]
}

proc root_arrivals {pin clock} {
  set arrivals {}
  foreach corner {slow fast} {
    lassign [edge_arrival $pin $clock $corner] early late
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  return $arrivals
}

set trimmed_nets {}
foreach clock [dict keys $clock_latency_reference] {
  set reference [dict get $clock_latency_reference $clock]
  set means [corner_means $clock]
  set root [$block findInst "clkbuf_0_$clock"]
  set root_pin [get_pins clkbuf_0_$clock/X]
  set root_arrival [root_arrivals $root_pin $clock]
  set best ""
  set best_deviation [mean_deviation $means $reference]
  set root_master [[$root getMaster] getName]
  set tree_trim ""
  foreach iterm [[[$root findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_trim_* [[$iterm getInst] getName]]} {
      set tree_trim [[$iterm getInst] getName]
    }
  }
  foreach choice [concat $clock_trim_choices [expr {$tree_trim eq "" ? {} : {{none {}}}}]] {
    lassign $choice kind master
    begin_trial
    if {$kind eq "root"} {
      if {$master eq $root_master} { end_trial -undo; continue }
      replace_cell clkbuf_0_$clock $master
    } elseif {$kind eq "none"} {
      remove_buffers [list $tree_trim]
    } else {
      insert_buffer -buffer_cell $master -load_pins [list clkbuf_0_$clock/A] -buffer_name clock_trim_$clock \
          -net_name clock_trim_$clock
    }
    set shift [lmap now [root_arrivals $root_pin $clock] before $root_arrival {expr {$now - $before}}]
    end_trial -undo
    set trial_means [lmap mean $means delta $shift {expr {$mean + $delta}}]
    set deviation [mean_deviation $trial_means $reference]
    puts [format "route: %s trim %s %s moves the means by %+.3f and %+.3f ns, %.3f ns from release 2.0's at worst" \
        $clock $kind $master {*}$shift $deviation]
    if {$deviation < $best_deviation - 0.005} {
      set best $choice
      set best_deviation $deviation
    }
  }
  puts [format "route: %s mean arrival %.3f and %.3f ns against %.3f and %.3f ns, %s" $clock {*}$means {*}$reference \
      [expr {$best eq "" ? "kept" : "trimmed by $best"}]]
  if {$best eq ""} continue
  lassign $best kind master
  if {$kind eq "root"} {
    replace_cell clkbuf_0_$clock $master
  } elseif {$kind eq "none"} {
    remove_buffers [list $tree_trim]
  } else {
    insert_buffer -buffer_cell $master -load_pins [list clkbuf_0_$clock/A] -buffer_name clock_trim_$clock \
        -net_name clock_trim_$clock
  }
  lappend trimmed_nets [[$block findBTerm $clock] getNet] [[$root findITerm X] getNet]
  foreach iterm [[[$root findITerm A] getNet] getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend trimmed_nets [$pin getNet]
      }
    }
  }
}
if {[llength $trimmed_nets]} {
  global_route -start_incremental
  detailed_placement
  foreach net [lsort -unique $trimmed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  set violations [detailed_route_num_drvs]
  global_connect
  extract_corner_wires $build/route.spef
  foreach clock [dict keys $clock_latency_reference] {
    puts [format "route: %s mean arrival %.3f and %.3f ns after the trim" $clock {*}[corner_means $clock]]
  }
}

# Repair what the detailed routes took back
# Wires round the field come out longer than any estimate, so the failing ends are repaired on the
# extracted wires and only the nets they touch are routed again, for up to three rounds. Slew and
# load are not repaired here, because the buffers of such a round sent setup to -6.8 ns. Hold is
# repaired only where it fails, since global routing gave every class its margin, and a round that a
# small setup miss starts added 120 hold buffers at those margins on the extracted wires.
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack -max] >= $route_setup_margin && [sta::worst_slack -min] >= 0.0} break
  set start [clock seconds]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  hold_spare_flops 1
  repair_timing -setup -setup_margin $route_setup_margin {*}$repair_options
  if {[sta::worst_slack -min] < 0.0} {
    repair_hold_by_class route $hold_margins
  }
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
# Name the nets whose pins miss the slew limit
# The functional constraints hold scan_en and test_mode constant, and timing then gives the nets that
# they drive no slew, so repair never sees them. Sign-off judges the slew of every net, so the case
# analysis of these two ports is lifted while the violators are listed.
proc slew_violator_nets {} {
  set held [get_ports {scan_en test_mode}]
  unset_case_analysis $held
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_case_analysis 0 $held
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s.*VIOLATED} $line - pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "route: slew violator $pin_name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

# Buffer each given net beside its driver
# A detour of the global routes can leave a small gate driving a wire a millimetre longer than
# placement saw. A strong buffer beside the driver takes the wire, which mends the slew without the
# broad repair that moved setup at this stage.
proc buffer_nets_at_driver {nets buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name $nets {
    set driver ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "route: net $net_name has no driving cell"
    }
    lassign [$driver getAvgXY] - x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $net_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name slew_buffer
    puts "route: buffered $net_name after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}

# Buffer the nets that the routed wires took past the slew limit, and route them again
set slew_nets [slew_violator_nets]
if {[llength $slew_nets]} {
  set start [clock seconds]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  buffer_nets_at_driver $slew_nets sg13g2_buf_8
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
  puts [format "route: %d nets buffered for slew, %d nets routed again in %d s, %d violations, setup %.3f ns, hold %.3f ns" \
      [llength $slew_nets] $touched [expr {[clock seconds] - $start}] $violations [sta::worst_slack -max] \
      [sta::worst_slack -min]]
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
