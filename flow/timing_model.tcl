# Capture engine timing view of one corner

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/view_procs.tcl

# Load only this corner
# With several corners loaded, the view of the fast corner takes the slow corner's clock-to-output
# times and would hide hold misses at the chip level.
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout
read_sdc $views/timing_model.sdc
read_spef $views/${design}_$corner.spef

# Write the view
set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib
mark_view $lib "/*" "*/" flow/timing_model.tcl
puts "timing_model: written $lib"
