# Floorplan and scan check

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/scan_trace.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply a deliberate fault when a test case asks for one
if {[info exists ::env(CHECK_CASE)]} {
  puts "check_floorplan: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr ::failures
  }
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Check the starting utilization
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_utilization [expr {($macro_area + $cell_area) / $core_um2}]
verdict utilization [expr {abs($start_utilization - $utilization) <= 0.02}] \
    [format "%.1f%% of a %.0f x %.0f um core at the start (aim %.0f%%)" [expr {100 * $start_utilization}] \
    [microns [$core dx]] [microns [$core dy]] [expr {100 * $utilization}]]

# Collect the macros by stripe and bank
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros [list {*}[lrange [regexp -all -inline {\d+} [$inst getName]] end-1 end] $inst]
  }
}
verdict macro_count [expr {[llength $macros] == $sram_count}] "[llength $macros] of $sram_master"

# Find the side on which a macro's signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

# Check the macro field
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set top_bank_tops {}
foreach entry $macros {
  lassign $entry stripe bank inst
  set box [$inst getBBox]
  set left($stripe,$bank) [$box xMin]
  set bottom($stripe,$bank) [$box yMin]
  set top($stripe,$bank) [$box yMax]
  set side($stripe,$bank) [pin_side $inst]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict macro_grid_$stripe$bank [expr {$on_grid && [$inst isFixed]}] \
      "[$inst getName] at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient], fixed [$inst isFixed]"
}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set flush [expr {abs($top($stripe,0) - [$core yMax]) <= $grid}]
  verdict field_north_$stripe $flush "bank 0 top at [microns $top($stripe,0)], core top at [microns [$core yMax]]"
  set aligned 1
  for {set bank 1} {$bank < $banks} {incr bank} {
    if {$left($stripe,$bank) != $left($stripe,0) || $top($stripe,$bank) > $bottom($stripe,[expr {$bank - 1}])} {
      set aligned 0
    }
  }
  verdict column_$stripe $aligned "banks 0 to 3 stacked from north to south at x [microns $left($stripe,0)]"
  if {$stripe > 0} {
    set previous [expr {$stripe - 1}]
    verdict stripe_order_$stripe [expr {$left($stripe,0) > $left($previous,0)}] "stripe $stripe east of stripe $previous"
  }
  foreach {upper lower channel} {0 1 A 2 3 B} {
    set gap [microns [expr {$bottom($stripe,$upper) - $top($stripe,$lower)}]]
    set facing [expr {$side($stripe,$upper) eq "south" && $side($stripe,$lower) eq "north"}]
    verdict channel_$channel$stripe [expr {$facing && abs($gap - $channel_width) < 1.0}] \
        "banks $upper and $lower face each other ($side($stripe,$upper), $side($stripe,$lower)) across [format %.2f $gap] um"
  }
}

# Check the keep-outs
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
verdict blockages [expr {$soft >= $stripes - 1 && $hard >= 1}] "$soft soft blockages over the column gaps, $hard hard"

set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach entry $macros {
    set macro [lindex $entry 2]
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - $grid}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      set example [$inst getName]
    }
  }
}
verdict macro_halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"

foreach region [$block getRegions] {
  set name [$region getName]
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      lassign [$inst getLocation] x y
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  verdict region_$name [expr {$members > 0 && $outside == 0}] "$members cells, $outside outside the region"

  # Require every pattern of the fence to hold a cell
  set property [odb::dbStringProperty_find $region fence_patterns]
  if {$property eq "NULL"} {
    verdict fence_$name 0 "the region keeps no fence patterns"
    continue
  }
  set unmatched {}
  set patterns [$property getValue]
  foreach pattern $patterns {
    set found 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[string match $pattern [$inst getName]]} {
          set found 1
          break
        }
      }
      if {$found} break
    }
    if {!$found} {
      lappend unmatched $pattern
    }
  }
  verdict fence_$name [expr {[llength $unmatched] == 0}] \
      "[llength $patterns] patterns, [llength $unmatched] match no cell of the region: $unmatched"
}

