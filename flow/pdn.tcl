# Capture engine power grid

source $::env(PROJECT)/flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Join every supply pin to its net
# The array supply of the SRAMs runs at the core voltage, so VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the top straps, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins $grid_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $grid_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $grid_layer]

# Cross the SRAM supply pins with Metal5 straps
# The Metal4 pins split into a band next to the signal pins (VDD! and VSS!) and an array band from
# 45 um to the far edge (VDDARRAY! and VSS!), so each band gets straps of its own that stay inside
# it. Offsets count from the lower edge of the placed macro, which the mirrored banks turn over.
foreach {grid orient} {sram_upright R0 sram_mirrored MX} {
  define_pdn_grid -name $grid -macro -cells $sram_master -orient $orient -halo $macro_grid_halo \
      -voltage_domains CORE
  foreach band [list $sram_pin_band $sram_array_band] {
    lassign $band low high
    if {$orient eq "MX"} {
      lassign [list [expr {$sram_height - $high}] [expr {$sram_height - $low}]] low high
    }
    set offset [expr {$low + $macro_strap_inset}]
    set pairs [expr {int((($high - $offset - $macro_strap_width / 2) / ($macro_strap_pitch / 2) + 1) / 2)}]
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
        -offset $offset -number_of_straps $pairs -starts_with POWER
    puts [format "pdn: %s band %.2f to %.2f um gets %d strap pairs" $orient $low $high $pairs]
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers [list Metal5 $grid_layer]
}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# List the feed points of the assumed chip grid
# A TopMetal2 grid above the block is assumed to feed every top strap once per feed pitch.
puts [format "pdn: top straps %.1f um wide at a pitch of %.1f um, fed every %.1f um from TopMetal2" \
    $top_strap_width $top_strap_pitch $feed_pitch]
set dbu [$block getDbUnitsPerMicron]
set handle [open $build/supply_sources.toml w]
puts $handle "# Feed points on the $grid_layer straps, one every $feed_pitch um, written by flow/pdn.tcl"
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $grid_layer} continue
      if {[$wire getDY] < $core_height * $dbu / 2} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y [expr {$core_margin_y + $feed_pitch / 2}]} {$y < $core_margin_y + $core_height} \
          {set y [expr {$y + $feed_pitch}]} {
        lappend points [format {["%s", %.2f, %.2f]} $grid_layer $x $y]
      }
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
  puts "pdn: [llength $points] feed points on $net"
}
close $handle

write_db $build/pdn.odb
write_def $build/pdn.def
puts "pdn: written $build/pdn.odb"
