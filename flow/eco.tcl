# ECO after routing: repair what extraction still shows, one mode a session, then route again
source [file join [file dirname [info script]] back_end.tcl]

set step $::env(FLOW_ECO_STEP)
set corners {ss ff}

proc worst {kind} {
  set worst 1e9
  dict for {group figures} [slack_by_group $kind] {
    set worst [expr {min($worst, [lindex $figures 0])}]
  }
  return $worst
}

proc log_line {line} {
  global build
  set fresh [expr {![file exists $build/reports/eco.txt]}]
  set file [open $build/reports/eco.txt a]
  if {$fresh} {
    puts $file "ECO by flow/eco.tcl, corners SS and FF together, extracted after routing, in ps"
    puts $file [slack_header]
  }
  puts $file $line
  close $file
  puts $line
}

# Routing again: the repaired placement, or the routed database untouched when no mode needed a repair
if {$step eq "route"} {
  if {![file exists $build/eco_placed.odb]} {
    file copy -force $build/route.odb $build/eco.odb
    file copy -force $build/route.spef $build/eco.spef
    log_line "no repair: eco.odb is route.odb"
    exit
  }
  load_back_end_corners $build/eco_placed.odb $corners full
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -congestion_report_file $build/reports/eco_congestion.rpt
  detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
  global_connect
  set markers 0
  if {[file exists $build/reports/eco_drc.rpt]} {
    set file [open $build/reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  write_db $build/eco.odb
  extract_to_spef $build/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
  }
  log_line [slack_line "full after, routed"]
  log_line "router violations: $markers"
  log_line [cell_area_line]
  exit
}

# A repair round in one mode. The first starts from the routed database without its wires and
# guides: a repair on routed nets crashes in the global router's callbacks in this release.
# Nets that the repair touches are estimated from placement, all others keep their
# extracted parasitics.
set mode $step
set first [expr {![file exists $build/eco_placed.odb]}]
load_back_end_corners [expr {$first ? "$build/route.odb" : "$build/eco_placed.odb"}] $corners $mode
apply_dont_use
set block [ord::get_db_block]
if {$first} {
  foreach net [$block getNets] {
    $net clearGuides
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
log_line [slack_line "$mode before"]

# Cells before the repair, which stay where they are in legalization
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept [$inst getName] [[$inst getMaster] getName]
  }
}

# The clock ports' buffers and the scan enable's tree come from the tree and repair stages.
# Adding cells here, after the extracted parasitics are read, stops the estimator (EST-0104).
if {[worst max] >= 0 && [worst min] >= 0} {
  log_line "$mode meets timing: no repair"
  exit
}

repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -max_iterations 1000
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_pin_swap -skip_gate_cloning

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

log_line [slack_line "$mode after, placement estimates"]
write_db $build/eco_placed.odb
