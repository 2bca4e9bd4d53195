# Scan hold buffers by chain segment

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/scan_trace.tcl

set database $::env(TRACE_DB)
set output $::env(TRACE_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_wire_values
set_routed_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
if {[info exists ::env(TRACE_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(TRACE_SPEF).$corner
  }
} else {
  estimate_parasitics -global_routing
}
source $project/scripts/clock_report.tcl

# Follow a scan net through buffers and inverters to the next scan data pin, counting hold buffers
# Repair may split a flop's output, so every buffered branch is searched and the one that reaches a
# scan data pin is kept.
proc next_segment {net} {
  set queue [list [list $net {} 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current hold_cells buffers
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst $hold_cells $buffers]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output eq "NULL"} continue
        set cells $hold_cells
        if {[string match hold* [$inst getName]]} {
          lappend cells [$inst getName]
        }
        lappend queue [list $output $cells [expr {$buffers + 1}]]
      }
    }
  }
  return [list "" {} 0]
}

# Name the leaf buffer or clock gate that drives a register's clock
proc leaf_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Walk every chain and write one line per segment
set handle [open $output w]
puts $handle "chain,index,launch,capture,same_leaf,launch_leaf,capture_leaf,skew_fast_ns,distance_um,buffers,hold_buffers,hold_slack_fast_ns"
set totals [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set index 0
  while {1} {
    lassign [next_segment $net] flop hold_cells buffers
    if {$flop eq ""} break
    if {$previous ne ""} {
      set clock [clock_root [[$flop findITerm CLK] getNet]]
      lassign [edge_arrival [get_pins [$previous getName]/CLK] $clock fast] - launch_late
      lassign [edge_arrival [get_pins [$flop getName]/CLK] $clock fast] - capture_late
      set same [expr {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]}]
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      set slack [get_property [get_pins [$flop getName]/SCD] slack_min_fall]
      set slack [expr {min($slack, [get_property [get_pins [$flop getName]/SCD] slack_min_rise])}]
      puts $handle [join [list $chain $index [$previous getName] [$flop getName] $same [leaf_driver $previous] \
          [leaf_driver $flop] [format %.4f [expr {$capture_late - $launch_late}]] [format %.1f $distance] $buffers \
          [llength $hold_cells] [format %.4f $slack]] ,]
      set key "$chain [expr {$same ? "same" : "cross"}]"
      dict incr totals "$key segments"
      dict incr totals "$key buffers" [llength $hold_cells]
    }
    set previous $flop
    set net [[$flop findITerm Q] getNet]
    incr index
  }
}
close $handle

# Summarize by chain and by whether the two flops share a leaf
puts [format "scan_hold_trace: %-6s %-6s %9s %13s" chain leaf segments "hold buffers"]
foreach key [lsort -dictionary [dict keys $totals "* segments"]] {
  lassign $key chain kind
  puts [format "scan_hold_trace: %-6s %-6s %9d %13d" $chain $kind [dict get $totals "$chain $kind segments"] \
      [dict get $totals "$chain $kind buffers"]]
}
puts "scan_hold_trace: wrote $output"
