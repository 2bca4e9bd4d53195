# Capture engine placement

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_db $build/pdn.odb
set block [ord::get_db_block]
read_sdc $func_sdc

# Set wire values and layers
# Wires are estimated with the kit's extraction-correlated values, about twice the capacitance
# that the technology LEF gives, so placement does not promise slack that routing takes back.
# Placement times the slow corner alone, with its capacitance
set slow_factor [dict get $capacitance_factors slow]
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [expr {[lindex $signal_wire_rc 1] * $slow_factor}]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [expr {[lindex $clock_wire_rc 1] * $slow_factor}]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Keep free sites beside the logic of a later stripe-disable change
pad_spare_cells place

# Free the read register and its OR cone from the west fence
# The cone gathers all twelve banks, and fenced in the west strip it drew every bank's read bits
# round the field, so its gates and the register are left to settle between the channels.
set queue {}
foreach inst [$block getInsts] {
  if {[string match $read_register_pattern [$inst getName]]} {
    lappend queue $inst
  }
}
set freed 0
while {[llength $queue]} {
  set queue [lassign $queue inst]
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getName] ne "west"} continue
  $group removeInst $inst
  incr freed
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [$source findITerm CLK] eq "NULL"} {
        lappend queue $source
      }
    }
  }
}
puts "place: $freed cells of the read register and its OR cone left the west fence"

# Place globally
# Buffers made inside global placement settle under the SRAM field, and their nets then overflow
# the column gaps, so the netlist is left alone here and repaired after the scan stitch.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Add the spare cell islands, whose flops join the scan chains
source $project/flow/spares.tcl

# Stitch the chains by location
source $project/flow/scan_stitch.tcl

# Find the level that a net holds through buffers and inverters from a tie
proc tied_level {net} {
  set inverted 0
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_tiehi"} { return [expr {1 ^ $inverted}] }
    if {$master eq "sg13g2_tielo"} { return $inverted }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {1 ^ $inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Share ties along each SRAM pin band
# Synthesis feeds about 200 tied pins of each macro from one tie through a buffer tree, which
# repair would replace with a tie for every pin. Neighbouring pins of one macro and one level
# share a tie instead, up to the fanout limit and within a short span of the band, and the tie
# stands in the channel beside them. The shared ties and their nets are kept from the repairs,
# which would split them again. A net is never named like its cell, since sign-off then finds no
# parasitics for it. The trees stay until global placement is done, because with the shared ties
# in their place the placer left a third of each channel empty and strung the read nets of those
# pins along it.
set span [expr {round($tie_span * [$block getDbUnitsPerMicron])}]
set tie_offset [expr {round(10 * [$block getDbUnitsPerMicron])}]
set runs [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set level [tied_level $net]
    if {$level eq ""} continue
    lassign [$iterm getAvgXY] - x y
    dict lappend runs "[$macro getName] $level" [list $x $iterm]
  }
}
set shared_ties 0
set shared_nets {}
set tied_pins 0
dict for {key pins} $runs {
  incr tied_pins [llength $pins]
  set master [[ord::get_db] findMaster [expr {[lindex $key end] ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set count $tie_fanout
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x iterm
    if {$count >= $tie_fanout || $x - $first_x > $span} {
      set name "sram_tie_$shared_ties"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block "${name}_level"]
      [$tie getFirstOutput] connect $tie_net
      lappend shared_nets $tie_net
      set macro [$iterm getInst]
      lassign [lrange [regexp -all -inline {\d+} [$macro getName]] end-1 end] stripe bank
      [$block findGroup channels_${stripe}_[expr {$bank < 2 ? "A" : "B"}]] addInst $tie
      set box [$macro getBBox]
      set side [expr {[lindex [$iterm getAvgXY] 2] < ([$box yMin] + [$box yMax]) / 2 ? -1 : 1}]
      $tie setLocation $x [expr {[lindex [$iterm getAvgXY] 2] + $side * $tie_offset}]
      $tie setPlacementStatus PLACED
      incr shared_ties
      set first_x $x
      set count 0
    }
    $iterm disconnect
    $iterm connect $tie_net
    incr count
  }
}

foreach net $shared_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
}

# Remove the buffers and ties left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "place: $tied_pins tied SRAM pins share $shared_ties ties, $removed buffers and ties left without loads removed"

# Buffer the ports
# Every switching port needs its own buffer, the scan outputs behind their test_mode gates too.
buffer_ports -inputs -outputs

# Repair and legalize
hold_spare_flops 1
estimate_parasitics -placement
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
adopt_region_cells place
detailed_placement

# Hold the spare islands where they were legalized
# Later stages place reset, clock and repair buffers beside them, and legalizing those moved a spare
# flop out of its island, so the islands stay firm from here on.
set firm 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr firm
  }
}
puts "place: $firm spare cells held firm"

# Repair setup at the slow corner
# The bank read registers drive the OR chain across the field, which needs repeaters along the
# whole way. The margin covers part of what routed wires will cost.
set start [clock seconds]
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin {*}$repair_options
adopt_region_cells place
detailed_placement
check_placement -verbose
puts "place: timing repair took [expr {[clock seconds] - $start}] s"

# Join the new cells to the supplies
global_connect
check_supplies place

# Estimate congestion
set start [clock seconds]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations -verbose \
    -congestion_report_file $build/place_congestion.rpt
puts "place: congestion estimate took [expr {[clock seconds] - $start}] s"

# Time the placement at the slow corner
# The functional constraints bring the uncertainty and the 5% derate, and the clocks are ideal.
estimate_parasitics -placement
report_stage_timing place "Placement timing, slow corner, ideal clocks, estimated wires" $build/place_timing.txt
puts "place: [llength [$block getInsts]] instances"

hold_spare_flops 0
write_db $build/place.odb
write_def $build/place.def
puts "place: written $build/place.odb"
