# Capture clock trunks

# Sort the root's sinks by region
# A sink's region is its fence, and the unfenced cells of the south band form one more.
set trunk_clock_net [[$block findBTerm $trunk_clock] getNet]
set trunk_sinks [dict create]
foreach iterm [$trunk_clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set group [[$iterm getInst] getGroup]
  dict lappend trunk_sinks [expr {$group eq "NULL" ? "south" : [$group getName]}] $iterm
}
set port_bbox [[lindex [$trunk_clock_net getBTerms] 0] getBBox]
set port_x [expr {([$port_bbox xMin] + [$port_bbox xMax]) / 2}]
set port_y [expr {([$port_bbox yMin] + [$port_bbox yMax]) / 2}]

# Lay each trunk from the port
# The trunk runs along the south band to the region's column and then up, with a buffer every
# trunk spacing and none on a macro. Its last buffer drives the region's net.
set blocked [macro_boxes $macro_halo]
set lane_y [expr {$port_y + round($trunk_lane_height * $dbu)}]
set root_master [[ord::get_db] findMaster $trunk_buffer]
set root_buffer [odb::dbInst_create $block $root_master clock_trunk_root]
$root_buffer setLocation [expr {$port_x - [$root_master getWidth] / 2}] [expr {$lane_y - $lane_y % round($row_height * $dbu)}]
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $trunk_clock_net
set trunk_root_net [odb::dbNet_create $block clock_trunk_root]
$trunk_root_net setSigType CLOCK
[$root_buffer findITerm X] connect $trunk_root_net
set trunk_nets {}
set trunk_ends [dict create]
dict for {region iterms} $trunk_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {$sum_x / [llength $iterms]}]
  set end_y [expr {$sum_y / [llength $iterms]}]
  lassign [lay_repeaters $trunk_root_net $port_x $lane_y $end_x $end_y $lane_y \
      [expr {round($trunk_spacing * $dbu)}] $trunk_buffer "clock_trunk_$region" CLOCK $blocked] driving index
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $driving
  }
  lappend trunk_nets [$driving getName]
  dict set trunk_ends $region [list $driving $index [llength $iterms]]
  puts "cts: trunk to $region, $index buffers, [llength $iterms] sinks"
}

# List the gated clock nets, which the tree builder only builds on when they are named
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets [$net getName]
  }
}

# Delay the earlier regions to the latest one
# Each region's tree is built on its own, so the regions' mean register latencies differ. Buffers
# added at the end of an earlier trunk bring each region within the tolerance of the latest.
proc region_latencies {} {
  set sums [dict create]
  foreach pin [all_registers -clock $::trunk_clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] getName] in [concat $::sram_master $::clock_gate_cells]} continue
    set group [$inst getGroup]
    set region [expr {$group eq "NULL" ? "south" : [$group getName]}]
    dict lappend sums $region [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {region values} $sums {
    dict set means $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc delay_trunk {region count} {
  global block trunk_ends
  set trunk_master [[ord::get_db] findMaster $::trunk_buffer]
  lassign [dict get $trunk_ends $region] net stages sinks
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] x y
  set output [$driver findITerm X]
  $output disconnect
  set driving [odb::dbNet_create $block "clock_trunk_${region}_delay_$stages"]
  $driving setSigType CLOCK
  $output connect $driving
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_trunk_${region}_$stages"
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driving
    incr stages
    if {$index == $count - 1} {
      [$buffer findITerm X] connect $net
    } else {
      set driving [odb::dbNet_create $block $name]
      $driving setSigType CLOCK
      [$buffer findITerm X] connect $driving
    }
  }
  dict set trunk_ends $region [list $net $stages $sinks]
}
