# Shared stage procedures

# Read the cell and SRAM timing of each corner
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Give the timer the layer values of routed wires, with each corner's capacitance
proc set_routed_wire_values {{corners {slow fast}}} {
  foreach corner $corners {
    set factor [dict get $::capacitance_factors $corner]
    dict for {layer values} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance [lindex $values 0] \
          -capacitance [expr {[lindex $values 1] * $factor}]
    }
    dict for {via resistance} $::via_resistance {
      set_layer_rc -corner $corner -via $via -resistance $resistance
    }
  }
}

# Give the placement estimates each corner's capacitance
proc set_estimate_wire_values {{corners {slow fast}}} {
  foreach corner $corners {
    set factor [dict get $::capacitance_factors $corner]
    set_wire_rc -corner $corner -signal -resistance [lindex $::signal_wire_rc 0] \
        -capacitance [expr {[lindex $::signal_wire_rc 1] * $factor}]
    set_wire_rc -corner $corner -clock -resistance [lindex $::clock_wire_rc 0] \
        -capacitance [expr {[lindex $::clock_wire_rc 1] * $factor}]
  }
}

# Extract the routed wires and read them with each corner's capacitance
# The extraction rules hold one nominal model, so each corner reads its own copy with the
# capacitance unit scaled, as sign-off times them.
proc extract_corner_wires {spef {corners {slow fast}}} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $corners {
    set factor [dict get $::capacitance_factors $corner]
    set source [open $spef]
    set target [open $spef.$corner w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([\d.]+)\s+(\S+)} $line - value unit]} {
        puts $target [format "*C_UNIT %g %s" [expr {$value * $factor}] $unit]
        set scaled 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "no capacitance unit in the header of $spef"
    }
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
}

# List the fences of a cell's neighbours
proc neighbour_groups {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set group [$neighbour getGroup]
      if {$group ne "NULL"} {
        lappend names [$group getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Measure how far a point lies from a box
proc box_distance {x y box} {
  lassign $box left bottom right top
  set dx [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
  set dy [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
  return [expr {$dx + $dy}]
}

# Tell whether a cell may join a channel
# The channels hold the bank logic, the repeaters that serve it and their spare islands, and nothing
# of other units.
proc channel_member {inst} {
  set name [$inst getName]
  if {[string match stripes* $name] || [string match spare_* $name]} {
    return 1
  }
  return [expr {[string first . $name] < 0 &&
      [regexp {^sg13g2_(buf|inv|tie|dlygate|antenna)} [[$inst getMaster] getName]]}]
}

# Add new unfenced cells to the fence under them or next to them
# Repair and clock buffers join no group, and the legalizer would move them out of the fences.
# A cell that repair left on a macro joins the nearest fence if a neighbour sits in it, and
# otherwise stays free for the legalizer to move to the nearest free row.
proc adopt_region_cells {stage} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [lindex [$region getGroups] 0] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set nearest ""
    set nearest_distance 1e12
    foreach fence $fences {
      lassign $fence group box
      set distance [box_distance $x $y $box]
      if {$distance < $nearest_distance} {
        set nearest $group
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > 0 && !([inside_any $x $y $macros] &&
        [$nearest getName] in [neighbour_groups $inst])} continue
    if {[string match channels_* [$nearest getName]] && ![channel_member $inst]} continue
    $nearest addInst $inst
    incr adopted
  }

  # Send cells of other units back out of the channels
  set evicted 0
  foreach group [$block getGroups] {
    if {![string match channels_* [$group getName]]} continue
    foreach inst [$group getInsts] {
      if {![channel_member $inst]} {
        $group removeInst $inst
        incr evicted
      }
    }
  }
  puts "$stage: $adopted new cells joined a fence, $evicted left the channels"
}

# Tell whether a point lies in one of a list of boxes
proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Lift the fences and return what restores them
# The tree builder treats every fence as an obstruction for its own buffers, which then pile up
# outside the west fence with leaf wires of over a millimetre.
proc lift_regions {stage} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] $boxes $members]
    odb::dbRegion_destroy $region
  }
  puts "$stage: [llength $saved] fences lifted"
  return $saved
}

# Put the fences back with their members
proc restore_regions {stage saved} {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry name type boxes members
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    $region setRegionType $type
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
      $group addInst [$block findInst $member]
    }
  }
  puts "$stage: [llength $saved] fences restored"
}

