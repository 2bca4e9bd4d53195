# Decap fill of the routed layout

source $::env(PROJECT)/flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DECAP_ROUTED_DEF)

# Fill the rows with decap, and close what is left with the narrow fill cells
# The placer fills each gap with the widest master first, so the wider fill cells would crowd out
# the decap cells.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set narrow_fill {sg13g2_fill_2 sg13g2_fill_1}
filler_placement [concat $decap_cells $narrow_fill]
check_placement -verbose

# Add the control pair in the die corner
# The second decap overlaps the first by 0.10 um, so their Metal1 lies 0.16 um apart and must fail M1.b.
set block [ord::get_db_block]
set decap_master [[ord::get_db] findMaster sg13g2_decap_4]
foreach {name x} {decap_control_0 2.0 decap_control_1 3.82} {
  set inst [odb::dbInst_create $block $decap_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 2.0]
  $inst setPlacementStatus FIRM
}

# Count the decap and fill cells
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [concat $decap_cells $narrow_fill] $master] >= 0} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  puts "decap_fill: $master $count"
}

write_def $::env(DECAP_FILLED_DEF)
puts "decap_fill: written $::env(DECAP_FILLED_DEF)"
