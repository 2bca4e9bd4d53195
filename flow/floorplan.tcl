# Capture engine floorplan

source $::env(PROJECT)/flow/settings.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# Lay out the die and the rows
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Make tracks on the cell grid
foreach layer $routing_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}

# Give the top straps the kit's tracks to snap to
make_tracks $grid_layer

# Find the macros and sort them by stripe and bank
# Each instance path names its stripe first and its bank second (stripes[s].bank{b}.memory.macro).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set indices [regexp -all -inline {\d+} [$inst getName]]
    if {[llength $indices] < 2} {
      error "floorplan: no stripe and bank index in [$inst getName]"
    }
    lappend macros [list {*}[lrange $indices end-1 end] $inst]
  }
}
if {[llength $macros] != $sram_count} {
  error "floorplan: found [llength $macros] macros of $sram_master, expected $sram_count"
}
set macros [lsort -integer -index 1 [lsort -integer -index 0 $macros]]

# Place the field against the north edge
# Signal pins lie on the bottom edge in R0, so the upper bank of each pair stays R0 and the
# lower one is mirrored (MX) to face it across the channel.
set field_left [expr {$core_left + $west_strip_width}]
set bank_bottom(0) [expr {$core_top - $sram_height}]
set bank_bottom(1) [expr {$bank_bottom(0) - $channel_width - $sram_height}]
set bank_bottom(2) [expr {$bank_bottom(1) - $pair_gap - $sram_height}]
set bank_bottom(3) [expr {$bank_bottom(2) - $channel_width - $sram_height}]
set bank_orient {R0 MX R0 MX}
foreach entry $macros {
  lassign $entry stripe bank inst
  set x [expr {$field_left + $stripe * ($sram_width + $column_gap)}]
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set column_left($stripe) $x
  place_macro -macro_name [$inst getName] -location [list $x $bank_bottom($bank)] \
      -orientation [lindex $bank_orient $bank] -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: stripe %d bank %d at %.2f %.2f %s %s" $stripe $bank $x $bank_bottom($bank) \
      [lindex $bank_orient $bank] [$inst getName]]
}
set field_right [expr {$column_left([expr {$stripes - 1}]) + $sram_width}]
set field_bottom $bank_bottom(3)

# Cut the rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep logic out of the column gaps
set dbu [$block getDbUnitsPerMicron]
proc microns_to_dbu {values} {
  set result {}
  foreach value $values {
    lappend result [expr {round($value * $::dbu)}]
  }
  return $result
}
set channel_bottom(A) [expr {$bank_bottom(1) + $sram_height}]
set channel_top(A) $bank_bottom(0)
set channel_bottom(B) [expr {$bank_bottom(3) + $sram_height}]
set channel_top(B) $bank_bottom(2)
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  foreach channel {A B} {
    set box [list $column_left($stripe) $channel_bottom($channel) \
        [expr {$column_left($stripe) + $sram_width}] $channel_top($channel)]
    set channel_box($stripe,$channel) $box
  }
  if {$stripe > 0} {
    set gap_left [expr {$column_left([expr {$stripe - 1}]) + $sram_width}]
    set box [list $gap_left $field_bottom $column_left($stripe) $core_top]
    [odb::dbBlockage_create $block {*}[microns_to_dbu $box]] setSoft
  }
}

# Block the rows between the back-to-back pairs
set box [list $field_left [expr {$bank_bottom(2) + $sram_height}] $field_right $bank_bottom(1)]
odb::dbBlockage_create $block {*}[microns_to_dbu $box]

# Swap in the scan flops before the grid exists
# Swapped flops are new instances, so the swap comes before any cell joins a region.
source $project/flow/scan_swap.tcl

# Give every tied pin of a cell its own tie
repair_tie_fanout

# Match the cells below an instance path
# The database keeps the brackets of a path escaped, and a glob pattern must escape those again.
proc path_pattern {path} {
  set stored [string map {[ \\[ ] \\]} $path]
  return "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $stored].*"
}

