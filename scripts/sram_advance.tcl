# SRAM clock advance of a layout

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

set database $::env(ADVANCE_DB)
set output $::env(ADVANCE_OUT)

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
if {[info exists ::env(ADVANCE_SPEF)]} {
  extract_corner_wires $::env(ADVANCE_SPEF)
} else {
  estimate_parasitics -placement
}
source $project/scripts/clock_report.tcl

# Average the late clock arrival of a list of clock pins at a corner
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    lassign [edge_arrival $pin capture_clk $corner] - late
    set sum [expr {$sum + $late}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Report each macro's clock against the mean register latency and against its own read registers
# The read path sees the second figure. Its slack is the worst read register's setup slack at the
# slow corner.
set registers [register_clock_pins capture_clk]
set handle [open $output w]
puts $handle [format "%-34s %7s %9s %9s %9s %9s %9s" macro corner "A_CLK ns" "mean reg" "mean adv" "read adv" "read slk"]
foreach corner {slow fast} {
  set mean [mean_arrival $registers $corner]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    regexp {^(.*\.bank\d+\.)} $name - prefix
    set read_pins {}
    foreach other [$block getInsts] {
      if {[string first $prefix [$other getName]] == 0 && [string match *read_data* [$other getName]] &&
          [$other findITerm CLK] ne "NULL"} {
        lappend read_pins [get_pins "[$other getName]/CLK"]
      }
    }
    lassign [edge_arrival [get_pins $name/A_CLK] capture_clk $corner] - arrival
    set read_mean [mean_arrival $read_pins $corner]
    set slack [get_property [lindex [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -corner slow] 0] slack]
    puts $handle [format "%-34s %7s %9.3f %9.3f %9.3f %9.3f %9.3f" $name $corner $arrival $mean \
        [expr {$mean - $arrival}] [expr {$read_mean - $arrival}] $slack]
  }
}

# Report each pair's branch, from the head buffer at its tap to the buffer in the channel
puts $handle [format "\n%-24s %-28s %10s" branch tap "length um"]
set dbu [$block getDbUnitsPerMicron]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match sram_clock_head_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set head [$block findInst $inst]
  set buffer [$block findInst [string map {head buffer} $inst]]
  lassign [$head getLocation] x0 y0
  lassign [$buffer getLocation] x1 y1
  puts $handle [format "%-24s %-28s %10.0f" $inst [[[$head findITerm A] getNet] getName] \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]
}
close $handle
puts "sram_advance: wrote $output"
