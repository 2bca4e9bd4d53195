# Scan chain stitching

source $::env(PROJECT)/flow/scan_trace.tcl

set block [ord::get_db_block]

# Sort the scan flops by clock domain
set capture_flops {}
set host_flops {}
foreach inst [scan_candidates $block] {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  switch $clock {
    capture_clk { lappend capture_flops $inst }
    host_clk { lappend host_flops $inst }
    default { error "scan_stitch: [$inst getName] has no clock port behind it ($clock)" }
  }
}
puts "scan_stitch: [llength $capture_flops] capture flops, [llength $host_flops] host flops"

# Order a chain as a loop from the south edge
# The chain climbs its west half and returns down its east half, so both ends lie near the scan pins.
proc loop_order {flops} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Split the capture flops into equal slices from west to east
set capture_chains [expr {$scan_chains - 1}]
set points {}
foreach inst $capture_flops {
  set box [$inst getBBox]
  lappend points [list $inst [$box xMin]]
}
set points [lsort -integer -index 1 $points]
set total [llength $points]
for {set chain 0} {$chain < $capture_chains} {incr chain} {
  set first [expr {$chain * $total / $capture_chains}]
  set last [expr {($chain + 1) * $total / $capture_chains - 1}]
  set members {}
  foreach point [lrange $points $first $last] {
    lappend members [lindex $point 0]
  }
  set chains($chain) [loop_order $members]
}
set chains($host_chain) [loop_order $host_flops]

# Give an output pin a net, making one where it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_net_[incr ::scan_net_count]"]
    $iterm connect $net
  }
  return $net
}
set scan_net_count 0

# Remove a net that drives nothing, with the cells that only fed it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs $other
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# Find the chain-end gate and its enable
set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_out_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set test_mode [$block findBTerm test_mode]
if {$scan_out_gate_master eq "NULL" || $scan_out_buffer_master eq "NULL" || $test_mode eq "NULL" || [$test_mode getNet] eq "NULL"} {
  error "scan_stitch: no and2 cell or no test_mode net"
}

# Stitch each chain from scan_in to scan_out
# Each scan_out port leaves its constant driver, which is removed once it drives nothing else.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "scan_stitch: no scan ports for chain $chain"
  }
  set previous [$input getNet]
  foreach inst $chains($chain) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is stitched already"
    }
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }

  # Gate the chain end with test_mode, so scan_out stays low in functional mode
  set last [lindex $chains($chain) end]
  set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$chain"]
  set location [$last getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$test_mode getNet]

  set old [$output getNet]
  $output disconnect
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated

  # Drive the port from a buffer of its own, as every switching port has
  set buffer [odb::dbInst_create $block $scan_out_buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated
  set driven [odb::dbNet_create $block "scan_out_driven_$chain"]
  [$buffer findITerm X] connect $driven
  $output connect $driven
  puts "scan_stitch: chain $chain holds [llength $chains($chain)] flops"
}
