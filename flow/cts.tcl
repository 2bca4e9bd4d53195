# Capture engine clock trees

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $build/reset.odb
set block [ord::get_db_block]
read_sdc $func_sdc

set_estimate_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Take the SRAM clock pins off the tree
# The SRAMs sample their inputs about 1 ns after the clock edge at the slow corner, so they are
# clocked ahead of the registers from a branch of their own, hung on the tree after it is built.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm A_CLK]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the tree"

# Split the wide clock gates into copies beside their registers
# A gate of 64 or 256 registers needs three buffer levels below it, and the tree builder then
# lengthens every other branch to match, which moves the mean register arrival. A gate of more than
# one leaf cluster is split into copies of one cluster each, at the middle of its registers, so a
# gated branch is a leaf with the gate ahead of its buffer. Each copy shares the gate's enable. The
# gate and its copies take their test enable from the scan enable branch of their own registers,
# because repair does not see the slew of scan_en, which the constraints hold constant.
proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {([llength $sinks] + $size - 1) / $size}]
  set half [expr {(($groups + 1) / 2) * [llength $sinks] / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_sinks [lrange $sorted $half end] $size]]
}

# Put a gate on the register nearest the middle of its group, which lies in a row clear of the macros
proc place_at_middle {inst members} {
  set x 0
  set y 0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  set count [llength $members]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set nearest [lindex $members 0]
  foreach member $members {
    if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <
        abs([lindex $nearest 1] - $x) + abs([lindex $nearest 2] - $y)} {
      set nearest $member
    }
  }
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  $inst setPlacementStatus PLACED
}

# Connect a gate's test enable to the scan enable branch of its first register that has one
proc take_scan_enable {inst members} {
  foreach member $members {
    set scan_pin [[[lindex $member 0] getInst] findITerm SCE]
    if {$scan_pin ne "NULL" && [$scan_pin getNet] ne "NULL"} {
      set gate_pin [$inst findITerm SCE]
      $gate_pin disconnect
      $gate_pin connect [$scan_pin getNet]
      return
    }
  }
}

set gate_copies 0
set gates_split 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {[$master getName] ni $clock_gate_cells} continue
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $clock_gate_sinks} continue
  set groups [split_sinks $sinks $clock_gate_sinks]
  place_at_middle $gate [lindex $groups 0]
  take_scan_enable $gate [lindex $groups 0]
  set copy 0
  foreach members [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy$copy"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    take_scan_enable $clone $members
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $clone $members
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $clone
    }
    incr gate_copies
  }
  incr gates_split
}
puts "cts: $gates_split clock gates split into $gate_copies more copies of at most $clock_gate_sinks registers"
detailed_placement

# Build the trees with the fences lifted
set start [clock seconds]
set fences [lift_regions cts]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size
restore_regions cts $fences
adopt_region_cells cts
puts "cts: tree synthesis took [expr {[clock seconds] - $start}] s"

# Size the buffers of the gated leaves
# A sg13g2_buf_16 behind a clock gate drives only the gate's eight registers, and its input slows
# the gate's output, so it makes way for the level's gated leaf buffer.
if {$gated_leaf_buffer ne ""} {
  set resized 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ni $clock_gate_cells} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
        replace_cell [$inst getName] $gated_leaf_buffer
        incr resized
      }
    }
  }
  puts "cts: $resized gated leaf buffers made $gated_leaf_buffer"
}

# Legalize the clock buffers
pad_spare_cells cts
detailed_placement
estimate_parasitics -placement

# Trim each clock at its port
dict for {clock master} $clock_tree_trim {
  insert_buffer -buffer_cell $master -load_pins [list clkbuf_0_$clock/A] -buffer_name clock_trim_$clock \
      -net_name clock_trim_$clock
}
detailed_placement
estimate_parasitics -placement

# Find the mean register latency of each clock
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in [concat $::sram_master $::clock_gate_cells]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# List the ungated nets of a tree with their driver's arrival
# Each entry holds the net, its arrival, its load count and the driver location.
proc tree_taps {root_net} {
  set taps {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $::cts_buffers [[$inst getMaster] getName]] < 0} continue
      if {[string match sram_clock_* [$inst getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      lassign [$inst getLocation] x y
      set loads [expr {[llength [$output getITerms]] - 1}]
      foreach load [$output getITerms] {
        if {[string match sram_clock_* [[$load getInst] getName]]} {
          set loads $::cts_cluster_size
        }
      }
      lappend taps [list $output [get_property $pin arrival_max_rise] $loads $x $y]
      lappend queue $output
    }
  }
  return $taps
}

