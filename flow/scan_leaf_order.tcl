# Scan chain order by clock leaf

# Find the next scan data pin below a net, through buffers and inverters
# Repair may have split a flop's output, so every buffered branch is searched. The chain's end is the
# scan_out gate of the chain.
proc next_scan_pin {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return ""
}

# Read each chain in its stitched order
set block [ord::get_db_block]
set restitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  set head ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set iterm [next_scan_pin $net]
    if {$iterm eq ""} {
      error "scan_leaf_order: chain $chain ends without its scan_out gate after [llength $flops] flops"
    }
    if {[[$iterm getMTerm] getName] eq "A"} {
      set tail $iterm
      break
    }
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm Q] getNet]
  }

  # Gather the flops of each leaf where the first of them stands in the chain
  # A leaf keeps the place of its first flop, and its flops keep their order, so the chain still
  # runs its loop and only the flops of a leaf come together.
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  dict for {leaf members} $leaves {
    lappend order {*}$members
  }
  set same_before 0
  set same_after 0
  foreach list_name {flops order} counter {same_before same_after} {
    set previous ""
    foreach inst [set $list_name] {
      if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr $counter
      }
      set previous $inst
    }
  }

  # Stitch the chain again in the new order
  # Each scan data pin leaves the buffered branch that repair gave it and takes its new predecessor's
  # output net, and buffers left without loads are removed below.
  set previous $head
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $tail disconnect
  $tail connect $previous
  incr restitched
  puts [format "scan_leaf_order: chain %d, %d flops on %d leaves, %d of %d steps within a leaf, %d before" \
      $chain [llength $order] [dict size $leaves] $same_after [expr {[llength $order] - 1}] $same_before]
}

# Remove the buffers and inverters left without loads
# Clock nets are left to the tree stage, which removes its own idle buffers.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan_leaf_order: $restitched chains stitched again, $removed buffers and inverters without loads removed"
