# Capture engine parasitics of one corner

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/view_procs.tcl

# Take the corner's capacitance factor
# The rules hold one nominal model, so the file's capacitance unit carries the corner's factor.
set corner $::env(CORNER)
set factor [dict get $capacitance_factors $corner]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $layout

# Extract the routed wires as the routing stage does
set start [clock milliseconds]
extract_parasitics -ext_model_file $extraction_rules
set spef $views/${design}_$corner.spef
write_spef $spef.nominal

# Scale the capacitance to the corner
set source [open $spef.nominal]
set target [open $spef w]
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([\d.]+)\s+(\S+)} $line - value unit]} {
    puts $target [format "*C_UNIT %s %s" [expr {$value * $factor}] $unit]
    set scaled 1
    break
  }
  puts $target $line
}
fcopy $source $target
close $source
close $target
file delete $spef.nominal
if {!$scaled} {
  error "extract: no capacitance unit in the header of $spef"
}
puts [format "extract: written %s, capacitance x%.2f, %.1f s" $spef $factor \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
