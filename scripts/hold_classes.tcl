# Hold slack by endpoint class

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

set database $::env(HOLD_DB)
set parasitics $::env(HOLD_SPEF)
set output $::env(HOLD_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_wire_values
set_routed_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# Read the early and late clock arrival of every register and SRAM at the fast corner
# The routed tree's share of a loss is the later capture less the later launch.
source $project/scripts/clock_report.tcl
proc clock_arrivals {} {
  set found [dict create]
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set times [edge_arrival $pin $clock fast]
      if {[llength $times] == 2} {
        dict set found [get_full_name [$pin instance]] $times
      }
    }
  }
  return $found
}

# Time the extracted wires, which also set the classes
set start [clock seconds]
read_spef $parasitics
set extracted [hold_endpoints]
set extracted_clocks [clock_arrivals]
puts "hold_classes: [dict size $extracted] hold endpoints on extracted wires in [expr {[clock seconds] - $start}] s"
set classes [dict create]
dict for {end_name values} $extracted {
  dict set classes $end_name [lindex $values 3]
}

# Time the same netlist with placement estimates
set start [clock seconds]
estimate_parasitics -placement
set placed [hold_endpoints]
set placed_clocks [clock_arrivals]
puts "hold_classes: placement estimate in [expr {[clock seconds] - $start}] s"

# Time it with global routing estimates
set start [clock seconds]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
set routed [hold_endpoints]
set routed_clocks [clock_arrivals]
puts "hold_classes: global routing estimate in [expr {[clock seconds] - $start}] s"

# Attribute each hold buffer to the class of the worst endpoint it feeds
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set output_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set class unknown
  set worst 1e9
  foreach end [get_fanout -from $output_pin -endpoints_only] {
    set name [get_full_name $end]
    if {[dict exists $extracted $name] && [lindex [dict get $extracted $name] 0] < $worst} {
      set worst [lindex [dict get $extracted $name] 0]
      set class [dict get $classes $name]
    }
  }
  dict incr buffers $class
}

# Write one line per endpoint
set handle [open $output w]
puts $handle "endpoint,class,start,extracted_slack,placed_slack,routed_slack,placed_tree,routed_tree"
proc tree_share {end_name start_name before after} {
  set share 0.0
  set end_inst [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
  set start_inst [string range $start_name 0 [expr {[string last / $start_name] - 1}]]
  if {[string first / $end_name] >= 0 && [dict exists $before $end_inst] && [dict exists $after $end_inst]} {
    set share [expr {$share + [lindex [dict get $after $end_inst] 1] - [lindex [dict get $before $end_inst] 1]}]
  }
  if {[string first / $start_name] >= 0 && [dict exists $before $start_inst] && [dict exists $after $start_inst]} {
    set share [expr {$share - [lindex [dict get $after $start_inst] 0] + [lindex [dict get $before $start_inst] 0]}]
  }
  return [format %.4f $share]
}
dict for {end_name values} $extracted {
  lassign $values slack - start_name class
  set line [list $end_name $class $start_name $slack]
  foreach table [list $placed $routed] {
    lappend line [expr {[dict exists $table $end_name] ? [lindex [dict get $table $end_name] 0] : ""}]
  }
  lappend line [tree_share $end_name $start_name $placed_clocks $extracted_clocks]
  lappend line [tree_share $end_name $start_name $routed_clocks $extracted_clocks]
  puts $handle [join $line ,]
}
close $handle
set handle [open [file rootname $output]_buffers.csv w]
puts $handle "class,hold_buffers"
dict for {class count} $buffers {
  puts $handle "$class,$count"
}
close $handle
puts "hold_classes: hold buffers by class: $buffers"
puts "hold_classes: written $output"
