# Placed layout picture

source $::env(PROJECT)/flow/settings.tcl

# Read the views and the placed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/place.def

# Draw the whole die
# Name the die as the area, because the default view can come out empty and no image is written.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
file delete -force $build/place.png
save_image -area $area -width 2000 $build/place.png
if {![file exists $build/place.png]} {
  error "picture: no image written"
}
puts "picture: $build/place.png"
