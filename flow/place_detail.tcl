# Detailed placement with design and setup repair at SS
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

load_stage $build/place_global.odb
apply_dont_use

# Ties next to their loads, buffers at the ports, then slew, load and fanout
repair_tie_fanout -separation 1 [lindex $tie_cells 0]/[lindex $tie_cells 1]
repair_tie_fanout -separation 1 [lindex $tie_cells 2]/[lindex $tie_cells 3]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

run_hook place_detail
check_placement -verbose
check_macros
check_supply

estimate_parasitics -placement
set summary [timing_summary "detailed placement, mode $flow_mode, SS, ideal clocks"]
puts $summary
set report [open $build/reports/place_detail_timing.txt w]
puts $report $summary
close $report
write_db $build/place_detail.odb