# Measure the wire from a tap to a point in a channel, in millimetres
# The SRAMs close every vertical layer, so a wire that changes rows of the field climbs in a
# strip or a column gap, whichever makes the shortest way.
proc branch_distance {tap_x tap_y x y} {
  if {abs($tap_y - $y) < $::channel_width * $::dbu / 2} {
    return [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / (1000.0 * $::dbu)}]
  }
  set shortest 1e9
  foreach passage $::passages {
    set length [expr {abs($tap_x - $passage) + abs($passage - $x) + abs($tap_y - $y)}]
    set shortest [expr {min($shortest, $length)}]
  }
  return [expr {$shortest / (1000.0 * $::dbu)}]
}

# Pick the tap whose estimated arrival at a point comes nearest the target
# The estimate adds the two branch buffers, a wire delay per millimetre and the error of the last
# pass to the tap's arrival, and a nearer tap wins between taps of about the same arrival.
proc pick_tap {taps x y target correction shared} {
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival loads tap_x tap_y
    if {$loads >= $::cts_cluster_size} continue
    set distance [branch_distance $tap_x $tap_y $x $y]
    if {$distance > $::sram_clock_reach} continue
    set estimate [expr {$arrival + 0.35 + 0.25 * $distance + $correction}]
    set cost [expr {abs($estimate - $target) + 0.1 * $distance}]
    if {[lsearch -exact $shared [$net getName]] < 0} {
      set cost [expr {$cost + $::sram_unshared_penalty}]
    }
    if {$cost < $best_cost} {
      set best [list $net $arrival $estimate $tap_x $tap_y]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no tap of the tree within reach of $x $y"
  }
  return $best
}

# Find a bank's instance path from its macro's (stripes[s].bank{b}.memory.macro)
proc bank_path {macro_name} {
  if {![regexp {^(.*\.bank\d+\.)} $macro_name - prefix]} {
    error "cts: no bank in the path of $macro_name"
  }
  return $prefix
}

# List the clock nets above a bank's read registers
# A tap on this path shares its clock with the read registers, and the derate then charges only the
# branch and the leaves below the tap on the read path. The read registers sit behind clock gates,
# so the path goes on above a gate from its clock pin where the level searches through gates.
proc read_clock_path {macro_name} {
  set prefix [bank_path $macro_name]
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![string match *read_data* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      lappend nets [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {$master in $::cts_buffers} {
        set net [[$driver findITerm A] getNet]
      } elseif {$master in $::clock_gate_cells && $::sram_taps_through_gates} {
        set net [[$driver findITerm CLK] getNet]
      } else {
        break
      }
    }
  }
  return [lsort -unique $nets]
}

