# Routing report

# Sum the overflow of each routing layer over the gcell grid
proc layer_overflow {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "route_report: the design has no global routing grid"
  }
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set result {}
  foreach name $::routing_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set capacity 0.0
    set usage 0.0
    set overflow 0.0
    set crowded 0
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set free [$grid getCapacity $layer $column $row]
        set used [$grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $free}]
        set usage [expr {$usage + $used}]
        if {$used > $free} {
          set overflow [expr {$overflow + $used - $free}]
          incr crowded
        }
      }
    }
    lappend result [list $name $capacity $usage $overflow $crowded]
  }
  return $result
}

# Tell whether a net's guides or wires touch a pin
proc reaches_pin {net iterm} {
  set pin [$iterm getBBox]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] >= [$pin xMin] && [$shape xMin] <= [$pin xMax] &&
          [$shape yMax] >= [$pin yMin] && [$shape yMin] <= [$pin yMax]} {
        return 1
      }
    }
    return 0
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] >= [$pin xMin] && [$box xMin] <= [$pin xMax] &&
        [$box yMax] >= [$pin yMin] && [$box yMin] <= [$pin yMax]} {
      return 1
    }
  }
  return 0
}

# Check that every connected SRAM signal pin is reached by its net
proc sram_pins {} {
  set block [ord::get_db_block]
  set connected 0
  set reached 0
  set missing {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr connected
      if {[reaches_pin $net $iterm]} {
        incr reached
      } else {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $connected $reached $missing]
}

# Write overflow by layer and the SRAM pin count, and return the total overflow
proc write_route_report {stage file} {
  set handle [open $file w]
  puts $handle "Routing resources by layer after $stage (tracks over all gcells)"
  puts $handle [format "%-8s %12s %12s %8s %10s %8s" layer capacity usage "use %" overflow gcells]
  set total 0.0
  foreach entry [layer_overflow] {
    lassign $entry name capacity usage overflow crowded
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    set line [format "%-8s %12.0f %12.0f %8.1f %10.0f %8d" $name $capacity $usage $share $overflow $crowded]
    puts $handle $line
    puts "$stage: $line"
    set total [expr {$total + $overflow}]
  }
  lassign [sram_pins] connected reached missing
  set line "SRAM signal pins: $connected connected, $reached reached by their nets"
  puts $handle "\n$line"
  puts "$stage: $line"
  foreach name [lrange $missing 0 19] {
    puts $handle "  not reached: $name"
  }
  close $handle
  if {[llength $missing] > 0} {
    error "$stage: [llength $missing] SRAM pins are not reached, such as [lindex $missing 0]"
  }
  return $total
}
