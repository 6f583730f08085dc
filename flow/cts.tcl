# Clock tree: mux beside the clock pins, trunk and H-tree to four taps, SRAM clocks on the register tree
source [file join [file dirname [info script]] back_end.tcl]

load_back_end $build/scan.odb ss full 0
apply_dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

puts "clock ports buffered: [buffer_clock_ports {clk_fast clk_slow clk_fe pclk}]"

# Core and port clock muxes just inside the north edge, below clk_fast and clk_slow
set pin_x 0
set pin_y 0
foreach name $keepout_clock_pins {
  set box [[$block findBTerm $name] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $keepout_clock_pins]}]
  set pin_y [expr {max($pin_y, [$box yMax])}]
}
set mux_y [expr {[[$block getCoreArea] yMax] - round($clock_mux_offset * $micron)}]
set mux_cells [instances_matching $clock_mux_cells]
foreach inst $mux_cells {
  $inst setLocation [expr {round($pin_x)}] $mux_y
  $inst setPlacementStatus PLACED
}
puts "clock mux cells moved beside the clock pins: [llength $mux_cells]"

# A strong buffer beside each mux output drives the trunk, which an x1 NAND3 cannot
proc add_root_buffer {mux name} {
  global block clock_root_buffer
  set output [[$block findInst $mux] findITerm Y]
  set tree_net [$output getNet]
  set stub [odb::dbNet_create $block ${name}_mux]
  $output disconnect
  $output connect $stub
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  [$buffer findITerm A] connect $stub
  [$buffer findITerm Y] connect $tree_net
  $buffer setLocation {*}[[$block findInst $mux] getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set root_buffers {}
foreach mux {core port fe apb} {
  lappend root_buffers [add_root_buffer u_clocks.u_${mux}_mux.u_combine clock_root_$mux]
}
detailed_placement

# The tree builder would otherwise move the mux outputs to the middle of their sinks
foreach inst [concat [instances_matching {u_clocks.*}] $root_buffers] {
  $inst setPlacementStatus FIRM
}

# No repair may resize the inverter pairs. The gates and the combine stay free, since the
# scan clock balance and the branch delays later connect to their pins, which the database
# refuses on a cell that it must not touch.
set clock_inputs [instances_matching $clock_input_cells]
foreach inst $clock_inputs {
  $inst setDoNotTouch 1
}
puts "clk_fast inverters kept from repair: [llength $clock_inputs]"

# A clock gate whose gated net reaches an SRAM clock pin
proc macro_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    return 0
  }
  foreach iterm [$gated getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# SRAM clock pins off the tree until it is built. A pin behind its own clock gate leaves
# with the gate, which later takes the place of the pin's buffer.
set macro_clocks {}
set macro_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [macro_gate [$driver getInst]]} {
      set gate [$driver getInst]
      if {[llength [$net getITerms]] != 2} {
        error "clock gate [$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set gate_clock [$gate findITerm CLK]
      lappend macro_clocks [list $iterm [[$gate_clock getNet] getName] $gate]
      $gate_clock disconnect
      incr macro_gates
      continue
    }
    lappend macro_clocks [list $iterm [$net getName] ""]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks], $macro_gates of them behind a gate"

# Core trunk and H-tree
# The core's sinks are split into quadrants about their mean, and each quadrant hangs on a
# tap buffer. The taps sit at the same offsets from the centre, so the H-tree above them is
# balanced whatever the sinks' count in each quadrant.
set core_net [[[$block findInst clock_root_core] findITerm Y] getNet]
set core_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lappend core_sinks [list $iterm $x $y]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $core_sinks]}]
set centre_y [expr {$sum_y / [llength $core_sinks]}]
set arm_x 0.0
set arm_y 0.0
foreach sink $core_sinks {
  lassign $sink iterm x y
  set arm_x [expr {$arm_x + abs($x - $centre_x) / [llength $core_sinks]}]
  set arm_y [expr {$arm_y + abs($y - $centre_y) / [llength $core_sinks]}]
}
puts [format "core sinks %d, centre %.1f %.1f um, H-tree arms %.1f by %.1f um" [llength $core_sinks] \
  [expr {$centre_x / $micron}] [expr {$centre_y / $micron}] [expr {$arm_x / $micron}] [expr {$arm_y / $micron}]]

