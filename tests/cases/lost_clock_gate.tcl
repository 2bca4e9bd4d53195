# Lost clock gate in a layout database

# Move the leaves in the clock tree database (LOST_GATE_STAGE=cts) and route on from there. A routed
# database with a moved leaf keeps wires that no longer match its nets, and extraction refuses it.
set build $::env(BUILD)
set stage [expr {[info exists ::env(LOST_GATE_STAGE)] ? $::env(LOST_GATE_STAGE) : "final"}]
set flop_names [lmap bit {12 13 14 15} {string cat "counters\[2\].counter.limit_high\[$bit\]\$_DFF_PP0_"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the flops by their names without escapes
set flops {}
foreach inst [$block getInsts] {
  if {[plain_name $inst] in $flop_names} {
    lappend flops $inst
  }
}
if {[llength $flops] != [llength $flop_names]} {
  error "lost_clock_gate: [llength $flops] of [llength $flop_names] flops found"
}

# Walk up from each leaf buffer to the clock gate
set leaves [dict create]
foreach flop $flops {
  set leaf [[driver_of [[$flop findITerm CLK] getNet]] getInst]
  set inst $leaf
  while {![string match *lgcp* [[$inst getMaster] getName]]} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      error "lost_clock_gate: [plain_name $inst] is neither a buffer nor a clock gate"
    }
    set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
  }
  dict set leaves $leaf $inst
}

# Hang each leaf buffer on the gate's own clock
dict for {leaf gate} $leaves {
  set ungated [[$gate findITerm CLK] getNet]
  set input [$leaf findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $ungated
  puts "lost_clock_gate: [plain_name $leaf] moved from [plain_name $old] to [plain_name $ungated], above [plain_name $gate]"
}

file mkdir $build/lost_gate
write_db $build/lost_gate/$stage.odb
write_def $build/lost_gate/$stage.def
write_verilog $build/lost_gate/${stage}_layout.v
puts "lost_clock_gate: written $build/lost_gate/$stage.odb"