# Pad the cells of a later stripe-disable change
proc pad_spare_cells {stage} {
  set spare_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::spare_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend spare_cells [$inst getName]
        break
      }
    }
  }
  set_placement_padding -instances $spare_cells -left $::spare_padding -right $::spare_padding
  puts "$stage: [llength $spare_cells] cells padded by $::spare_padding sites each side"
}

# Keep the spare flops' size through a repair, or free them for the tree builder
# Repair would size up a spare flop that drives a long scan wire, and the tree builder stops on a
# dont_touch sink, so the flops are held only while repair runs.
proc hold_spare_flops {held} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $held
      incr count
    }
  }
  return $count
}

# Lay a line of repeaters from one point to another
# The line runs along a lane at lane_y to the end's column and then up or down to the end, with a
# repeater every spacing and none on a macro (boxes in blocked), the last at the end. It returns the
# net that the last repeater drives. Coordinates are in database units. Nets take their driver's name
# with _net added, since a netlist cannot give a cell and a wire one name.
proc lay_repeaters {driving start_x start_y end_x end_y lane_y spacing master_name prefix sig_type blocked} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set row [$master getHeight]
  set step [expr {round(20 * [$block getDbUnitsPerMicron])}]
  set corners [list [list $start_x $lane_y] [list $end_x $lane_y] [list $end_x $end_y]]
  set points {}
  set travelled 0
  set next_stop $spacing
  set previous [list $start_x $start_y]
  foreach corner $corners {
    lassign $previous x0 y0
    lassign $corner x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next_stop < $travelled + $length} {
      set share [expr {double($next_stop - $travelled) / $length}]
      set x [expr {round($x0 + $share * ($x1 - $x0))}]
      set y [expr {round($y0 + $share * ($y1 - $y0))}]
      if {![inside_any $x $y $blocked]} {
        lappend points [list $x $y]
        set next_stop [expr {$next_stop + $spacing}]
      } else {
        incr next_stop $step
      }
    }
    set travelled [expr {$travelled + $length}]
    set previous $corner
  }
  lappend points [list $end_x $end_y]
  set index 0
  foreach point $points {
    lassign $point x y
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {($y / $row) * $row}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driving
    set driving [odb::dbNet_create $block ${name}_net]
    $driving setSigType $sig_type
    [$buffer findITerm X] connect $driving
    incr index
  }
  return [list $driving $index]
}

# List the macro outlines with a halo, in database units
proc macro_boxes {halo} {
  set boxes {}
  set block [ord::get_db_block]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# Check that every cell has its supplies
proc check_supplies {stage} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$stage: $floating supply pins left without a net"
  }
}

# Summarize setup and hold by clock
# Each line gives the worst and total negative slack over all endpoints of a clock, and the file
# gets the worst paths after the table.
proc report_stage_timing {stage title file} {
  set handle [open $file w]
  puts $handle $title
  puts $handle [format "%-12s %10s %10s %10s %10s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach check {max min} {
    set worst($check) [dict create]
    set total($check) [dict create]
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
      set clock [$end endpoint_clock]
      set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
      set slack [$end slack]
      if {![dict exists $worst($check) $name]} {
        dict set worst($check) $name $slack
        dict set total($check) $name 0.0
      }
      dict set worst($check) $name [expr {min($slack, [dict get $worst($check) $name])}]
      dict set total($check) $name [expr {[dict get $total($check) $name] + min($slack, 0.0)}]
    }
  }
  set names [lsort -unique [concat [dict keys $worst(max)] [dict keys $worst(min)]]]
  foreach name $names {
    set fields [list $name]
    foreach check {max min} {
      foreach table [list worst total] {
        set values [set ${table}($check)]
        lappend fields [expr {[dict exists $values $name] ? [sta::format_time [dict get $values $name] 3] : "-"}]
      }
    }
    set line [format "%-12s %10s %10s %10s %10s" {*}$fields]
    puts $handle $line
    puts "$stage: $line"
  }
  set electrical [dict create]
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text {report_check_types -$check -violators}
    dict set electrical $check [regexp -all -line {VIOLATED} $text]
  }
  puts $handle "Electrical violations: $electrical"
  puts "$stage: electrical violations $electrical"
  close $handle
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 2 -fields {slew cap} -digits 3 >> $file
}