proc clock_buffer {name x y input output {master ""}} {
  global block clock_root_buffer
  if {$master eq ""} {
    set master $clock_root_buffer
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set trunk_nets [list $core_net]
set trunk_buffers {}
set htree_net [clock_net clock_htree_net]
lappend trunk_nets $htree_net
lappend trunk_buffers [clock_buffer clock_htree $centre_x $centre_y $core_net $htree_net $clock_htree_buffer]
set tap_nets {}
foreach side {west east} horizontal {-1 1} {
  foreach half {south north} vertical {-1 1} {
    set tap [string index $half 0][string index $side 0]
    set tap_net [clock_net clock_tap_${tap}_net]
    dict set tap_nets $tap $tap_net
    set x [expr {$centre_x + $horizontal * $arm_x}]
    set y [expr {$centre_y + $vertical * $arm_y}]
    lappend trunk_buffers [clock_buffer clock_tap_$tap $x $y $htree_net $tap_net]
  }
}

# The lane clock gates of a quadrant move beside its tap and hang on a buffer of their own
# there, level with the tap buffer. On a tap net, the tree builder gives the gates a tree
# of their own and puts an extra root buffer ahead of the registers' tree. Directly on the
# H-tree, a dozen gate pins slowed it by 30 ps.
set gate_nets {}
foreach sink $core_sinks {
  lassign $sink iterm x y
  set tap [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  $iterm disconnect
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [dict get $tap_nets $tap]
    continue
  }
  lassign [[$block findInst clock_tap_$tap] getLocation] tap_x tap_y
  # Toward the centre: the north-east tap stands at the corner of the PLL keep-out
  set inward [expr {$tap_x > $centre_x ? -1 : 1}]
  if {![dict exists $gate_nets $tap]} {
    dict set gate_nets $tap [clock_net clock_gates_${tap}_net]
    lappend trunk_buffers [clock_buffer clock_gates_$tap [expr {$tap_x + $inward * 2 * $micron}] $tap_y $htree_net [dict get $gate_nets $tap]]
  }
  $iterm connect [dict get $gate_nets $tap]
  $inst setLocation [expr {$tap_x + $inward * 4 * $micron}] $tap_y
}
foreach tap [dict keys $tap_nets] {
  puts "tap $tap: [expr {[llength [[dict get $tap_nets $tap] getITerms]] - 1}] sinks"
}

# Trunk and H-tree at double spacing on every layer and double width on M6 and M7. M2 to M5
# keep the minimum width: the release run of 61ee839, with double width on every layer, left
# 9 Rect Only markers on M5 (RECTONLY) where the H-tree's wide wire met the vias down to the
# tap and gate buffer pins, which the router could not clear in 30 iterations.
create_ndr -name clock_trunk -width {M6 *2 M7 *2} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}

# Trees below the taps, the other roots and the lane clock gates. Left to itself the tree
# builder also treats the short PLL nets as trees and balances them against everything
# below the mux, with over 400 ps of delay buffers ahead of the gates. Every gated net must
# be listed too, or it gets no tree.
set root_names {}
foreach inst $root_buffers {
  lappend root_names [[[$inst findITerm Y] getNet] getName]
}
set tree_names {}
foreach tap [dict keys $tap_nets] {
  lappend tree_names [[dict get $tap_nets $tap] getName]
}
foreach net [lrange $root_names 1 end] {
  lappend tree_names $net
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![macro_gate $inst]} {
    set gated [[[$inst findITerm GCLK] getNet] getName]
    lappend tree_names $gated
    lappend root_names $gated
  }
}
puts "clock nets given trees: [llength $tree_names]"

