# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

# Find the centre of the cells that match a list of patterns
proc cells_centre {patterns {group ""}} {
  set xs 0
  set ys 0
  set count 0
  foreach inst [$::block getInsts] {
    if {$group ne "" && ([$inst getGroup] eq "NULL" || [[$inst getGroup] getName] ne $group)} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}

# Find the fence whose box holds a point
proc fence_at {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return "NULL"
}

# Move a point into the nearest box of a fence, clear of its edges
proc clamp_to_fence {point name} {
  lassign $point x y
  set inset [expr {round(15 * [$::block getDbUnitsPerMicron])}]
  set best ""
  set best_distance 1e18
  foreach box [[$::block findRegion $name] getBoundaries] {
    set left [expr {[$box xMin] + $inset}]
    set right [expr {[$box xMax] - $inset}]
    set bottom [expr {[$box yMin] + $inset}]
    set top [expr {[$box yMax] - $inset}]
    set cx [expr {min(max($x, $left), $right)}]
    set cy [expr {min(max($y, $bottom), $top)}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [list $cx $cy]
      set best_distance $distance
    }
  }
  return $best
}

# Island sites
# West and east islands sit among the units they serve, channel islands beside each stripe's
# select logic and each channel's read chain, and the south band repeats across the die.
set islands {}
dict for {name patterns} $spare_west_islands {
  set mix [dict merge $spare_mix_logic [expr {[dict exists $spare_mix_changes $name] ? [dict get $spare_mix_changes $name] : {}}]]
  lappend islands [list $name west $mix capture_clk {*}[clamp_to_fence [cells_centre $patterns] west]]
}

# The select logic of a stripe is fenced into channel A, and its island goes into whichever channel of
# the stripe lies nearer the logic's centre
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set centre [cells_centre [list [format {stripes\\\[%d\\\].select.*} $stripe]]]
  set site [clamp_to_fence $centre channels_${stripe}_A]
  set other [clamp_to_fence $centre channels_${stripe}_B]
  if {abs([lindex $other 1] - [lindex $centre 1]) < abs([lindex $site 1] - [lindex $centre 1])} {
    set site $other
  }
  lappend islands [list select$stripe channel $spare_mix_logic capture_clk {*}$site]
  foreach channel {A B} {
    lappend islands [list read$stripe$channel channel $spare_mix_logic capture_clk \
        {*}[cells_centre [list [format {stripes\\\[%d\\\].bank*.read_data*} $stripe]] channels_${stripe}_$channel]]
  }
}
set south_y [expr {$core_y + round($spare_south_y * $dbu)}]
set pitch [expr {round($spare_south_pitch * $dbu)}]
set count [expr {int($core_width / $spare_south_pitch)}]
for {set index 0} {$index < $count} {incr index} {
  lappend islands [list south$index south $spare_mix_repeat capture_clk \
      [expr {$core_x + $pitch / 2 + $index * $pitch}] $south_y]
}
dict for {name entry} $spare_east_islands {
  lassign $entry clock patterns
  lappend islands [list $name east $spare_mix_logic $clock {*}[clamp_to_fence [cells_centre $patterns] east]]
}