# Hang each facing SRAM pair on a branch of its own
# A pair shares a channel and its clock pins face each other across it, so one buffer in the
# middle of the channel drives both. A head buffer beside the tap drives the long wire, so the
# registers below the tap hardly feel the branch. Each branch is moved up or down the tree until
# the pins arrive within 50 ps of the target, and a second round corrects what later branches
# changed.
set dbu [$block getDbUnitsPerMicron]
set field_left [expr {$core_margin_x + $west_strip_width}]
set passages [list [expr {round(($field_left - $macro_halo) * $dbu)}]]
for {set stripe 1} {$stripe < $stripes} {incr stripe} {
  set gap_middle [expr {$field_left + $stripe * ($sram_width + $column_gap) - $column_gap / 2}]
  lappend passages [expr {round($gap_middle * $dbu)}]
}
lappend passages [expr {round(($field_left + $field_width + $macro_halo) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
proc branch_buffer {name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $inst setLocation [expr {$x - [$::buffer_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}
set pairs [dict create]
foreach name [lsort [dict keys $sram_clocks]] {
  lassign [lrange [regexp -all -inline {\d+} $name] end-1 end] stripe bank
  dict lappend pairs "$stripe [expr {$bank / 2}]" $name
}
set branches [dict create]
dict for {key members} $pairs {
  lassign $key stripe channel
  set clock_net [$block findNet [dict get $sram_clocks [lindex $members 0]]]
  set port [[lindex [$clock_net getBTerms] 0] getName]
  set clock ""
  foreach candidate [all_clocks] {
    if {[get_full_name [get_property $candidate sources]] eq $port} {
      set clock [get_name $candidate]
    }
  }
  set target [expr {[mean_latency $clock] - $sram_clock_advance}]
  set sum_y 0
  set pins {}
  foreach name $members {
    set pin [[$block findInst $name] findITerm A_CLK]
    lassign [$pin getAvgXY] - pin_x pin_y
    set sum_y [expr {$sum_y + $pin_y}]
    lappend pins $pin
  }
  set x $pin_x
  set y [expr {round($sum_y / [llength $pins])}]
  set buffer [branch_buffer "sram_clock_buffer_${stripe}_$channel" $x $y]
  set head [branch_buffer "sram_clock_head_${stripe}_$channel" $x $y]
  set branch [odb::dbNet_create $block "sram_clock_${stripe}_$channel"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach pin $pins {
    $pin connect $branch
  }
  set trunk [odb::dbNet_create $block "sram_clock_trunk_${stripe}_$channel"]
  $trunk setSigType CLOCK
  [$head findITerm X] connect $trunk
  [$buffer findITerm A] connect $trunk
  set shared {}
  foreach name $members {
    lappend shared {*}[read_clock_path $name]
  }
  dict set branches $key [list $head $buffer $clock_net $target $x $y $members [lsort -unique $shared]]
}

# Arrival of the latest SRAM clock pin of a pair
proc pair_arrival {members} {
  set arrival 0.0
  foreach name $members {
    set arrival [expr {max($arrival, [get_property [get_pins "$name/A_CLK"] arrival_max_rise])}]
  }
  return $arrival
}

# Hang a head buffer on a tap, beside the tap's driver
proc hang_head {head tap tap_x tap_y} {
  set input [$head findITerm A]
  $input disconnect
  $input connect $tap
  $head setLocation $tap_x $tap_y
}

for {set round 1} {$round <= 2} {incr round} {
  dict for {key branch} $branches {
    lassign $branch head buffer clock_net target x y members shared
    set best ""
    if {[[$head findITerm A] getNet] ne "NULL"} {
      estimate_parasitics -placement
      lassign [$head getLocation] head_x head_y
      set best [list [[$head findITerm A] getNet] [pair_arrival $members] $head_x $head_y]
      if {abs([lindex $best 1] - $target) <= 0.05} continue
    }
    set correction 0.0
    for {set pass 1} {$pass <= 4} {incr pass} {
      lassign [pick_tap [tree_taps $clock_net] $x $y $target $correction $shared] tap - estimate tap_x tap_y
      hang_head $head $tap $tap_x $tap_y
      estimate_parasitics -placement
      set arrival [pair_arrival $members]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $tap $arrival $tap_x $tap_y]
      }
      if {abs($arrival - $target) <= 0.05} break
      set correction [expr {$correction + $arrival - $estimate}]
    }
    lassign $best tap - tap_x tap_y
    hang_head $head $tap $tap_x $tap_y
  }
}

# Report the branches and keep repairs off them
estimate_parasitics -placement
set branch_report {}
dict for {key branch} $branches {
  lassign $key stripe channel
  lassign $branch head buffer clock_net target x y members shared
  set tap [[$head findITerm A] getNet]
  set line [format "stripe %d channel %s: tap %s%s, SRAM clock at %.3f ns, target %.3f ns" \
      $stripe [lindex {A B} $channel] [$tap getName] \
      [expr {[lsearch -exact $shared [$tap getName]] >= 0 ? " (above the read registers)" : ""}] \
      [pair_arrival $members] $target]
  lappend branch_report $line
  puts "cts: $line"
  foreach inst [list $head $buffer] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm X] getNet] getName]]
  }
}
adopt_region_cells cts
detailed_placement

# Hold the port registers at the mean latency at both corners
# The port budgets count from the mean register latency, so a port register that the tree clocks
# late loses that much hold and one clocked early loses setup. Each leaf buffer of port registers
# that lies off the mean at either corner is hung on the tap that brings it nearest, and kept there
# only if it gains. A leaf held at the mean at the slow corner alone sat 0.17 ns early at the fast
# one in release 1.1, and hold repair then slowed trigger_out by 0.78 ns at the slow corner.
source $project/scripts/clock_report.tcl
proc leaf_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc fast_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    lassign [edge_arrival $pin $clock fast] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc leaf_deviation {pins clock mean fast_mean} {
  return [expr {max(abs([leaf_arrival $pins] - $mean), abs([fast_arrival $pins $clock] - $fast_mean))}]
}
# Find the top of the buffered tree above a net, at the port or at a clock gate
# A leaf may only move within its own gated branch, or its registers would lose their clock gate.
proc branch_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::cts_buffers} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "cts: no end to the buffers above [$net getName]"
}
set moved_leaves 0
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set mean [mean_latency $clock]
  set fast_mean [fast_arrival [register_clock_pins $clock] $clock]
  set leaves [dict create]
  foreach pin [port_registers $clock] {
    set net [[[$block findInst [get_full_name [$pin instance]]] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $cts_buffers} continue
    dict lappend leaves [$driver getName] $pin
  }
  dict for {name pins} $leaves {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set before [leaf_arrival $pins]
    set deviation [leaf_deviation $pins $clock $mean $fast_mean]
    if {$deviation <= $port_latency_tolerance} continue
    set best [list [$input getNet] $before $deviation]
    set branch [branch_root [$input getNet]]
    set leaf_delay [expr {$before - [get_property [get_pins $name/A] arrival_max_rise]}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set correction 0.0
    for {set pass 1} {$pass <= 3} {incr pass} {
      set choice ""
      set lowest 1e9
      foreach tap [tree_taps $branch] {
        lassign $tap net arrival loads tap_x tap_y
        if {$loads >= $cts_cluster_size || $net eq [[$leaf getFirstOutput] getNet]} continue
        set distance [expr {(abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y)) / (1000.0 * $dbu)}]
        if {$distance > 1.0} continue
        set estimate [expr {$arrival + $leaf_delay + 0.25 * $distance + $correction}]
        set cost [expr {abs($estimate - $mean) + 0.1 * $distance}]
        if {$cost < $lowest} {
          set choice [list $net $estimate]
          set lowest $cost
        }
      }
      if {$choice eq ""} break
      $input disconnect
      $input connect [lindex $choice 0]
      estimate_parasitics -placement
      set arrival [leaf_arrival $pins]
      set now [leaf_deviation $pins $clock $mean $fast_mean]
      if {$now < [lindex $best 2]} {
        set best [list [lindex $choice 0] $arrival $now]
      }
      if {$now <= $port_latency_tolerance} break
      set correction [expr {$correction + $arrival - [lindex $choice 1]}]
    }
    $input disconnect
    $input connect [lindex $best 0]
    if {[lindex $best 1] != $before} {
      incr moved_leaves
    }
    puts [format "cts: %s leaf %s of %d port registers from %.3f to %.3f ns, mean %.3f ns, off by %.3f ns at worst" \
        $clock $name [llength $pins] $before [lindex $best 1] $mean [lindex $best 2]]
  }
}
estimate_parasitics -placement
puts "cts: $moved_leaves leaves of port registers hung nearer the mean"

