# Last setup misses after the ECO's routing, mended by flavor swaps on the routed database
source [file join [file dirname [info script]] back_end.tcl]

set mode $::env(FLOW_SWAP_STEP)
set phase $::env(FLOW_SWAP_PHASE)
set corners {ss ff}
set input [expr {[file exists $build/swap.odb] ? "$build/swap.odb" : "$build/eco.odb"}]
set list_file $build/reports/swap_$mode.list

# A faster flavor of the same cell keeps its footprint and pins, so the wires and their
# extraction stay as they are. In run release-62efc9f the ECO's reroute left one path at
# -0.7 ps, and one BUFx10 from L to SL took it to +8.7 ps on the same extraction.
#
# Two sessions a mode. The decision (phase decide) times the mode on the ECO's extraction
# and lets repair_timing choose the swaps inside an incremental global route, without
# which the swap crashes in the router's callback. Ending that incremental route drops the
# detailed wires of every net on a swapped cell (run release-5a83d03: two nets open at
# sign-off), so this session writes only the list of swaps. The second session (phase
# apply) reads the database alone and swaps the masters with swapMaster, which keeps every
# wire, and fails if a wire of a net on a swapped cell changes.
if {$phase eq "apply"} {
  read_db $input
  set db [ord::get_db]
  set block [ord::get_db_block]
  set in [open $list_file]
  set lines [split [string trim [read $in]] \n]
  close $in
  set applied 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "swap list names $name or $master_name, which the database lacks"
    }
    set wires {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        dict set wires [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire count]}]
      }
    }
    if {![$inst swapMaster $master]} {
      error "swapMaster refused $name to $master_name"
    }
    dict for {net_name count} $wires {
      set wire [[$block findNet $net_name] getWire]
      set now [expr {$wire eq "NULL" ? 0 : [$wire count]}]
      if {$count == 0 || $now != $count} {
        error "net $net_name on $name has $now wire items after the swap, $count before"
      }
    }
    puts "swapped $name to $master_name, [dict size $wires] nets keep their wires"
    incr applied
  }
  puts "$applied swaps applied in mode $mode"
  write_db $build/swap.odb
  exit
}
if {$phase ne "decide"} {
  error "FLOW_SWAP_PHASE is $phase, not decide or apply"
}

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
set list {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
    if {![dict exists $masters $name] || [string map {_SL _L} $master] ne [dict get $masters $name]} {
      error "the swap changed $name beyond its flavor"
    }
    lappend swapped "$name [dict get $masters $name] to $master"
    lappend list "$name $master"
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
set out [open $list_file w]
foreach line $list {
  puts $out $line
}
close $out
