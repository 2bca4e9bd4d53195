# Scan flop queries

proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[info exists ::clock_root_cache($key)]} {
    return $::clock_root_cache($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::clock_gate_cells} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::clock_root_cache($key) $root
  return $root
}

# List the flops that scan can take, plain or already swapped
proc scan_candidates {block} {
  set plain [dict keys $::scan_twins]
  set swapped [dict values $::scan_twins]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {($master in $plain || $master in $swapped) && ![is_synchronizer [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
