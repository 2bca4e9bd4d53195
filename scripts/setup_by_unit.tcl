# Setup misses by unit and path family

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

set database $::env(SLACK_DB)
set output $::env(SLACK_OUT)
set path_limit 5000

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_estimate_wire_values {slow}

# Time the placed wires, or the extracted ones where a SPEF is given
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Name the unit of a pin: its first level of hierarchy, without the index
proc unit_of {pin_name} {
  if {[string first . $pin_name] < 0} {
    return top
  }
  set first [lindex [split $pin_name .] 0]
  regsub {\[\d+\]$} $first {} first
  return $first
}

# Collect every setup endpoint below zero
set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0.0]
puts "setup_by_unit: [llength $paths] endpoints below zero ($wires, period $capture_period ns)"
if {[llength $paths] >= $path_limit} {
  error "setup_by_unit: the path limit of $path_limit was reached, so the counts are incomplete"
}

set by_unit [dict create]
set by_family [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set end_pin [get_full_name [get_property $path endpoint]]
  set start_pin [get_full_name [get_property $path startpoint]]
  set end_unit [unit_of $end_pin]
  set start_unit [unit_of $start_pin]
  set kind [expr {[string match *RESET_B $end_pin] ? "recovery" : "setup"}]
  dict lappend by_unit $end_unit $slack
  set family "$start_unit -> $end_unit ($kind)"
  if {![dict exists $by_family $family] || $slack < [lindex [dict get $by_family $family] 1]} {
    dict set by_family $family [list [expr {[dict exists $by_family $family] ? [lindex [dict get $by_family $family] 0] + 1 : 1}] $slack $start_pin $end_pin]
  } else {
    lassign [dict get $by_family $family] count worst start end
    dict set by_family $family [list [expr {$count + 1}] $worst $start $end]
  }
}

# Write the tables, worst first
set handle [open $output w]
puts $handle "Setup and recovery endpoints below zero at the slow corner, $wires, capture period $capture_period ns"
puts $handle "Database: [file tail $database]"
puts $handle ""
puts $handle [format "%-24s %9s %10s %10s" unit endpoints "worst ns" "total ns"]
set rows {}
dict for {unit slacks} $by_unit {
  set total 0.0
  foreach value $slacks { set total [expr {$total + $value}] }
  lappend rows [list $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks] $total]
}
foreach row [lsort -real -index 2 $rows] {
  puts $handle [format "%-24s %9d %10.3f %10.3f" {*}$row]
}
puts $handle ""
puts $handle [format "%-56s %9s %10s  %s" family endpoints "worst ns" "worst path"]
set rows {}
dict for {family values} $by_family {
  lappend rows [list $family {*}$values]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row family count worst start end
  puts $handle [format "%-56s %9d %10.3f  %s -> %s" $family $count $worst $start $end]
}
close $handle
puts "setup_by_unit: wrote $output"