clock_tree_synthesis -clk_nets [join $tree_names " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# Far leaves get a second buffer. On the sparse port tree one leaf reached from the east
# report flops to the reset flops at the north edge, 92.5 um, and broke the clock-pin slew
# limit at TT (61.5 ps, release-34a1c06). Those flops stand beside the port tree's root.
proc split_far_leaves {} {
  global block micron clock_buffers clock_leaf_reach
  set lines {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} continue
    lassign [$inst getLocation] bx by
    set sinks {}
    set registers 0
    set farthest 0
    set far_point {}
    set near_point {}
    set nearest 1e18
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        set registers -1
        break
      }
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      lappend sinks [list $iterm $x $y]
      if {[regexp {^(SDF|DFF|DLL)} $master]} {
        incr registers
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$distance > $farthest} {
          set farthest $distance
          set far_point [list $x $y]
        }
        if {$distance < $nearest} {
          set nearest $distance
          set near_point [list $x $y]
        }
      }
    }
    if {$registers < 2 || $farthest <= $clock_leaf_reach * $micron} continue
    # Two groups about the nearest and the farthest register, refined from their centres
    set centres [list $near_point $far_point]
    for {set round 0} {$round < 8} {incr round} {
      set groups {{} {}}
      foreach sink $sinks {
        lassign $sink iterm x y
        set best 0
        set best_distance 1e18
        foreach centre $centres index {0 1} {
          lassign $centre cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $sink]]
      }
      set moved {}
      foreach group $groups {
        set sx 0.0
        set sy 0.0
        foreach sink $group {
          set sx [expr {$sx + [lindex $sink 1]}]
          set sy [expr {$sy + [lindex $sink 2]}]
        }
        lappend moved [list [expr {$sx / max(1, [llength $group])}] [expr {$sy / max(1, [llength $group])}]]
      }
      set centres $moved
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} continue

    # On the port tree a far group near the root hangs on the root, delayed later to the core's mean
    set feed $input
    set root [$block findInst clock_root_port]
    set above $inst
    while {$above ne $root && [string match BUF* [[$above getMaster] getName]]} {
      set driver [[[$above findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} break
      set above [$driver getInst]
    }
    lassign [lindex $centres 1] fx fy
    lassign [$root getLocation] rx ry
    set from_root [expr {$above eq $root && abs($fx - $rx) + abs($fy - $ry) <= $clock_leaf_reach * $micron}]
    if {$from_root} {
      set feed [[$root findITerm Y] getNet]
    }

    set net [odb::dbNet_create $block clock_split_[incr count]]
    $net setSigType CLOCK
    set copy [odb::dbInst_create $block [$inst getMaster] clock_split_buffer_$count]
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $net
    if {$from_root} {
      lappend ::split_branches clock_split_$count [$copy findITerm Y]
    }
    foreach sink [lindex $groups 1] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach buffer [list $inst $copy] centre $centres {
      lassign $centre cx cy
      $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
      $buffer setPlacementStatus PLACED
    }
    lappend lines [format "leaf %s split: farthest register %.1f um from its buffer, %d and %d sinks, the second fed from %s" \
      [$output getName] [expr {$farthest / double($micron)}] [llength [lindex $groups 0]] [llength [lindex $groups 1]] [$feed getName]]
  }
  if {$count} {
    detailed_placement
  }
  return $lines
}
set split_branches {}
set split_lines [split_far_leaves]
puts "far leaves split: [llength $split_lines]"
foreach line $split_lines {
  puts $line
}

# Each SRAM clock pin joins the nearest leaf buffer of its own tree, which also clocks the
# registers around it
proc tree_root {net} {
  global root_of root_names
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  if {$name in $root_names} {
    set root_of($name) $name
    return $name
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set root $name
  } else {
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
      set root [tree_root [[$inst findITerm A] getNet]]
    } else {
      set root $name
    }
  }
  set root_of($name) $root
  return $root
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set clocks_registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set clocks_registers 1
      break
    }
  }
  if {$clocks_registers} {
    lappend leaves [list $inst $output [tree_root $output]]
  }
}

