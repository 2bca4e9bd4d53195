# Capture engine constraints of one mode, resolved on the layout

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/view_procs.tcl

set mode $::env(MODE)
set corners {slow typ fast}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries $corners
read_db $layout
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

# Read the mode's constraints on the extracted clock trees
# The port budgets take the register nearest the mean clock arrival at every loaded corner as
# their reference pin, so all three corners are loaded before the constraints are read.
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc

# Write them out as the timer holds them
set sdc $views/${design}_$mode.sdc
write_sdc $sdc

# Let the driving cells name no library
# The writer names the library of the first corner in each set_driving_cell, which then fails to
# read in a session that has only the fast or typical corner loaded.
set handle [open $sdc]
set text [read $handle]
close $handle
set handle [open $sdc w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1}]
close $handle
mark_view $sdc "#" "" flow/resolve_sdc.tcl

# Report the reference pins and the mean arrival they stand for
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  set means [lmap corner $corners {format "%s %.3f" $corner [mean_clock_arrival $name $corner]}]
  puts "resolve_sdc: $name refers to [get_full_name $pin], mean arrival [join $means {, }] ns"
}
puts "resolve_sdc: written $sdc"
