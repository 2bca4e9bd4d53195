# Capture reset tree

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $func_sdc
set_estimate_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Tell buffers and inverters apart from logic
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the synchronized reset below the synchronizer
# The walk goes down from the last stage through buffers and inverters to the first cell of logic,
# the bypass multiplexer, whose output is the root of the tree.
set stage ""
foreach inst [$block getInsts] {
  if {[string match $reset_tree_source [$inst getName]]} {
    set stage $inst
  }
}
if {$stage eq ""} {
  error "reset_tree: no cell matches $reset_tree_source"
}
set net [[$stage findITerm Q] getNet]
set root ""
for {set depth 0} {$depth < 8 && $root eq ""} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[repeater_kind $inst] ne ""} {
      set next [[$inst getFirstOutput] getNet]
    } else {
      set root [[$inst getFirstOutput] getNet]
    }
  }
  if {$next eq ""} break
  set net $next
}
if {$root eq "" || $root eq "NULL"} {
  error "reset_tree: no logic below [$stage getName]"
}
set root_driver [net_driver $root]
puts "reset_tree: the capture reset starts at [$root getName], driven by [$root_driver getName] ([[$root_driver getMaster] getName])"

# Collect the sinks below the root with their polarity
# Each sink keeps the number of inversions on its way from the root, so the tree gives it the
# same signal.
set sinks {}
set repeaters {}
set queue [list [list $root 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parity
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [repeater_kind $inst]
    if {$kind ne "" && ![$inst isDoNotTouch]} {
      lappend repeaters $inst
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
      }
    } else {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $x $y $iterm $parity]
    }
  }
  if {[llength [$net getBTerms]]} {
    error "reset_tree: the reset net [$net getName] reaches a port"
  }
}
set sink_count(0) 0
set sink_count(1) 0
foreach sink $sinks {
  incr sink_count([lindex $sink 3])
}
puts "reset_tree: [llength $sinks] sinks ($sink_count(0) true, $sink_count(1) inverted) behind [llength $repeaters] buffers and inverters"

# Take the repeaters out
foreach sink $sinks {
  [lindex $sink 2] disconnect
}
foreach inst $repeaters {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $root} {
    odb::dbNet_destroy $output
  }
}

# Split loads into clusters of nearby loads
# Each split halves the loads across the longer side of their bounding box, until a cluster is
# small enough for one driver.
proc clusters_of {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters_of [lrange $sorted 0 [expr {$half - 1}]] $size] \
      [clusters_of [lrange $sorted $half end] $size]]
}

# Place a new cell on the nearest row, in the fence that it lands in
proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set row_height [$master getHeight]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {($y / $row_height) * $row_height}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Build one tree, level by level from the loads
# The leaf level drives the reset pins, and every higher level drives the cells of the level
# below.
proc build_levels {loads prefix first_level {least_levels 0}} {
  set level $first_level
  set cells 0
  while {[llength $loads] > $::reset_tree_fanout || $level - $first_level < $least_levels} {
    set next {}
    set index 0
    set master [lindex $::reset_tree_buffers [expr {min($level, [llength $::reset_tree_buffers] - 1)}]]
    foreach cluster [clusters_of $loads $::reset_tree_fanout] {
      set sum_x 0
      set sum_y 0
      foreach load $cluster {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      set buffer [new_cell $master "${prefix}_${level}_$index" $x $y]
      set net [odb::dbNet_create [ord::get_db_block] "${prefix}_${level}_${index}_net"]
      [$buffer findITerm X] connect $net
      foreach load $cluster {
        [lindex $load 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr cells
    }
    puts "reset_tree: $prefix level $level, $index $master"
    set loads $next
    incr level
  }
  return [list $loads $level $cells]
}

# Build each fence's branch and lay a line of repeaters to it
# A branch stays inside its fence and ends in one buffer however few its pins, and the line from
# the root reaches it along the south band and up its column, with no repeater on a macro. Every
# branch then sees a few hundred picoseconds of local tree behind the time of flight from the root.
proc build_tree {sinks prefix root_net root_x root_y} {
  set by_fence [dict create]
  foreach sink $sinks {
    set group [[[lindex $sink 2] getInst] getGroup]
    dict lappend by_fence [expr {$group eq "NULL" ? "south" : [$group getName]}] $sink
  }
  set cells 0
  set depth 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blocked [macro_boxes $::macro_halo]
  dict for {fence loads} $by_fence {
    lassign [build_levels $loads "${prefix}_$fence" 0 1] tops levels fence_cells
    while {[llength $tops] > 1} {
      lassign [build_levels $tops "${prefix}_$fence" $levels 1] tops levels more_cells
      incr fence_cells $more_cells
    }
    lassign [lindex $tops 0] top_x top_y top_input
    lassign [lay_repeaters $root_net $root_x $root_y $top_x $top_y $root_y \
        [expr {round($::reset_tree_spacing * $dbu)}] $::reset_tree_repeater "${prefix}_${fence}_line" \
        SIGNAL $blocked] line_net line_cells
    $top_input connect $line_net
    incr cells [expr {$fence_cells + $line_cells}]
    set depth [expr {max($depth, $levels)}]
    puts "reset_tree: $prefix $fence, [llength $loads] pins, $levels levels, $line_cells repeaters on the line"
  }
  return [list $depth $cells]
}

# Build the true and the inverted tree
lassign [$root_driver getLocation] root_x root_y
set total_cells 0
set depths {}
foreach parity {0 1} prefix {reset_tree reset_tree_inverted} {
  set loads {}
  foreach sink $sinks {
    if {[lindex $sink 3] == $parity} {
      lappend loads [lrange $sink 0 2]
    }
  }
  if {[llength $loads] == 0} continue
  set top_net $root
  if {$parity} {
    set inverter [new_cell $reset_tree_inverter "${prefix}_root" $root_x $root_y]
    set top_net [odb::dbNet_create $block "${prefix}_root_net"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $top_net
    incr total_cells
  }
  lassign [build_tree $loads $prefix $top_net $root_x $root_y] levels cells
  incr total_cells $cells
  lappend depths $levels
}
puts "reset_tree: $total_cells cells in trees of [join $depths { and }] levels"

# Legalize, then repair the long top wires
# The tree's cells keep their size, because repair would rather shrink them and string buffers
# along the wires, which brings back the chain.
adopt_region_cells reset_tree
pad_spare_cells reset_tree
detailed_placement
set_dont_touch [get_cells {reset_tree_*}]
hold_spare_flops 1
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
hold_spare_flops 0
adopt_region_cells reset_tree
detailed_placement
check_placement -verbose
global_connect
check_supplies reset_tree

# Report the arrival of the reset at its pins, ideal clocks, slow corner
estimate_parasitics -placement
set arrivals {}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival < 1e10} {
    lappend arrivals $arrival
  }
}
set handle [open $build/reset_tree.txt w]
puts $handle "Capture reset tree, slow corner, ideal clocks, estimated wires"
puts $handle [format "root            %s" [$root getName]]
puts $handle [format "sinks           %d (%d true, %d inverted)" [llength $sinks] $sink_count(0) $sink_count(1)]
puts $handle [format "repeaters       %d taken out, %d placed in trees of %s levels" [llength $repeaters] $total_cells [join $depths { and }]]
puts $handle [format "arrival         %.3f to %.3f ns after the clock edge, over %d pins" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $handle
puts "reset_tree: [llength $arrivals] pins timed, arrival [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"

write_db $build/reset.odb
write_def $build/reset.def
puts "reset_tree: written $build/reset.odb"
