# Capture engine trigger-polarity finishing

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_corner_libraries {slow fast}
read_def $build/polarity.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
global_connect
check_supplies polarity
check_placement -verbose

# Check the new wires against the antenna rules
# The change can add no diode, so a fault here is a fault of the change.
set antenna_nets [check_antennas -report_file $build/polarity_antennas.rpt]
puts "polarity: $antenna_nets nets break the antenna rules"

# Write the changed layout and netlist
write_db $build/polarity.odb
write_verilog $build/polarity.v

# Extract the routed wires and time them
extract_corner_wires $build/polarity.spef
report_stage_timing polarity "Timing after the metal-only change, slow and fast corners, extracted wires" \
    $build/polarity_timing.txt

# Report every path into trigger_out, which the change report reads for the bit's own path
report_checks -path_delay max -to [get_ports trigger_out] -endpoint_path_count 8 -unique_paths_to_endpoint \
    -fields {slew cap fanout} -digits 3 > $build/polarity_pin_timing.txt
source $project/scripts/clock_report.tcl
write_clock_report $build/polarity_clocks.txt

# Stream the layout with the kit's drawn cells, as the finishing stage does
exec klayout -zz -r $project/scripts/def_to_gds.py -rd def_file=$build/polarity.def -rd top=$design \
    -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] -rd gds=[join $kit_gds] \
    -rd layer_map=$gds_layer_map -rd out=$build/polarity.gds >@ stdout 2>@ stderr
puts "polarity: written $build/polarity.odb and $build/polarity.gds"
if {$antenna_nets > 0} {
  error "polarity: $antenna_nets nets break the antenna rules, see $build/polarity_antennas.rpt"
}
