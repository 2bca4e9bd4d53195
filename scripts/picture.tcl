# Placed layout picture

source $::env(PROJECT)/flow/settings.tcl

# Read the views and the layout of the stage
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/$stage.def

# Hide the supply straps on the top layers, which would cover the cells
foreach layer {TopMetal1 TopVia1 TopMetal2 TopVia2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# Draw the whole die
# Name the die as the area, because the default view can come out empty and no image is written.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
set image $build/$stage.png
file delete -force $image
save_image -area $area -width 2000 $image
if {![file exists $image]} {
  error "picture: no image written"
}
puts "picture: $image"
