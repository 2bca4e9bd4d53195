# Capture engine finishing

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_db $build/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $fill_cells
global_connect
check_supplies finish
check_placement -verbose

# Write the final layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extract the routed wires for hand-off
extract_corner_wires $build/final.spef
report_stage_timing finish "Final timing, slow and fast corners, extracted wires" $build/final_timing.txt

# Write the hand-off views
write_sdc $build/final.sdc
write_abstract_lef $build/final.lef

# Write the constraints for the timing views
# The views count the driving cell into every arc, so the driving cell lines are left out here.
set source [open $func_sdc]
set target [open $build/final_model.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

# Stream the layout with the kit's drawn cells
# KLayout reads the DEF against the same LEF views, and the kit's cell and SRAM streams take the
# place of the abstracts.
exec klayout -zz -r $project/scripts/def_to_gds.py -rd def_file=$build/final.def -rd top=$design \
    -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] -rd gds=[join $kit_gds] \
    -rd layer_map=$gds_layer_map -rd out=$build/final.gds >@ stdout 2>@ stderr
puts "finish: written $build/final.odb and $build/final.gds"
