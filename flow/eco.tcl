# ECO on the routed database: repair what extraction still shows, then incremental routing
source [file join [file dirname [info script]] back_end.tcl]

set mode $::env(FLOW_ECO_MODE)
set input $::env(FLOW_ECO_INPUT)
set corners {ss ff}

load_back_end_corners $build/$input.odb $corners $mode
apply_dont_use
foreach corner $corners {
  read_spef -corner $corner $build/$input.spef
}

proc worst {kind} {
  set worst 1e9
  dict for {group figures} [slack_by_group $kind] {
    set worst [expr {min($worst, [lindex $figures 0])}]
  }
  return $worst
}

# The first round starts the log
set log_fresh [expr {$input eq "route"}]
proc log_line {line} {
  global build log_fresh
  set file [open $build/reports/eco.txt [expr {$log_fresh ? "w" : "a"}]]
  if {$log_fresh} {
    puts $file "ECO rounds by flow/eco.tcl, corners SS and FF together, extracted, in ps"
    puts $file [slack_header]
    set log_fresh 0
  }
  puts $file $line
  close $file
}

set before [slack_line "$mode before"]
log_line $before
puts [slack_header]\n$before
if {[worst max] >= 0 && [worst min] >= 0} {
  puts "mode $mode meets timing: no ECO"
  write_db $build/eco.odb
  if {$input ne "eco"} {
    file copy -force $build/$input.spef $build/eco.spef
  }
  exit
}

# Cells before the repair: master and place
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -max_iterations 500
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a new, resized or moved cell is routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
    incr moved
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells changed or moved ($moved moved), [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted after the ECO"
}
global_connect
write_db $build/eco.odb

extract_to_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
set after [slack_line "$mode after, [dict size $nets] nets"]
log_line $after
puts [slack_header]\n$after
