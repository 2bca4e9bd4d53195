# Placed netlist

set build $::env(BUILD)
read_db $build/place.odb
write_verilog $build/place.v
puts "write_netlist: $build/place.v"
