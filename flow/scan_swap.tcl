# Scan flop swap

source $::env(PROJECT)/flow/scan_trace.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the netlist has no scan_en net"
}

# Swap each flop outside the synchronizers for its scan twin
# The kit's scan flops have two more pins than their plain masters, so swapMaster refuses them,
# and each flop is rebuilt under its own name with its nets carried over.
set swapped 0
set kept 0
foreach inst [scan_candidates $block] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer stages kept"