# Gather each leaf's flops in their scan chains
# A shift path between two leaves bears the derate on both unshared branches, and the hold buffers
# of shift paths sat on such paths alone, so a level that sets scan_leaf_order stitches its chains
# again once the leaves stand.
if {[info exists scan_leaf_order] && $scan_leaf_order} {
  source $project/flow/scan_leaf_order.tcl
}

# Time the trees
# Port delays follow the built tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts "Clock tree timing before repair, slow and fast corners, estimated wires" \
    $build/cts_timing_before.txt

# Repair slew and load, then setup
# The tree builder moves clock gates towards their registers, which can leave an enable net
# across the west region. Hold waits for global routing, whose estimates come far nearer the
# extracted wires.
set start [clock seconds]
hold_spare_flops 1
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $cts_setup_margin {*}$repair_options
hold_spare_flops 0
adopt_region_cells cts
detailed_placement
check_placement -verbose
puts "cts: timing repair took [expr {[clock seconds] - $start}] s"

# Remove tree buffers left without loads
# Moving the port leaves can leave a buffer of the tree that drives nothing, which the revisions'
# netlist checks would take for logic on a clock net.
set removed 1
set idle_buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
    incr idle_buffers
  }
}
puts "cts: $idle_buffers tree buffers without loads removed"

# Join the new cells to the supplies
global_connect
check_supplies cts

# Report the trees and the timing
estimate_parasitics -placement
report_stage_timing cts "Clock tree timing, slow and fast corners, estimated wires" $build/cts_timing.txt
set handle [open $build/cts_timing.txt a]
puts $handle "\nSRAM clock branches, advance $sram_clock_advance ns, slow corner"
puts $handle [join $branch_report \n]
close $handle

# Report the advance of every SRAM clock pin
# The advance is counted against the mean register latency, which the branches aim at, and against
# the mean latency of the macro's own read registers, which the read path sees.
set handle [open $build/sram_advance.txt w]
puts $handle "SRAM clock advance at the slow corner, estimated wires, target $sram_clock_advance ns"
puts $handle [format "%-28s %9s %9s %9s %9s" macro "A_CLK ns" "mean adv" "read adv" "read regs"]
set mean [mean_latency capture_clk]
foreach name [lsort -dictionary [dict keys $sram_clocks]] {
  set arrival [get_property [get_pins "$name/A_CLK"] arrival_max_rise]
  set prefix [bank_path $name]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || ![string match *read_data* [$inst getName]] ||
        [$inst findITerm CLK] eq "NULL"} continue
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
    incr count
  }
  set read_mean [expr {$count ? $sum / $count : 0.0}]
  puts $handle [format "%-28s %9.3f %9.3f %9.3f %9d" $name $arrival [expr {$mean - $arrival}] \
      [expr {$read_mean - $arrival}] $count]
}
close $handle
puts "cts: wrote $build/sram_advance.txt"
write_clock_report $build/cts_clocks.txt

write_db $build/cts.odb
write_def $build/cts.def
puts "cts: written $build/cts.odb"