# Tie a pin to a shared tie of the island
# Each tie serves up to the kit's fanout limit, as the SRAM ties do.
proc spare_tie {island level iterm x y} {
  global spare_ties spare_tie_count spare_tie_nets
  set key "$island $level"
  if {![info exists spare_ties($key)] || [lindex $spare_ties($key) 1] >= $::tie_fanout} {
    set name "spare_tie_$spare_tie_count"
    incr spare_tie_count
    set master [$::db findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_level"]
    [$tie getFirstOutput] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    lappend spare_tie_nets $net
    set spare_ties($key) [list $net 0 $tie]
  }
  lassign $spare_ties($key) net used tie
  $iterm connect $net
  set spare_ties($key) [list $net [expr {$used + 1}] $tie]
  return $tie
}
set spare_tie_count 0
set spare_tie_nets {}

# Build each island in a block of rows around its site
set row [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set scan_enable [$block findNet scan_en]
set spare_area 0.0
set spare_cells 0
set spare_flops 0
set report {}
foreach island $islands {
  lassign $island name kind mix clock x y
  set group [fence_at $x $y]
  set clock_net [[$block findBTerm $clock] getNet]
  set members {}
  dict for {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set short [string range $master_name 7 end]
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $master "spare_${name}_${short}_$index"]
    }
  }

  # Lay the cells out in rows, left to right from the site
  # Legalizing adds each cell's padding, so an island whose padded rows would pass 56 um takes a
  # third row.
  set width 0
  foreach member $members {
    incr width [[lindex $member 0] getWidth]
  }
  set padded [expr {$width + [llength $members] * 2 * $spare_padding * $site}]
  set rows [expr {$padded / 2 > round(56 * $dbu) ? 3 : 2}]
  set half [expr {($width + $rows - 1) / $rows}]
  set left [expr {(($x - $half / 2 - $core_x) / $site) * $site + $core_x}]
  set bottom [expr {(($y - $core_y) / $row) * $row + $core_y}]

  # Clear the island's rows of placed cells
  # The placer packs a unit's centre densely, and legalizing the island into full rows scattered
  # it over 60 um and more, so the cells that lie where the island and its ties go move a row
  # below or above them. The ties take the row above the island's.
  set clear_right [expr {$left + $half + 4 * $site}]
  set cleared 0
  foreach other [$block getInsts] {
    if {[$other isFixed] || [[$other getMaster] isBlock]} continue
    lassign [$other getLocation] other_x other_y
    set other_right [expr {$other_x + [[$other getMaster] getWidth]}]
    if {$other_right <= $left || $other_x >= $clear_right || $other_y < $bottom || $other_y >= $bottom + ($rows + 1) * $row} continue
    $other setLocation $other_x [expr {$other_y < $bottom + $row ? $bottom - $row : $bottom + ($rows + 1) * $row}]
    incr cleared
  }

  set cursor 0
  set island_ties {}
  foreach member $members {
    lassign $member master inst_name
    set inst [odb::dbInst_create $block $master $inst_name]
    set level [expr {min($rows - 1, $cursor / $half)}]
    set offset [expr {$cursor - $level * $half}]
    $inst setLocation [expr {$left + $offset}] [expr {$bottom + $level * $row}]
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_cells

    # Tie the inputs low, and a flop's reset high
    # Spare flops stay free of dont_touch, because the tree builder stops on such a sink. Their
    # scan data is stitched with the chains of their domain.
    set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$is_flop && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$is_flop && $pin eq "SCE"} {
        $iterm connect $scan_enable
      } elseif {$is_flop && $pin eq "SCD"} {
        continue
      } else {
        set tie [spare_tie $name [expr {$is_flop && $pin eq "RESET_B"}] $iterm \
            [expr {$left + $spare_tie_count % 8 * 4 * $site}] [expr {$bottom + $rows * $row}]]
        dict set island_ties [$tie getName] $tie
      }
    }
    if {$is_flop} {
      incr spare_flops
    } else {
      $inst setDoNotTouch 1
    }
  }

  # Put the ties into the island's fence
  dict for {tie_name tie} $island_ties {
    if {$group ne "NULL" && [$tie getGroup] eq "NULL"} {
      $group addInst $tie
    }
    set master [$tie getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_cells
  }
  lappend report [format "%-10s %-8s %-12s %4d cells at %8.2f %8.2f um, %d cells moved aside" $name $kind \
      [expr {$group eq "NULL" ? "-" : [$group getName]}] [expr {[llength $members] + [dict size $island_ties]}] \
      [expr {($x - $core_x) / double($dbu)}] [expr {($y - $core_y) / double($dbu)}] $cleared]
}
foreach net $spare_tie_nets {
  $net setDoNotTouch 1
}
foreach line $report {
  puts "spares: $line"
}
puts [format "spares: %d islands, %d cells with %d ties, %d flops, %.0f um2" \
    [llength $islands] $spare_cells $spare_tie_count $spare_flops $spare_area]
