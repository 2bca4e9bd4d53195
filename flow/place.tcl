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
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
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

# Stitch the chains by location
source $project/flow/scan_stitch.tcl

# Buffer the ports
# Every switching port needs its own buffer, the scan outputs behind their test_mode gates too.
buffer_ports -inputs -outputs

# Repair and legalize
estimate_parasitics -placement
repair_design
adopt_region_cells place
detailed_placement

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

write_db $build/place.odb
write_def $build/place.def
puts "place: written $build/place.odb"