# Keep other units' logic out of the channels
set strangers 0
set example ""
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![string match channels_* [$group getName]]} continue
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string first . $name] < 0 && [regexp {^sg13g2_(buf|inv|tie|dlygate)} $master]} continue
  if {[string match stripes* $name] || [string match spare_* $name]} continue
  incr strangers
  set example "$name ($master)"
}
verdict channel_contents [expr {$strangers == 0}] "$strangers cells of other units in the channels $example"

# Check that every port lies on its own edge
set die [$block getDieArea]
set misplaced {}
set layers_used {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set actual ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers_used [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} {
        set actual west
      } elseif {[$box xMax] >= [$die xMax]} {
        set actual east
      } elseif {[$box yMin] <= [$die yMin]} {
        set actual south
      } elseif {[$box yMax] >= [$die yMax]} {
        set actual north
      }
    }
  }
  if {$actual ne $expected || $expected eq ""} {
    lappend misplaced "$name on $actual, not $expected"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "$ports ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
set layers_used [lsort -unique $layers_used]
set allowed [list $pin_layer_horizontal $pin_layer_vertical]
set stray_layers {}
foreach layer $layers_used {
  if {$layer ni $allowed} {
    lappend stray_layers $layer
  }
}
verdict pin_layers [expr {[llength $stray_layers] == 0}] "signal pins on $layers_used"

# Trace the scan chains from scan_in to scan_out
# Repair may have put buffers into a chain, so the trace walks through buffers and inverters,
# and through the test_mode gate in front of each scan_out port.
proc driving_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [string match scan_out_gate_* [$inst getName]]} {
        set enable [[$inst findITerm B] getNet]
        set output [[$inst findITerm X] getNet]
        # Repair may buffer test_mode on its way to the gate.
        if {$enable ne "NULL" && [driving_port $enable] eq "test_mode" && $output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set flops {}
  set clocks {}
  set ending ""
  set problem ""
  while {$net ne "NULL"} {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      set problem "[llength $found] successors after [llength $flops] flops"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      set ending $item
      break
    }
    if {[lsearch -exact $stitched $item] >= 0} {
      set problem "a loop at [$item getName]"
      break
    }
    lappend flops $item
    lappend stitched $item
    lappend clocks [clock_root [[$item findITerm CLK] getNet]]
    if {[is_synchronizer [$item getName]]} {
      set problem "synchronizer stage [$item getName] in the chain"
      break
    }
    set net [[$item findITerm Q] getNet]
  }
  set clocks [lsort -unique $clocks]
  set chain_length($chain) [llength $flops]
  set expected [expr {$chain == $host_chain ? "host_clk" : "capture_clk"}]
  set passed [expr {$problem eq "" && $ending eq "scan_out\[$chain\]" && $clocks eq $expected}]
  verdict scan_chain_$chain $passed \
      "[llength $flops] flops on $clocks, ends at [expr {$ending eq "" ? "nothing" : $ending}] $problem"
  if {$chain != $host_chain} {
    lappend lengths [llength $flops]
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_balance [expr {$longest - $shortest <= 1}] "capture chains hold $shortest to $longest flops"

set candidates [scan_candidates $block]
set plain 0
foreach inst $candidates {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict scan_coverage [expr {$plain == 0 && [llength $candidates] == [llength $stitched]}] \
    "[llength $stitched] of [llength $candidates] flops stitched, $plain left unswapped"

# Check the spare islands by region
# Each island must hold its whole mix within a small span, in the fence or band it serves, and every
# spare flop must sit in a chain of its own clock.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> island] && $island ne "tie"} {
    dict lappend spares $island $inst
  }
}
proc in_fence {inst name} {
  lassign [$inst getLocation] x y
  foreach box [[$::block findRegion $name] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set expected_islands [dict create]
dict for {name -} $spare_west_islands {
  set mix [dict merge $spare_mix_logic [expr {[dict exists $spare_mix_changes $name] ? [dict get $spare_mix_changes $name] : {}}]]
  dict set expected_islands $name [list west $mix]
}
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  dict set expected_islands select$stripe [list "channels_${stripe}_A channels_${stripe}_B" $spare_mix_logic]
  foreach channel {A B} {
    dict set expected_islands read$stripe$channel [list channels_${stripe}_$channel $spare_mix_logic]
  }
}
set south_count [expr {int($core_width / $spare_south_pitch)}]
for {set index 0} {$index < $south_count} {incr index} {
  dict set expected_islands south$index [list south $spare_mix_repeat]
}
dict for {name -} $spare_east_islands {
  dict set expected_islands $name [list east $spare_mix_logic]
}
set span_limit [expr {round(60 * $dbu)}]
set band_top [expr {[$core yMin] + round($south_band_height * $dbu)}]
foreach kind {west channels south east} {
  set islands 0
  set cells 0
  set faults {}
  dict for {name entry} $expected_islands {
    lassign $entry place mix
    if {($kind eq "channels") != [string match channels_* [lindex $place 0]] || ($kind ne "channels" && $place ne $kind)} continue
    incr islands
    set members [expr {[dict exists $spares $name] ? [dict get $spares $name] : {}}]
    incr cells [llength $members]
    set counts [dict create]
    set xs {}
    set ys {}
    foreach inst $members {
      dict incr counts [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      if {$place eq "south"} {
        set nominal [expr {[$core xMin] + round(([string range $name 5 end] + 0.5) * $spare_south_pitch * $dbu)}]
        set inside [expr {$y < $band_top && abs($x - $nominal) < $span_limit}]
      } else {
        set inside 0
        foreach fence $place {
          set inside [expr {$inside || [in_fence $inst $fence]}]
        }
      }
      if {!$inside} {
        lappend faults "[$inst getName] outside $place"
      }
    }
    dict for {master count} $mix {
      if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
        lappend faults "$name has [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] of $count $master"
      }
    }
    if {[llength $xs] && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span_limit ||
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span_limit)} {
      lappend faults "$name spreads over more than 60 um"
    }
  }
  verdict spares_$kind [expr {$islands > 0 && [llength $faults] == 0}] \
      "$islands islands, $cells cells [lrange $faults 0 2]"
}
set stray {}
foreach island [dict keys $spares] {
  if {![dict exists $expected_islands $island]} {
    lappend stray $island
  }
}
verdict spares_known [expr {[llength $stray] == 0}] "[llength $stray] spare islands outside the plan $stray"

set spare_flops 0
set unchained {}
foreach {island members} $spares {
  foreach inst $members {
    if {[$inst findITerm CLK] eq "NULL"} continue
    incr spare_flops
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set wanted [expr {[dict exists $spare_east_islands $island] ? [lindex [dict get $spare_east_islands $island] 0] : "capture_clk"}]
    if {[lsearch -exact $stitched $inst] < 0 || $clock ne $wanted} {
      lappend unchained "[$inst getName] on $clock"
    }
  }
}
verdict spare_flops [expr {$spare_flops > 0 && [llength $unchained] == 0}] \
    "$spare_flops spare flops, [llength $unchained] outside a chain of their clock [lrange $unchained 0 2]"

set lengths_found {}
foreach chain [lsort -integer [array names chain_length]] {
  lappend lengths_found $chain_length($chain)
}
verdict scan_lengths [expr {$lengths_found eq $scan_chain_lengths}] \
    "chains hold [join $lengths_found {, }] flops (plan [join $scan_chain_lengths {, }])"

# Check the layer limits
verdict routing_layers [expr {$max_signal_layer eq "Metal5" && [lsearch -exact $routing_layers TopMetal1] < 0}] \
    "signals on $min_signal_layer to $max_signal_layer, tracks on [join $routing_layers { }]"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in $unused_layers || ([$net getSigType] eq "SIGNAL" && $layer eq $grid_layer)} {
        lappend high "[$net getName] on $layer"
      }
    }
  }
}
foreach layer $unused_layers {
  if {[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] ne "NULL"} {
    lappend high "tracks on $layer"
  }
}
verdict layer_limits [expr {[llength $high] == 0}] "[llength $high] shapes above their layer limit [lrange $high 0 2]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
