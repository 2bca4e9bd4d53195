# Capture engine stripe-disable change

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/route_report.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $build/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_wire_values
set_routed_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Put each new cell into the fence it lands in
# Cells of the base that lie outside every fence stay so, unlike with adopt_region_cells.
proc fence_new_cells {original} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set group [lindex [$region getGroups] 0]
          if {![string match channels_* [$group getName]] || [channel_member $inst]} {
            $group addInst $inst
          }
        }
      }
    }
  }
}
# Legalize only the cells that the change made or moved
# Every other cell is locked, so the legalizer can use only the free sites around them.
proc legalize_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Destroy the wires of the given nets and route them again
# The router can leave a short between a new wire and an old one. The wires of the nets that the
# report names are then destroyed too, and routed again, at most twice.
proc reroute {stage names} {
  set block [ord::get_db_block]
  set routed [dict create]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {$attempt > 0} {
      global_route -start_incremental
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set routed $name 1
    }
    global_route -end_incremental
    set start [clock seconds]
    detailed_route -output_drc $::build/eco_drc.rpt -droute_end_iter $::route_end_iteration -verbose 1
    set violations [detailed_route_num_drvs]
    puts "$stage: [dict size $routed] nets routed in [expr {[clock seconds] - $start}] s, $violations violations"
    if {$violations == 0} break
    set handle [open $::build/eco_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
    close $handle
    set names [lmap name $names {string range $name 4 end}]
  }
  return [list [dict size $routed] $violations]
}

# Extract the routed wires and time them
# Each corner reads the wires with its own capacitance, so that the repairs of the change see the long
# new wires as sign-off does.
proc extract_wires {} {
  extract_corner_wires $::build/eco.spef
}

# Give a cell's signal nets to the list of nets to route
# A cell that a repair took out again is passed over.
proc add_nets {names inst} {
  if {$inst eq "NULL"} {
    return $names
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set names [$net getName] 1
    }
  }
  return $names
}

# Note the setup slack of the routed base
# The repairs of the change aim for it, so that the new logic keeps the margin of the base.
extract_wires
set setup_target [expr {max([sta::worst_slack -max], 0.0)}]
puts [format "eco: the base has %.3f ns of setup slack" $setup_target]

# Write the routed connectivity
set handle [open $build/eco_routed.txt w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $handle "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
  }
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $handle "inst\t[$inst getName]\t[[$inst getMaster] getName]\t$x\t$y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $handle "pin\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
close $handle

# Derive the edits from the synthesized netlist of the changed RTL
set revised_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$project/build/eco/synth/synth.v"}]
if {![file exists $revised_netlist]} {
  error "eco: no netlist of the changed RTL at $revised_netlist"
}
exec python3 $project/eco/patch.py --routed $build/eco_routed.txt --revised $revised_netlist \
    --liberty [lindex [dict get $corner_libs slow] 0] --liberty [lindex [dict get $corner_libs slow] 1] \
    --ignore-port {scan_out\[\d+\]} --out $build/eco_patch.tcl --report $build/eco_patch.txt >@ stdout 2>@ stderr
source $build/eco_patch.tcl

# Note the fill, then take it out to free the rows for the new cells
set original [dict create]
set saved_fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend saved_fill $y [list [$inst getName] [[$inst getMaster] getName] $x [$inst getOrient]]
  } else {
    dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
remove_fillers
global_route -start_incremental

# Remove the swept cells
set touched [dict create]
foreach name $eco_removed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# Create the new nets and cells
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $eco_new_cells {
  lassign $entry name master_name x y
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
}

# Connect the pins
foreach entry $eco_connections {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: cannot connect $inst_name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
global_connect

# Destroy the nets left without pins
set empty 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco: [llength $eco_removed_cells] cells removed, [llength $new_cells] added, $empty nets emptied"

# Put each repeater beside the driver of the far net that it repeats
foreach inst $new_cells {
  if {[string match *eco_repeat* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      $inst setLocation {*}[[$driver getInst] getLocation]
    }
  }
}

# Move each new cell to the middle of its driving cells and its loads
# Other loads of the nets it reads are left out, because a reused net can span the die. New cells that
# feed each other are moved a few times, so that a chain settles between its ends. A cell that has
# neighbours in its own unit goes among them alone, because the nets that leave the unit, such as
# stripe_disable and the write data, would pull it away from the logic it joins. The repairs below
# buffer those long nets instead.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    if {[string match *eco_repeat* $name]} continue
    set unit [string range $name 0 [string last . $name]]
    set places {}
    set own_places {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
        set place [[$other getInst] getLocation]
        lappend places $place
        if {$unit ne "" && [string first $unit [[$other getInst] getName]] == 0} {
          lappend own_places $place
        }
      }
    }
    if {[llength $own_places] > 0} {
      set places $own_places
    }
    if {[llength $places] > 0} {
      set xs [lmap place $places {lindex $place 0}]
      set ys [lmap place $places {lindex $place 1}]
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
  }
}

