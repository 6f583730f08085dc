# Scan chains stitched by location, with lockup latches between clock trees
source [file join [file dirname [info script]] back_end.tcl]

load_back_end $build/place_detail.odb ss full 0
apply_dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Clock tree of each scan flop: the cell that drives its clock pin before the tree is built
set driver_of {}
proc tree_of {inst} {
  global driver_of
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $driver_of $name]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set driver_of $name [[$driver getInst] getName]
    } elseif {[llength [$net getBTerms]]} {
      dict set driver_of $name [[lindex [$net getBTerms] 0] getName]
    } else {
      error "clock net $name of [$inst getName] has no driver"
    }
  }
  return [dict get $driver_of $name]
}

set trees {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend trees [tree_of $inst] $inst
  incr flop_count
}
if {$flop_count == 0} {
  error "no scan flops in the design"
}

# Serpentine through each tree in bands, the largest tree first
proc serpentine {insts} {
  global scan_band micron
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($scan_band * $micron))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so sorting by band last keeps the order along each band
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# In functional modes the timer still checks each hop into SI. A hop between the asynchronous
# trees is only bounded where the SDC bounds that crossing, so the trees follow one another
# as clk_fe, core_clk, pclk, clk_fast port flops, then the lane gates on core_clk.
set ordered_trees {}
foreach pattern $scan_tree_order {
  foreach tree [lsort -dictionary [dict keys $trees]] {
    if {[string match $pattern [string map {\\ ""} $tree]] && $tree ni $ordered_trees} {
      lappend ordered_trees $tree
    }
  }
}
foreach tree [lsort -dictionary [dict keys $trees]] {
  if {$tree ni $ordered_trees} {
    error "scan flops on clock tree $tree, which has no place in the stitching order"
  }
}
set sequence {}
set tree_lines {}
foreach tree $ordered_trees {
  lappend sequence {*}[serpentine [dict get $trees $tree]]
  lappend tree_lines [format "  %-58s %6d" [string map {\\ ""} $tree] [llength [dict get $trees $tree]]]
}

# Equal lengths, and no chain ends on a synchronizer's first stage
proc is_first_sync_stage {inst} {
  return [regexp {u_sync[^.]*\.stage\[0\]_reg$} [string map {\\ ""} [$inst getName]]]
}

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains)}]
  set members [lrange $sequence $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set tries 0
  while {[is_first_sync_stage [lindex $members end]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    if {[incr tries] > 3} {
      error "chain $chain keeps ending on a synchronizer"
    }
  }
  lappend chains $members
}

# Ports: scan_in gets an input buffer and its gate; scan_out gets its gate ahead of the output
# buffer, which the tie fed
proc port_location {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_cell {master name x y} {
  global block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name"
  }
  place_near $cell $x $y
  return $cell
}

proc remove_if_unloaded {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc scan_input {chain} {
  global block scan_port_buffer scan_port_gate
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "port scan_in\[$chain\] is missing"
  }
  lassign [port_location [$port getName]] x y
  set buffer [new_cell $scan_port_buffer scan_in_buffer_$chain $x $y]
  [$buffer findITerm A] connect [$port getNet]
  set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $buffered
  set gate [new_cell $scan_port_gate scan_in_gate_$chain $x $y]
  [$gate findITerm A] connect $buffered
  [$gate findITerm B] connect [scan_mode_net]
  set net [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm Y] connect $net
  return $net
}

# Scan ports are gated with scan_mode, so that in functional use the chains' ends carry
# nothing to or from the pads and case analysis leaves them no timing path.
proc scan_mode_net {} {
  global block
  set port [$block findBTerm scan_mode]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "port scan_mode is missing or unconnected"
  }
  return [$port getNet]
}

proc scan_output {chain last_net} {
  global block scan_port_buffer scan_port_gate
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "port scan_out\[$chain\] is missing"
  }
  lassign [port_location [$port getName]] x y
  set gate [new_cell $scan_port_gate scan_out_gate_$chain $x $y]
  [$gate findITerm A] connect $last_net
  [$gate findITerm B] connect [scan_mode_net]
  set net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $net
  set port_net [$port getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    if {$old ne "NULL"} {
      remove_if_unloaded $old
    }
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie or a buffer"
    }
    $driver disconnect
    if {[llength [$port_net getITerms]] == 0} {
      odb::dbInst_destroy $tie
    }
  }
  lassign [port_location [$port getName]] x y
  set buffer [new_cell $scan_port_buffer scan_out_buffer_$chain $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# Stitching
set lockups 0
set report_lines [list [format "%-6s %7s %8s %11s %7s  %-s" chain length lockups inversions parity "first flop -> last flop"]]
set order_lines [list "chain position element master clock_tree"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [scan_input $chain]
  set previous_tree ""
  set chain_lockups 0
  set position 0
  foreach inst $members {
    set tree [tree_of $inst]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      # Lockup latch on the launching tree, open while its clock is low
      lassign [$previous getLocation] x y
      set latch [new_cell $scan_lockup_master scan_lockup_${chain}_$chain_lockups $x $y]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
      [$latch findITerm Q] connect $previous_net
      lappend order_lines "$chain $position [$latch getName] $scan_lockup_master [string map {\\ ""} $previous_tree]"
      incr position
      incr chain_lockups
    }
    set scan_input_pin [$inst findITerm SI]
    $scan_input_pin disconnect
    $scan_input_pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_qn_[string map {\\ "" [ _ ] _ . _} [$inst getName]]"]
      [$inst findITerm QN] connect $previous_net
    }
    lappend order_lines "$chain $position [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] [string map {\\ ""} $tree]"
    incr position
    set previous $inst
    set previous_tree $tree
  }
  scan_output $chain $previous_net
  incr lockups $chain_lockups
  set length [llength $members]
  lappend report_lines [format "%-6d %7d %8d %11d %7s  %s -> %s" $chain $length $chain_lockups $length \
    [expr {$length % 2 ? "odd" : "even"}] [string map {\\ ""} [[lindex $members 0] getName]] [string map {\\ ""} [[lindex $members end] getName]]]
}

# Constant nets: trees by location, then the rest of the design with their case analysis lifted
set constant_lines [buffer_constant_nets]
puts $constant_lines
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supply 0

set text "Scan chains stitched by flow/scan_stitch.tcl\n"
append text "Every SDFH flop inverts (only QN), so a chain inverts once for each flop; lockup latches and port buffers do not invert.\n"
append text "$flop_count scan flops, $lockups lockup latches ($scan_lockup_master, named scan_lockup_*)\n"
append text "scan_in and scan_out gated with scan_mode ($scan_port_gate, named scan_in_gate_* and scan_out_gate_*)\n\n"
append text "Constant nets buffered by location\n$constant_lines\n\n"
append text [report_table $report_lines] \n
append text "Clock trees, in stitching order (sinks)\n" [report_table $tree_lines]
write_report scan_chains.txt $text
set file [open $build/reports/scan_chain_order.txt w]
puts $file "# Written by flow/scan_stitch.tcl: each chain from scan_in to scan_out"
puts $file [join $order_lines \n]
close $file

write_db $build/scan.odb