# Fence the bank logic into its channels
# Each bank's read register and OR chain share the bank's instance path, and join the channel
# that the bank's pins face (banks 0 and 1 channel A, banks 2 and 3 channel B), so that the read
# data never crosses a macro. The stripe's decoder joins channel A of its own column. The
# channels get no soft blockage, because the placer then shuts out the fenced cells too.
set members [dict create]
foreach entry $macros {
  lassign $entry stripe bank inst
  set channel [expr {$bank < 2 ? "A" : "B"}]
  if {![regexp {^(.*\.bank\d+\.)} [$inst getName] - prefix]} {
    error "floorplan: no bank in the path of [$inst getName]"
  }
  dict lappend members $stripe,$channel "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $prefix]*"
}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  dict lappend members $stripe,A [path_pattern [format $stripe_select_path $stripe]]
  foreach channel {A B} {
    set region_boxes(channels_${stripe}_$channel) [list $channel_box($stripe,$channel)]
    set region_patterns(channels_${stripe}_$channel) [lsort -unique [dict get $members $stripe,$channel]]
  }
}

# Fence the west and east units
# A level without a south band extension gets the west strip alone.
set region_boxes(west) [list [list $core_left $core_bottom $field_left $core_top]]
if {$west_band_extension > 0} {
  lappend region_boxes(west) [list $field_left $core_bottom [expr {$field_left + $west_band_extension}] $field_bottom]
}
set region_patterns(west) [dict get $unit_regions west]
set region_boxes(east) [list [list $field_right $core_bottom $core_right $core_top]]
set region_patterns(east) [dict get $unit_regions east]

foreach name [lsort [array names region_boxes]] {
  set region [odb::dbRegion_create $block $name]
  foreach box $region_boxes($name) {
    odb::dbBox_create $region {*}[microns_to_dbu $box]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    foreach pattern $region_patterns($name) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "floorplan: region $name holds $count cells"

  # Keep the patterns with the region for the floorplan check
  odb::dbStringProperty_create $region fence_patterns $region_patterns($name)
}

# Move each tie cell into the region of its load
# The ties stand where repair_tie_fanout dropped them, off the rows, so they are unplaced again.
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus NONE
  set net [[$inst getFirstOutput] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    if {[$load getGroup] ne "NULL"} {
      [$load getGroup] addInst $inst
      incr count
    } elseif {[[$load getMaster] isBlock]} {
      lassign [lrange [regexp -all -inline {\d+} [$load getName]] end-1 end] stripe bank
      set channel [expr {$bank < 2 ? "A" : "B"}]
      [$block findGroup channels_${stripe}_$channel] addInst $inst
      incr count
    }
    break
  }
}
puts "floorplan: $count tie cells follow their loads into regions"

# Place the pins by edge
# Ports spread evenly over their edge, with each bus in bit order from the south or west end.
# Every pin is snapped onto the die edge and its track, which place_pin would report each time.
suppress_message PPL 70
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}
proc spread_pins {names edge low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set layer $::pin_layer_horizontal
        set location [list 0 [expr {round($along / $::track_y_pitch) * $::track_y_pitch}]]
      }
      east {
        set layer $::pin_layer_horizontal
        set location [list $::die_width [expr {round($along / $::track_y_pitch) * $::track_y_pitch}]]
      }
      south {
        set layer $::pin_layer_vertical
        set location [list [expr {round($along / $::track_x_pitch) * $::track_x_pitch}] 0]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "floorplan: $count pins on the $edge edge"
}
set placed_pins {}
foreach edge {west east south} {
  set names [port_names [dict get $pin_edges $edge]]
  lappend placed_pins {*}$names
  if {$edge eq "south"} {
    spread_pins $names south $core_left $core_right
  } else {
    spread_pins $names $edge $core_bottom $core_top
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

write_db $build/floorplan.odb
write_def $build/floorplan.def
puts "floorplan: written $build/floorplan.odb"
