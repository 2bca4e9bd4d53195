# Capture engine timing view of one corner

source $::env(PROJECT)/flow/settings.tcl

set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $build/final_model.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# Write the view
write_timing_model -library_name ${design}_$corner $build/final_$corner.lib
puts "timing_model: written $build/final_$corner.lib"