# Put the new cells into the fences they land in
fence_new_cells $original

# Legalize the new cells, then size and buffer them
# Every cell of the base is held, and so is every net of the base that no new cell touches, so that
# the repairs stay inside the change and on the nets that it reads.
legalize_changed $is_new
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set free_nets [dict create]
foreach inst $new_cells {
  set free_nets [add_nets $free_nets $inst]
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
# Slew and load of the new nets first, with the margin of the base's stages, since a new gate may
# drive a pin across a channel, such as an SRAM's memory enable
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_target -skip_cell_moves {*}$repair_options
fence_new_cells $original
set changed $is_new
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    dict set changed [$inst getName] 1
  }
}
legalize_changed $changed

# Route the change
foreach name [dict keys $changed] {
  set touched [add_nets $touched [$block findInst $name]]
}
lassign [reroute eco [dict keys $touched]] rerouted violations
extract_wires
report_stage_timing eco "Timing after the change, before repair, slow and fast corners, extracted wires" \
    $build/eco_timing_before.txt

# Repair the paths that the new logic made too slow, and the slew and load of its nets
# As in detailed routing, the failing ends are repaired on extracted wires and only the nets of new,
# resized or moved cells are routed again, for up to three rounds. The base stays held and no cell
# is moved, so the repairs add to the change alone. Hold takes one plain margin here, because the
# wires are already extracted.
set eco_hold_margin 0.1
proc electrical_violations {} {
  set count 0
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text {report_check_types -$check -violators}
    incr count [regexp -all -line {VIOLATED} $text]
  }
  return $count
}
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::worst_slack -max] >= $setup_target && [sta::worst_slack -min] >= 0.0 &&
      [electrical_violations] == 0} break
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $setup_target -skip_cell_moves {*}$repair_options
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves {*}$repair_options
  fence_new_cells $original
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed $name 1
    }
  }
  legalize_changed $changed
  set nets [dict create]
  foreach name [dict keys $changed] {
    set nets [add_nets $nets [$block findInst $name]]
  }
  lassign [reroute eco [dict keys $nets]] count violations
  incr rerouted $count
  extract_wires
  puts [format "eco: repair round %d changed %d cells, setup %.3f ns, hold %.3f ns, %d electrical violations" \
      $round [dict size $changed] [sta::worst_slack -max] [sta::worst_slack -min] [electrical_violations]]
}

# Repair antennas on the new routes
set antenna_nets [check_antennas -report_file $build/eco_antennas.rpt]
if {$antenna_nets > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  set changed [dict create]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set changed [$inst getName] 1
      set nets [add_nets $nets $inst]
    }
  }
  fence_new_cells $original
  legalize_changed $changed
  lassign [reroute eco [dict keys $nets]] count violations
  set antenna_nets [check_antennas -report_file $build/eco_antennas.rpt]
  extract_wires
}
puts "eco: $violations routing violations, $antenna_nets nets break the antenna rules"

# Put back the fill that no new cell displaced, then fill the rest
# Restoring the fill cells of the base by name keeps them out of the count of changed cells.
set displaced [dict create]
set base_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]} {
    if {[dict get $original $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    incr base_changed
  }
  set box [$inst getBBox]
  set row [$box yMin]
  if {![dict exists $saved_fill $row]} continue
  foreach entry [dict get $saved_fill $row] {
    lassign $entry name master_name x
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$x < [$box xMax] && $x + $width > [$box xMin]} {
      dict set displaced $name 1
    }
  }
}
set restored 0
dict for {y entries} $saved_fill {
  foreach entry $entries {
    lassign $entry name master_name x orient
    if {[dict exists $displaced $name]} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
set new_fill 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    incr new_fill
  }
}
puts "eco: $restored fill cells kept, [dict size $displaced] displaced, $new_fill new"
puts "eco: $base_changed cells of the base changed size or place"
check_supplies eco
check_placement -verbose

# Report the timing, the clock trees and the routes
report_stage_timing eco "Timing after the change, slow and fast corners, extracted wires" $build/eco_timing.txt
source $project/scripts/clock_report.tcl
write_clock_report $build/eco_clocks.txt
write_route_report eco $build/eco_report.txt
set handle [open $build/eco_report.txt a]
puts $handle "Detailed routing violations: $violations"
puts $handle "Nets routed again: $rerouted"
puts $handle "Antenna violations: $antenna_nets"
close $handle

# Release the held cells and nets
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Write the changed layout and netlist
write_db $build/eco.odb
write_def $build/eco.def
write_verilog $build/eco.v

# Stream the layout with the kit's drawn cells, as the finishing stage does
exec klayout -zz -r $project/scripts/def_to_gds.py -rd def_file=$build/eco.def -rd top=$design \
    -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] -rd gds=[join $kit_gds] \
    -rd layer_map=$gds_layer_map -rd out=$build/eco.gds >@ stdout 2>@ stderr
puts "eco: written $build/eco.odb and $build/eco.gds"
if {$violations > 0} {
  error "eco: $violations routing violations are left"
}