set macro_clock_count 0
foreach item $macro_clocks {
  lassign $item iterm root gate
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst output leaf_root
    if {$leaf_root ne $root} continue
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $output
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # A buffer of its own beside the pin, fed from the leaf buffer's input, so that the macro
  # gets the leaf's latency without loading the leaf's net: hung on the leaf net itself, the
  # macro clock pins slowed 150 register clock pins to 96 ps of slew at TT in the routed trial.
  set leaf_buffer [$best getFirstOutput]
  set parent [[[$leaf_buffer getInst] findITerm A] getNet]
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $parent
    $gate setLocation [expr {max($x - 2 * $micron, [[$block getCoreArea] xMin])}] $y
    $gate setPlacementStatus PLACED
    puts [format "%s/%s behind gate %s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$gate getName] [$best getName] [expr {$best_distance / double($micron)}]]
    continue
  }
  set pin_net [odb::dbNet_create $block macro_clock_[incr macro_clock_count]]
  $pin_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[$leaf_buffer getInst] getMaster] macro_clock_buffer_$macro_clock_count]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $pin_net
  $buffer setLocation [expr {max($x - 2 * $micron, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  $iterm connect $pin_net
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($micron)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# {branch gap}: how far each branch's mean arrives ahead of the core's
proc branch_gaps {} {
  global branch_roots branch_clocks
  set times [register_latencies]
  set core [mean_of [dict values [dict get $times core_clk]]]
  set gaps {}
  foreach {branch driver} $branch_roots {
    set clock [expr {[dict exists $branch_clocks $branch] ? [dict get $branch_clocks $branch] : "core_clk"}]
    set values {}
    foreach pin [branch_registers [$driver getNet]] {
      if {[dict exists $times $clock $pin]} {
        lappend values [dict get $times $clock $pin]
      }
    }
    if {[llength $values]} {
      dict set gaps $branch [expr {$core - [mean_of $values]}]
    }
  }
  return $gaps
}

set inserted 0
proc delay_branch {driver count} {
  global block balance_buffer inserted
  for {set i 0} {$i < $count} {incr i} {
    set tree_net [$driver getNet]
    set feed [odb::dbNet_create $block clock_balance_${inserted}_in]
    $driver disconnect
    $driver connect $feed
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] clock_balance_$inserted]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $tree_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr inserted
  }
}

proc undelay_branch {driver} {
  set feed [$driver getNet]
  foreach iterm [$feed getITerms] {
    if {![$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set tree_net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  $driver disconnect
  $driver connect $tree_net
  odb::dbNet_destroy $feed
}

# One buffer each to learn its delay, then batches that stop short of the gap. A branch
# is left up to a buffer early rather than late, since a late branch sets the insertion.
proc balance_branches {} {
  global branch_roots balance_lines
  set gaps [branch_gaps]
  set added {}
  set steps {}
  foreach {branch driver} $branch_roots {
    dict set added $branch 0
    if {[dict exists $gaps $branch] && [dict get $gaps $branch] > 10} {
      delay_branch $driver 1
      dict set added $branch 1
    }
  }
  estimate_parasitics -placement
  set first $gaps
  set settled {}
  for {set round 0} {$round < 4} {incr round} {
    set next [branch_gaps]
    set batch 0
    foreach {branch driver} $branch_roots {
      if {![dict exists $next $branch] || [dict get $added $branch] == 0 || $branch in $settled} continue
      set previous [expr {[dict exists $steps $branch] ? [lindex [dict get $steps $branch] 0] : [dict get $first $branch]}]
      set count [expr {[dict exists $steps $branch] ? [lindex [dict get $steps $branch] 1] : 1}]
      set step_delay [expr {max(2.0, ($previous - [dict get $next $branch]) / max($count, 1))}]
      set more [expr {int(floor([dict get $next $branch] / $step_delay))}]
      dict set steps $branch [list [dict get $next $branch] $more]
      puts [format "balance round %d %s: gap %.1f ps, %.1f ps a buffer, %d more" $round $branch \
        [dict get $next $branch] $step_delay $more]
      if {$more > 0} {
        delay_branch $driver $more
        dict incr added $branch $more
        incr batch
      } elseif {[dict get $next $branch] < -0.5 * $step_delay && [dict get $added $branch] > 0} {
        # The first buffer also takes the tree's load off the driver, so it reads
        # faster than the rest and the next batch can overshoot: by two buffers on the
        # port branch in run gate1-db266b4
        set fewer [expr {min([dict get $added $branch], int(round(-[dict get $next $branch] / $step_delay)))}]
        for {set i 0} {$i < $fewer} {incr i} {
          undelay_branch $driver
        }
        dict incr added $branch [expr {-$fewer}]
        lappend settled $branch
        incr batch
      } else {
        lappend settled $branch
      }
    }
    if {$batch == 0} break
    estimate_parasitics -placement
  }
  set last [branch_gaps]
  foreach {branch driver} $branch_roots {
    if {![dict exists $first $branch]} continue
    lappend balance_lines [format "%-48s %9.1f %8d %9.1f" $branch [dict get $first $branch] [dict get $added $branch] [dict get $last $branch]]
  }
}

# Branches that arrive early against the core's mean, by a chain of buffers at each
# branch's root. The quadrants go first, so that the port flops and the lanes below their
# clock gates are then held to the core's final mean. The clk_fe and pclk trees are left
# as built: in mode shift their scan inputs are delayed instead.
set balance_lines [list [format "%-48s %9s %8s %9s" branch before_ps buffers after_ps]]
set branch_clocks {port clk_fast}
set branch_roots {}
foreach tap [dict keys $tap_nets] {
  lappend branch_roots tap_$tap [[$block findInst clock_tap_$tap] findITerm Y]
}
balance_branches

set branch_roots [list port [[$block findInst u_clocks.u_port_mux.u_combine] findITerm Y]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![macro_gate $inst]} {
    lappend branch_roots [string map {\\ ""} [$inst getName]] [$inst findITerm GCLK]
  }
}
balance_branches

# Split groups hung on the port root, after the port branch above them
if {[llength $split_branches]} {
  set branch_roots $split_branches
  foreach {branch driver} $split_branches {
    dict set branch_clocks $branch clk_fast
  }
  balance_branches
}
puts [report_table $balance_lines]

detailed_placement
check_placement -verbose
global_connect
check_supply 0
write_db $build/cts.odb
estimate_parasitics -placement

set text "Clock tree after flow/cts.tcl, mode full, SS, placement parasitics, clock wires on $clock_wire_layer\n"
append text [clock_latency_summary "Latency at the registers, from the clock ports"] \n
append text "Leaf nets split (farthest register beyond $clock_leaf_reach um): [llength $split_lines]\n"
foreach line $split_lines {
  append text "  $line\n"
}
append text "Branches delayed toward the core's mean (gap: core mean minus branch mean)\n" [report_table $balance_lines]
append text "Budget: 340 ps of insertion and 80 ps of skew within each domain\n\n"
tee -variable skew -quiet {report_clock_skew -setup}
append text $skew
append text \n[cell_area_line]\n
write_report cts.txt $text
report_clock_latency -include_internal_latency
