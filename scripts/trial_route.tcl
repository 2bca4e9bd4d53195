# Trial global route of the placed layout

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/route_report.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the slow corner's wire values and the routing layers as placement does
read_sdc $func_sdc
set slow_factor [dict get $capacitance_factors slow]
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [expr {[lindex $signal_wire_rc 1] * $slow_factor}]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [expr {[lindex $clock_wire_rc 1] * $slow_factor}]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the placed nets as the routing stage will
set start [clock seconds]
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build/trial_congestion.rpt
puts "trial_route: global routing took [expr {[clock seconds] - $start}] s"
set overflow [write_route_report trial_route $build/trial_route.txt]

# Write the usage of every gcell by layer
# A gcell whose centre lies on a macro is marked blocked, since the router counts the macro's
# obstructions as used tracks there.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers [lmap name $routing_layers {[ord::get_db_tech] findLayer $name}]
set macros [macro_boxes 0.0]
proc blocked {column row} {
  set x [expr {([lindex $::xs $column] + [lindex $::xs $column+1]) / 2}]
  set y [expr {([lindex $::ys $row] + [lindex $::ys $row+1]) / 2}]
  return [inside_any $x $y $::macros]
}
set handle [open $build/trial_gcells.csv w]
puts $handle "x0,y0,x1,y1,blocked,[join [lmap name $routing_layers {string cat ${name}_capacity , ${name}_usage}] ,]"
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set fields [list [lindex $xs $column] [lindex $ys $row] [lindex $xs $column+1] [lindex $ys $row+1] \
        [blocked $column $row]]
    foreach layer $layers {
      lappend fields [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
    }
    puts $handle [join $fields ,]
  }
}
close $handle
puts "trial_route: wrote $build/trial_gcells.csv"

# Sum the usage inside a box, in microns, for each layer
# Blocked gcells are left out, and the share of gcells over 90% stands for the crowded part.
proc window_usage {box} {
  lassign [lmap value $box {expr {round($value * $::dbu)}}] left bottom right top
  set result {}
  foreach layer $::layers {
    set capacity 0.0
    set usage 0.0
    set crowded 0
    set counted 0
    for {set column 0} {$column < [llength $::xs] - 1} {incr column} {
      set middle_x [expr {([lindex $::xs $column] + [lindex $::xs $column+1]) / 2}]
      if {$middle_x < $left || $middle_x >= $right} continue
      for {set row 0} {$row < [llength $::ys] - 1} {incr row} {
        set middle_y [expr {([lindex $::ys $row] + [lindex $::ys $row+1]) / 2}]
        if {$middle_y < $bottom || $middle_y >= $top || [blocked $column $row]} continue
        set free [$::grid getCapacity $layer $column $row]
        set used [$::grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $free}]
        set usage [expr {$usage + $used}]
        if {$free > 0} {
          incr counted
          if {$used > 0.9 * $free} {
            incr crowded
          }
        }
      }
    }
    lappend result [expr {$capacity ? 100.0 * $usage / $capacity : 0.0}] [expr {$counted ? 100.0 * $crowded / $counted : 0.0}]
  }
  return $result
}

# Report the channel mouths and the column gaps
# A mouth is the end of a channel with 150 um of the strip beside it.
set field_left [expr {$core_margin_x + $west_strip_width}]
set field_right [expr {$field_left + $field_width}]
set core_top [expr {$core_margin_y + $core_height}]
set channel_bottom(A) [expr {$core_top - 2 * $sram_height - $channel_width}]
set channel_bottom(B) [expr {$channel_bottom(A) - $pair_gap - 2 * $sram_height - $channel_width}]
set windows {}
foreach channel {A B} {
  set low $channel_bottom($channel)
  set high [expr {$low + $channel_width}]
  lappend windows "channel $channel west mouth" [list [expr {$field_left - 150}] $low [expr {$field_left + 150}] $high]
  lappend windows "channel $channel east mouth" [list [expr {$field_right - 150}] $low [expr {$field_right + 150}] $high]
}
for {set gap 1} {$gap < $stripes} {incr gap} {
  set right [expr {$field_left + $gap * ($sram_width + $column_gap)}]
  lappend windows "column gap $gap" [list [expr {$right - $column_gap}] [expr {$core_top - $field_height}] $right $core_top]
}
lappend windows "south band" [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $south_band_height}]]
lappend windows "west strip" [list $core_margin_x $core_margin_y $field_left $core_top]
set handle [open $build/trial_route.txt a]
puts $handle "\nUsage by window, per cent of the tracks and per cent of the gcells over 90%, macros aside"
puts $handle [format "%-22s %s" window [join [lmap name $routing_layers {format "%13s" $name}] ""]]
foreach {name box} $windows {
  set fields {}
  foreach {mean crowded} [window_usage $box] {
    lappend fields [format "%6.1f %6.1f" $mean $crowded]
  }
  set line [format "%-22s %s" $name [join $fields " "]]
  puts $handle $line
  puts "trial_route: $line"
}

# Measure the placed density of the west strip in slices from the west edge
# Each slice gives the standard-cell area over its free area, fences of other units and macros aside.
set slice 100.0
set slices [expr {int(ceil($west_strip_width / $slice))}]
for {set index 0} {$index < $slices} {incr index} {
  set area($index) 0.0
  set cells($index) 0
}
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_margin_x}]
  if {$x >= $west_strip_width} continue
  set index [expr {int($x / $slice)}]
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area($index) [expr {$area($index) + $size}]
  incr cells($index)
  set west_area [expr {$west_area + $size}]
}
puts $handle "\nPlaced density of the west strip by slice of $slice um from the west core edge"
puts $handle [format "%-16s %8s %12s %9s" slice cells "area um2" density]
set running 0.0
set reach ""
for {set index 0} {$index < $slices} {incr index} {
  set width [expr {min($slice, $west_strip_width - $index * $slice)}]
  set density [expr {$area($index) / ($width * $core_height)}]
  set running [expr {$running + $area($index)}]
  if {$reach eq "" && $running >= 0.95 * $west_area} {
    set reach [expr {$index * $slice + $width}]
  }
  set line [format "%6.0f to %6.0f %8d %12.0f %8.1f%%" [expr {$index * $slice}] [expr {$index * $slice + $width}] \
      $cells($index) $area($index) [expr {100 * $density}]]
  puts $handle $line
  puts "trial_route: $line"
}
set line [format "west strip: %.0f um2 of cells over %.2f x %.2f um, %.1f%%, 95%% of the area within %.0f um of the west edge" \
    $west_area $west_strip_width $core_height [expr {100 * $west_area / ($west_strip_width * $core_height)}] $reach]
puts $handle $line
puts "trial_route: $line"

# Time the global routes at the slow corner, ideal clocks
# The SRAM reads bind first, so the worst path past them is given as well.
estimate_parasitics -global_routing
set worst_other ""
set lowest 1e9
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set name [get_full_name [[$end vertex] pin]]
  if {[string match stripes*read_data* $name] || [$end slack] >= $lowest} continue
  set lowest [$end slack]
  set worst_other "[sta::format_time [$end slack] 3] ns at $name"
}
set line [format "setup WNS %.3f ns, TNS %.3f ns, worst past the SRAM reads %s" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] $worst_other]
puts $handle "\n$line"
puts "trial_route: $line"
close $handle
puts "trial_route: wrote $build/trial_route.txt, overflow $overflow"
