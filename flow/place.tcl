# Capture engine placement

source $::env(PROJECT)/flow/settings.tcl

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
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Keep free sites beside the logic of a later stripe-disable change
set spare_cells {}
foreach inst [$block getInsts] {
  foreach pattern $spare_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend spare_cells [$inst getName]
      break
    }
  }
}
set_placement_padding -instances $spare_cells -left $spare_padding -right $spare_padding
puts "place: [llength $spare_cells] cells padded by $spare_padding sites each side"

# Place globally
# Buffers made inside global placement settle under the SRAM field, and their nets then overflow
# the column gaps, so the netlist is left alone here and repaired after the scan stitch.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Stitch the chains by location
source $project/flow/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design

# Keep new cells in the region where they stand
# Repair buffers join no group, and the legalizer would move them out of the fences.
set adopted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr adopted
        break
      }
    }
    if {[$inst getGroup] ne "NULL"} break
  }
}
puts "place: $adopted repair cells joined the region under them"

detailed_placement
check_placement -verbose

# Join the repair cells to the supplies
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "place: $floating supply pins left without a net"
}

# Estimate congestion
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $build/place_congestion.rpt
puts "place: congestion estimate took [expr {[clock seconds] - $start}] s"

# Time the placement at the slow corner
# The functional constraints bring the uncertainty and the 5% derate, and the clocks are ideal.
estimate_parasitics -placement
set worst [dict create]
set total [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [$end endpoint_clock]
  set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
  set slack [$end slack]
  if {![dict exists $worst $name]} {
    dict set worst $name $slack
    dict set total $name 0.0
  }
  dict set worst $name [expr {min($slack, [dict get $worst $name])}]
  dict set total $name [expr {[dict get $total $name] + min($slack, 0.0)}]
}
set report [open $build/place_timing.txt w]
puts $report "Placement timing, slow corner, ideal clocks, estimated wires"
puts $report [format "%-12s %10s %10s" clock WNS/ns TNS/ns]
foreach name [lsort [dict keys $worst]] {
  set line [format "%-12s %10s %10s" $name [sta::format_time [dict get $worst $name] 3] \
      [sta::format_time [dict get $total $name] 3]]
  puts $report $line
  puts "place: $line"
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $build/place_timing.txt
report_checks -path_delay min -group_path_count 1 -digits 3 >> $build/place_timing.txt

write_db $build/place.odb
write_def $build/place.def
puts "place: written $build/place.odb"
