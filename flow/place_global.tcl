# Global placement, timing-driven, with the pins placed from a first pass
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Step times, for the landing checks' budget
set step_start [clock seconds]
proc step_time {name} {
  global step_start
  puts "step time $name: [expr {[clock seconds] - $step_start}] s"
  set step_start [clock seconds]
}

load_stage $build/tap.odb
apply_dont_use
check_constraints
step_time "load and constraint check"

global_placement -skip_io -density $place_density -pad_left $place_pad -pad_right $place_pad
step_time "placement without pins"
place_block_pins
step_time "pin placement"
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad
step_time "timing- and routability-driven placement"

global_connect

run_hook place_global
check_macros
check_supply 0

estimate_parasitics -placement
set summary [timing_summary "global placement, mode $flow_mode, SS, ideal clocks"]
puts $summary
set report [open $build/reports/place_global_timing.txt w]
puts $report $summary
close $report
step_time "checks and timing summary"
write_db $build/place_global.odb
