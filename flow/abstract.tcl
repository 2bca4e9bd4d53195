# Capture engine LEF abstract

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/view_procs.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $layout

# Block every layer that the block routes on
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Drop the obstruction on the grid layer
# The supply straps are the only shapes on TopMetal1 and stand in the abstract as the VDD and VSS
# pins. A blockage over them would keep the chip from joining them and from routing between them.
set handle [open $lef]
set lines [split [read -nonewline $handle] \n]
close $handle
set kept {}
set in_obstruction 0
set skipping 0
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $text - layer]} {
    set skipping [expr {$layer eq $grid_layer}]
  } elseif {$in_obstruction && $text eq "END"} {
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set handle [open $lef w]
puts $handle [join $kept \n]
close $handle

mark_view $lef "#" "" flow/abstract.tcl
puts "abstract: written $lef"
