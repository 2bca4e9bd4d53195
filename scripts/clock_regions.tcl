# Clock insertion delay and skew by region

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/scripts/clock_report.tcl

set database $::env(REGIONS_DB)
set output $::env(REGIONS_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires with each corner's capacitance
extract_corner_wires $build/regions_[file rootname [file tail $database]].spef

# Sort every register's clock pin by the fence of its cell
# Cells outside every fence lie in the south band. The SRAMs count apart, since they are clocked
# ahead of the registers on purpose.
set handle [open $output w]
puts $handle "Clock insertion delay by region, routed wires extracted with each corner's capacitance"
puts $handle "Layout: [file tail $database]"
puts $handle ""
puts $handle [format "%-12s %-6s %-14s %6s %9s %9s %9s %9s" clock corner region sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  foreach corner {slow fast} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      set master [[$inst getMaster] getName]
      if {$master in $clock_gate_cells} continue
      if {$master eq $sram_master} {
        set region sram
      } else {
        set group [$inst getGroup]
        set region [expr {$group eq "NULL" ? "south" : [$group getName]}]
        if {[string match channels_* $region]} {
          set region channels
        }
      }
      lassign [edge_arrival $pin $clock $corner] early late
      if {$early eq ""} continue
      dict lappend arrivals $region [expr {($early + $late) / 2.0}]
      dict lappend arrivals all [expr {($early + $late) / 2.0}]
    }
    foreach region [lsort [dict keys $arrivals]] {
      set values [dict get $arrivals $region]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-12s %-6s %-14s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner $region \
          [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
}
close $handle
puts "clock_regions: wrote $output"