# Name the clock net of a register instance
proc register_clock_net {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return "" }
  foreach pin_name {CLK A_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

# Tell whether a pin is the output of a register or an SRAM
proc is_register_output {pin} {
  if {[get_property $pin direction] ne "output"} { return 0 }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && ([$inst findITerm CLK] ne "NULL" || [$inst findITerm A_CLK] ne "NULL")}]
}

# Sort a hold endpoint into its class
# Shift paths end on the scan data pins and removal checks on the reset pins. Flop to flop paths
# are split by whether both registers hang on the same leaf net of the tree.
proc hold_class {end_name start_name} {
  if {[string first / $end_name] < 0} { return output }
  set split [string last / $end_name]
  set end_inst [string range $end_name 0 [expr {$split - 1}]]
  set end_pin [string range $end_name [expr {$split + 1}] end]
  set inst [[ord::get_db_block] findInst $end_inst]
  if {[[$inst getMaster] getName] eq $::sram_master} { return sram }
  if {$end_pin eq "SCD"} { return scan }
  if {$end_pin eq "RESET_B"} { return removal }
  if {[string first / $start_name] < 0} { return input }
  set start_inst [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
  set start_net [register_clock_net $start_inst]
  if {$start_net ne "" && $start_net eq [register_clock_net $end_inst]} { return leaf }
  return cross
}

# List the worst hold path of every endpoint as slack, skew, startpoint and class
# The path's pins run from the endpoint back through the launching register to the clock source.
proc hold_endpoints {} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set pins [[$end path] pins]
    set end_name [get_full_name [[$end vertex] pin]]
    set start_name ""
    foreach pin [lrange $pins 1 end] {
      set name [get_full_name $pin]
      if {[string first / $name] < 0 || [is_register_output $pin]} {
        set start_name $name
        break
      }
    }
    set skew [expr {[$end target_clk_delay] - [$end source_clk_latency]}]
    dict set found $end_name [list [sta::format_time [$end slack] 4] [sta::format_time $skew 4] \
        $start_name [hold_class $end_name $start_name]]
  }
  return $found
}

# Repair hold class by class, each with its own margin
# The other classes are taken out of the hold checks while one class is repaired.
proc repair_hold_by_class {stage margins} {
  set endpoints [hold_endpoints]
  set members [dict create]
  dict for {name values} $endpoints {
    dict lappend members [lindex $values 3] $name
  }
  dict for {class margin} $margins {
    if {![dict exists $members $class]} continue
    set others {}
    dict for {other names} $members {
      if {$other ne $class} {
        lappend others {*}$names
      }
    }
    set others [concat [get_pins -quiet $others] [get_ports -quiet $others]]
    set_false_path -hold -to $others
    set before [llength [get_cells -quiet hold*]]
    puts "$stage: hold repair of [llength [dict get $members $class]] $class endpoints with a margin of $margin ns"
    if {$class in $::hold_without_delay_cells} {
      set_dont_use $::delay_cells
    }
    repair_timing -hold -hold_margin $margin {*}$::repair_options
    if {$class in $::hold_without_delay_cells} {
      unset_dont_use $::delay_cells
    }
    unset_path_exceptions -hold -to $others
    puts "$stage: $class endpoints took [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers"
  }
  move_sram_hold_buffers $stage
}

# Move the hold buffers of SRAM inputs beside their pins
# Repair puts a hold buffer beside the driver, where its small output would carry the whole
# channel-long wire past the macro's slew limit. Beside the pin it drives a short stub, and the
# long wire stays with the stronger repeater before it.
proc move_sram_hold_buffers {stage} {
  set block [ord::get_db_block]
  set moved 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::sram_master} continue
    lassign [lrange [regexp -all -inline {\d+} [$macro getName]] end-1 end] stripe bank
    set group [$block findGroup channels_${stripe}_[expr {$bank < 2 ? "A" : "B"}]]
    set box [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {round(10 * [$block getDbUnitsPerMicron])}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        set buffer [$driver getInst]
        if {![$driver isOutputSignal] || ![string match hold* [$buffer getName]]} continue
        lassign [$iterm getAvgXY] - x y
        set y [expr {$y < $middle ? $y - $offset : $y + $offset}]
        if {[$buffer getGroup] ne "NULL"} {
          [$buffer getGroup] removeInst $buffer
        }
        $group addInst $buffer
        $buffer setLocation $x $y
        incr moved
      }
    }
  }
  puts "$stage: $moved hold buffers of SRAM inputs moved beside their pins"
}
