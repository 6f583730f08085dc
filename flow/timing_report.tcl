# Timing of one stage in one mode at one corner, extracted where the stage is routed
source [file join [file dirname [info script]] back_end.tcl]

set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_REPORT_MODE)
set corner $::env(FLOW_REPORT_CORNER)

load_back_end $build/$stage.odb $corner $mode
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set text "$stage, mode $mode, corner [string toupper $corner], $parasitics, by flow/timing_report.tcl, in ps\n"
append text [slack_header]\n[slack_line "$stage $mode [string toupper $corner]"]\n\n
append text [clock_latency_summary "Latency at the registers"]\n
append text [timing_summary "By clock group"]\n
if {$corner eq "ss"} {
  append text "Worst setup paths\n" [worst_paths 20]
}
write_report timing_${stage}_${mode}_${corner}.txt $text
