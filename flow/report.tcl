# Timing of the placed design in one mode at one corner
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_REPORT_MODE)
set corner $::env(FLOW_REPORT_CORNER)

load_stage $build/$stage.odb $corner $mode
estimate_parasitics -placement

set summary [timing_summary "$stage, mode $mode, corner [string toupper $corner], ideal clocks, placement parasitics"]
if {$corner eq "ss"} {
  append summary "Worst setup paths\n" [worst_paths 30]
}
puts $summary
set report [open $build/reports/${stage}_${mode}_${corner}.txt w]
puts $report $summary
close $report
