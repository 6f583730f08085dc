# Timing repair after the tree, one mode and one corner a session as sign-off times them
source [file join [file dirname [info script]] back_end.tcl]

set step $::env(FLOW_REPAIR_STEP)
lassign [lrange $repair_steps [expr {3 * $step}] [expr {3 * $step + 2}]] mode corner actions
if {$mode eq ""} {
  error "repair step $step is not in the list"
}
set start [expr {$step == 0 ? "$build/cts.odb" : "$build/repair.odb"}]
set limit [expr {[info exists ::env(FLOW_SETUP_ITERATIONS)] ? $::env(FLOW_SETUP_ITERATIONS) : 3000}]

if {[llength $corner] > 1} {
  load_back_end_corners $start $corner $mode
} else {
  load_back_end $start $corner $mode
}
apply_dont_use
estimate_parasitics -placement
set before [slack_line "step $step $mode [string toupper [join $corner +]] before"]

# Slew, load and fanout first, then setup, then hold within the setup slack left
set scan_clock_lines ""
if {"scan_clock" in $actions} {
  set scan_clock_lines [balance_scan_clock]
  puts $scan_clock_lines
}
if {"design" in $actions} {
  repair_scan_enable $mode
  repair_clock_nets
}
if {"setup" in $actions} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $limit
}
if {"hold" in $actions} {
  set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input && is_clock"]
  set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $macro_clock_pins
  if {$mode eq "shift"} {
    set shift_ports [get_ports {fe_tvalid fe_tdata[*] fe_tuser[*] fe_rst_n rpt_ready core_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[*]}]
    set_input_delay {*}[at_mean_arrival scan_clk] -min -$shift_port_hold_margin $shift_ports
  }
  repair_timing -hold -hold_margin [hold_margin $mode] -setup_margin 0 -max_buffer_percent 30
}

# The clock mux cells stay FIRM through the tree only. A resized mux flop can overlap its
# neighbour, and FIRM cells are never legalized.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set after [slack_line "step $step $mode [string toupper [join $corner +]] after"]

set file [open $build/reports/repair.txt [expr {$step == 0 ? "w" : "a"}]]
if {$step == 0} {
  puts $file "Timing repair after the tree by flow/repair.tcl, placement parasitics, in ps"
  puts $file [slack_header]
}
puts $file $before
puts $file $after
if {$scan_clock_lines ne ""} {
  puts -nonewline $file $scan_clock_lines
}
if {$step == [llength $repair_steps] / 3 - 1} {
  puts $file [cell_area_line]
}
close $file
puts [slack_header]\n$before\n$after

write_db $build/repair.odb
