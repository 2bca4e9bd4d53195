# Capture engine timing of one mode and corner from the hand-off views

source $::env(PROJECT)/flow/settings.tcl
source $project/flow/stage_procs.tcl
source $project/flow/view_procs.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout
read_sdc $views/${design}_$mode.sdc
read_spef $views/${design}_$corner.spef

# Report setup and hold by clock
set report $views/reports/timing_${mode}_$corner.txt
report_stage_timing views "Timing of the $revision revision, $mode mode, $corner corner, written constraints and parasitics" $report
puts "view_timing: written $report"
