# ECO after routing: timing repair on extracted parasitics, one mode a session, then routing of the changed nets
source [file join [file dirname [info script]] back_end.tcl]

set step $::env(FLOW_ECO_STEP)
set corners {ss ff}
run_hook eco

proc log_line {line} {
  global build
  set fresh [expr {![file exists $build/reports/eco.txt]}]
  set file [open $build/reports/eco.txt a]
  if {$fresh} {
    puts $file "ECO by flow/eco.tcl, corners SS and FF together, in ps"
    puts $file [slack_header]
  }
  puts $file $line
  close $file
  puts $line
}

# Endpoints below a slack, worst first: {endpoint slack} pairs
proc misses {kind bound} {
  tee -variable said -quiet [list report_checks -path_delay $kind -format end -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $bound]
  set found {}
  foreach line [split $said \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 4 || [lindex $fields end] ni {(MET) (VIOLATED)}} continue
    lassign [list [lindex $fields 0] [lindex $fields end-1]] name slack
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  set pairs {}
  dict for {name slack} $found {
    lappend pairs [list $name $slack]
  }
  return [lsort -real -index 1 $pairs]
}

proc worst {kind} {
  set worst 1e9
  dict for {group figures} [slack_by_group $kind] {
    set worst [expr {min($worst, [lindex $figures 0])}]
  }
  return $worst
}

proc named {endpoints} {
  set names {}
  foreach endpoint [lrange $endpoints 0 9] {
    lassign $endpoint name slack
    lappend names "$name $slack"
  }
  if {[llength $endpoints] > 10} {
    lappend names "and [expr {[llength $endpoints] - 10}] more"
  }
  return [join $names ", "]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Pins of every signal net, and master and location of every instance
proc netlist_snapshot {block} {
  set pins {}
  foreach net [signal_nets $block] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [list $pins $cells]
}

# ---------------------------------------------------------------- routing and extraction

if {$step eq "route"} {
  if {![file exists $build/eco_placed.odb]} {
    file copy -force $build/route.odb $build/eco.odb
    file copy -force $build/route.spef $build/eco.spef
    log_line "no repair: eco.odb is route.odb"
    exit
  }
  load_back_end_corners $build/eco_placed.odb $corners full
  # Every signal wire goes, and the router starts again from the global routes that the
  # repair steps kept up to date, with the route stage's layers. Routing only the changed
  # nets stopped in run release-67ead8c after 25 minutes with DRT-1231
  # (u_capture.staged[435]_reg/SE has no access point). The sign-off command's closing notes (asap7, at 20,000 cells and more) give the
  # same stop and, after routing every net again on its guides, slack within 7 ps.
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [signal_nets $block] {
    # Clock nets keep their wires, so that the clock arrivals that the repair timed stay as
    # they were: in run release-34a1c06, with the clock nets routed again too, setup read
    # 25 ps worse once extracted than on the repair's estimates; with them kept (run
    # eco2-34a1c06, same database) it read +4.4 ps against +11.9 ps estimated.
    if {[$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  log_line "route: $destroyed wires removed, the signal nets but the clock nets routed again on their global routes"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted after the ECO"
  }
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
  log_line [slack_line "full after, extracted"]
  log_line "router violations: $markers"
  log_line [cell_area_line]
  if {$markers > 0} {
    error "the ECO's routing left $markers violations"
  }
  exit
}

# ---------------------------------------------------------------- repair in one mode

set mode $step
set input [expr {[file exists $build/eco_placed.odb] ? "$build/eco_placed.odb" : "$build/route.odb"}]
load_back_end_corners $input $corners $mode
apply_dont_use
set block [ord::get_db_block]

# Nets that an earlier mode changed have no wires until the final routing, so they keep
# the placement estimate over their stale extraction.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
foreach net [signal_nets $block] {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}
log_line [slack_line "$mode before"]

set setup_before [worst max]
set hold_before [worst min]
# Mode full also mends slew and load on the extracted parasitics: in run release-34a1c06,
# 49 pins of two wide data nets that the design repair had passed on placement parasitics
# read up to 374 ps of slew at SS against 320 ps.
# Hold is mended up to its margin whenever a path is within it, because the ECO's routing of
# every net moves hold by a few ps: in run layout-c1d87d3 shift read +0.2 ps here, was left
# alone, and came out at -0.036 ps once routed again (FF, report_buffer to rpt_data).
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $mode ne "full"} {
  log_line "$mode meets timing: no repair"
  exit
}

global_route -start_incremental
lassign [netlist_snapshot $block] pins_before cells_before

if {$mode eq "full"} {
  repair_design -cap_margin $design_cap_margin
}

if {$setup_before < 0} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -max_passes 10
}
if {$hold_before < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -skip_pin_swap -skip_gate_cloning

  # The hold repair can give up on a few endpoints (RSZ-0064): a buffer right at each load mends them
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    set left [misses min 0]
    if {![llength $left]} break
    foreach endpoint $left {
      set pin [lindex $endpoint 0]
      if {[get_pins -quiet $pin] eq ""} continue
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_${mode}_hold_$added -net_name eco_${mode}_hold_${added}_net
      incr added
    }
  }
  if {$added} {
    log_line "$mode: $added hold buffers at single loads"
  }
}

# Only new and resized cells move in legalization
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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

# Wires go from every net whose pins changed or moved; the others keep theirs
lassign [netlist_snapshot $block] pins_after cells_after
set changed {}
dict for {name list} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
    dict set changed $name 1
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

set setup_after [worst max]
set hold_after [worst min]
log_line [slack_line "$mode after, estimates"]
log_line "$mode: [dict size $changed] nets changed, $destroyed wires removed, [cell_area_line]"

# A pass that leaves misses beyond the bound, or makes the worst slack worse, stops the flow
set left {}
if {$setup_after < -$eco_slack_bound || ($setup_before < 0 && $setup_after < $setup_before)} {
  lappend left "setup: [named [misses max [expr {-$eco_slack_bound}]]]"
}
if {$hold_after < -$eco_slack_bound || ($hold_before < 0 && $hold_after < $hold_before)} {
  lappend left "hold: [named [misses min [expr {-$eco_slack_bound}]]]"
}
if {[llength $left]} {
  set line "ECO in mode $mode did not converge, left below [expr {-$eco_slack_bound}] ps: [join $left {; }]"
  log_line $line
  error $line
}

write_db $build/eco_placed.odb
