# Last setup misses after the ECO's routing, mended by flavor swaps on the routed database
source [file join [file dirname [info script]] back_end.tcl]

set mode $::env(FLOW_SWAP_STEP)
set corners {ss ff}
set input [expr {[file exists $build/swap.odb] ? "$build/swap.odb" : "$build/eco.odb"}]

# A faster flavor of the same cell keeps its footprint and pins, so the wires and their
# extraction stay as they are. In run release-62efc9f the ECO's reroute left one path at
# -0.7 ps, and one BUFx10 from L to SL took it to +8.7 ps on the same extraction.
load_back_end_corners $input $corners $mode
apply_dont_use
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set block [ord::get_db_block]

proc worst {kind} {
  set worst 1e9
  dict for {group figures} [slack_by_group $kind] {
    set worst [expr {min($worst, [lindex $figures 0])}]
  }
  return $worst
}

set before [slack_line "$mode before"]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Without an incremental global route, the swap crashes in the router's callback
if {[worst max] < 0} {
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -match_cell_footprint -setup_margin $eco_swap_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  global_route -end_incremental
}
set after [slack_line "$mode after"]

set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
    if {![dict exists $masters $name] || [string map {_SL _L} $master] ne [dict get $masters $name]} {
      error "the swap changed $name beyond its flavor"
    }
    lappend swapped "$name [dict get $masters $name] to $master"
  }
}

set fresh [expr {![file exists $build/reports/swap.txt]}]
set file [open $build/reports/swap.txt a]
if {$fresh} {
  puts $file "Flavor swaps by flow/eco_swap.tcl on the ECO's extraction, corners SS and FF together, in ps"
  puts $file [slack_header]
}
puts $file $before
puts $file $after
foreach line $swapped {
  puts $file "  $line"
}
close $file
puts [slack_header]\n$before\n$after\n[join $swapped \n]

if {[worst max] < 0 || [worst min] < 0} {
  error "flavor swaps in mode $mode left a miss: $after"
}
write_db $build/swap.odb
