# Shared by the stages after placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] timing.tcl]

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 40
set clock_wire_layer M5
set clock_mux_cells {u_clocks.u_core_mux.* u_clocks.u_port_mux.*}
set clock_mux_offset 4.0
set balance_buffer BUFx4_ASAP7_75t_SL
# Leaf split distance, um
set clock_leaf_reach 60.0
# scan_clk repeaters to the fe and APB muxes. BUFx4 every 40 um put fe's registers 17 ps
# after the core's in shift (placement estimate), so its delay buffers could not balance it.
set scan_clock_repeater BUFx12_ASAP7_75t_SL
set scan_clock_spacing 80.0

# Scan
set scan_chains 16
set scan_band 4.32
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_port_gate AND2x2_ASAP7_75t_L
set scan_tree_order {u_clocks.u_fe_mux.* u_clocks.u_core_mux.* u_clocks.u_apb_mux.* u_clocks.u_port_mux.* u_xcorr.g_lane*.u_clock_gate.*}

# Repair
set hold_buffer BUFx2_ASAP7_75t_L
# Margins over what placement parasitics show. The routed trial of 754a87d, extracted and
# timed by sign-off, came out 33 ps worse in setup (full, SS) than the repair's 10 ps
# margin. Its hold misses after routing were few: three SRAM input pins at FF (-4.7 ps)
# and, in mode shift, a few hundred input-port paths (-71 ps), which see the spread of
# the whole tree against its mean arrival. A general hold margin of 25 ps put 14,858
# endpoints under repair, so hold keeps 10 ps everywhere, and only the SRAM clock pins
# (by hold uncertainty) and the input ports in shift (by a lower minimum input delay)
# get more, in the repair sessions only. The ECO mends what extraction still shows.
set setup_margin 35
# The closure run's extraction put one FF driver 2.8% over its load limit, which the repair
# at SS with placement parasitics had not seen: the repair now loads both corners, with margin.
set design_cap_margin 10
set hold_margins {full 10 half 10 shift 10}
set macro_hold_margin 25
set shift_port_hold_margin 60
# ECO margins, over the placement estimates of the nets that it changes. On the routed
# database of run routed-b715fab, whole paths on placement estimates, clock tree included,
# read hold up to 18 ps better than extraction (FF, full) and setup up to 46 ps better (SS, full).
# The ECO's repair keeps the extraction of every net it leaves alone: in run eco-5ed3ae3 its
# hold repair to 5.0 ps came out at 2.7 ps once routed and extracted (FF, shift), a gap of
# 2.3 ps, with only the changed nets routed again. The ECO now routes every net again on its
# global route, where the sign-off command's closing notes give slack within 7 ps, so hold
# keeps 8 ps.
# Setup repair first ran in run release-67ead8c (-18.7 to +23.9 ps on estimates, full, SS).
set eco_setup_margin 10
set eco_hold_margin 8
# Flavor swaps after the ECO's routing are timed on the final wires' extraction, so they need
# only the few ps between the flow's extraction and sign-off's
set eco_swap_margin 3
# An ECO pass that leaves a miss below -eco_slack_bound stops the flow
set eco_slack_bound 0
proc hold_margin {mode} {
  return [dict get $::hold_margins $mode]
}
# The main mode comes last, since the other modes' hold buffers can cost it setup. Hold at FF
# is repaired with SS loaded too, so that its buffers keep the slow corner's setup.
set repair_steps {
  full {ss ff} {design}
  shift {ss ff} {scan_clock hold}
  half {ss ff} {setup hold}
  full {ss ff} {setup hold}
  full ss {setup}
}

# Routing
set layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set rcx_rules $platform/rcx_patterns.rules

# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5 at 19.
proc set_clock_wire_model {} {
  global clock_wire_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# A stage's start: database, one corner's libraries, wire models, the mode's constraints.
# After the tree the SDC is read with ::clock_tree_built set, so that port budgets
# take a reference pin at the mean arrival.
proc load_back_end {odb corner mode {tree 1}} {
  set ::clock_tree_built $tree
  read_db $odb
  read_libraries $corner
  set_parasitics_model
  set_clock_wire_model
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  read_constraints $mode
}

proc write_report {name text} {
  global build
  set file [open $build/reports/$name w]
  puts -nonewline $file $text
  close $file
  puts $text
}

# Instances whose names match any of the patterns
proc instances_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Clock latency at the registers of each clock, by the procedure that the SDC sources for
# port budgets; clock gates and macros are left out as there
proc clock_latency_summary {title} {
  set lines [list $title [format "%-12s %8s %8s %8s %8s %9s" clock sinks min_ps mean_ps max_ps spread_ps]]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        lappend times [sta::time_sta_ui $seconds]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-12s %8d %8.1f %8.1f %8.1f %9.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
  }
  return [report_table $lines]
}

# Registers below a net, through the tree's buffers
proc branch_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[branch_registers $output]
      }
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found [string map {\\ ""} [$inst getName]]/CLK
    }
  }
  return $found
}

proc register_latencies {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      # With several corners loaded, the first one defined
      set name [string map {\\ ""} [sta::get_full_name $pin]]
      dict for {corner seconds} $corners {
        if {![dict exists $times $clock $name]} {
          dict set times $clock $name [sta::time_sta_ui $seconds]
        }
      }
    }
  }
  return $times
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean latency of each mux's registers on scan_clk
proc scan_means {pins} {
  set times [dict get [register_latencies] scan_clk]
  set means {}
  dict for {mux list} $pins {
    set values {}
    foreach pin $list {
      if {[dict exists $times $pin]} {
        lappend values [dict get $times $pin]
      }
    }
    dict set means $mux [mean_of $values]
  }
  return $means
}

# Repeaters from (x0, y0) to (x1, y1), vertical first; returns the last net
proc scan_clock_chain {name net x0 y0 x1 y1 master spacing} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {max(1, int(ceil($length / ($spacing * $micron))))}]
  set rise [expr {abs($y1 - $y0)}]
  for {set i 0} {$i < $repeaters} {incr i} {
    set along [expr {$i * $length / double($repeaters)}]
    if {$along <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
      set y $y1
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_clock_${name}_$i]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block scan_clock_${name}_${i}_out]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
  }
  return $net
}

# scan_clk in mode shift. The port drives two buffers beside its pin, one for the core and
# port muxes beside it and one heading the repeaters to the fe and APB muxes, and delay
# buffers at the earlier muxes' scan inputs bring their registers to within a buffer of the
# latest mean. Driving all four muxes from the port cost 44 ps at the core (release-34a1c06).
proc balance_scan_clock {} {
  global balance_buffer scan_clock_repeater scan_clock_spacing
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  set port_box [[$block findBTerm scan_clk] getBBox]
  set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set net [[$block findBTerm scan_clk] getNet]
  set scan_pins {}
  foreach mux {core port fe apb} {
    dict set scan_pins $mux [[$block findInst u_clocks.u_${mux}_mux.u_gate_scan] findITerm A]
  }
  foreach iterm [$net getITerms] {
    if {[lsearch -exact [dict values $scan_pins] $iterm] < 0} {
      error "scan_clk also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [[$block findInst u_clocks.u_core_mux.u_gate_scan] getLocation] north_x north_y
  lassign [[$block findInst u_clocks.u_fe_mux.u_gate_scan] getLocation] fe_x fe_y
  lassign [[$block findInst u_clocks.u_apb_mux.u_gate_scan] getLocation] apb_x apb_y
  set south_x [expr {($fe_x + $apb_x) / 2}]
  set south_y [expr {($fe_y + $apb_y) / 2}]
  set north_net [scan_clock_chain north $net $x0 $y0 $north_x $north_y $balance_buffer $scan_clock_spacing]
  set south_net [scan_clock_chain south $net $x0 $y0 $south_x $south_y $scan_clock_repeater $scan_clock_spacing]
  foreach mux {core port fe apb} target [list $north_net $north_net $south_net $south_net] {
    set pin [dict get $scan_pins $mux]
    $pin disconnect
    $pin connect $target
  }
  estimate_parasitics -placement

  set roots {}
  foreach mux {core port fe apb} {
    dict set roots $mux [[[$block findInst u_clocks.u_${mux}_mux.u_combine] findITerm Y] getNet]
  }
  set pins {}
  dict for {mux root} $roots {
    dict set pins $mux [branch_registers $root]
  }
  set count 0
  set added {}
  set means [scan_means $pins]
  set first $means
  set step_delay 0
  for {set round 0} {$round < 6} {incr round} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set batch 0
    dict for {mux mean} $means {
      set gap [expr {$latest - $mean}]
      set more [expr {$step_delay == 0 ? ($gap > 10 ? 1 : 0) : int(floor($gap / $step_delay))}]
      if {$more <= 0} continue
      set pin [[$block findInst u_clocks.u_${mux}_mux.u_gate_scan] findITerm A]
      for {set i 0} {$i < $more} {incr i} {
        set net [$pin getNet]
        set next [odb::dbNet_create $block scan_clock_delay_${count}_out]
        $next setSigType CLOCK
        $pin disconnect
        $pin connect $next
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] scan_clock_delay_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation {*}[[$pin getInst] getLocation]
        $buffer setPlacementStatus PLACED
        incr count
      }
      dict incr added $mux $more
      incr batch $more
    }
    if {$batch == 0} break
    estimate_parasitics -placement
    set previous $means
    set means [scan_means $pins]
    if {$step_delay == 0} {
      # The first round adds one buffer to each early mux, which gives a buffer's delay
      set delays {}
      dict for {mux mean} $means {
        if {[dict exists $added $mux]} {
          lappend delays [expr {$mean - [dict get $previous $mux]}]
        }
      }
      set step_delay [expr {max(2.0, [mean_of $delays])}]
    }
  }
  set lines [list "scan_clk balance at the clock muxes, mean register latency in ps" [format "%-6s %9s %8s %9s" mux before buffers after]]
  dict for {mux mean} $means {
    lappend lines [format "%-6s %9.1f %8d %9.1f" $mux [dict get $first $mux] [expr {[dict exists $added $mux] ? [dict get $added $mux] : 0}] $mean]
  }
  return [report_table $lines]
}

# A clock port that meets logic gets a buffer beside its pin, as every switching port must.
# Ports that already drive only buffers are left as they are.
proc buffer_clock_ports {ports} {
  global balance_buffer
  set block [ord::get_db_block]
  set added 0
  foreach name $ports {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} continue
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_buffer] ${name}_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  return $added
}

# Nets that case analysis holds constant get no slew from the timer, so repair_design
# leaves them as one wide net. They are buffered here by location instead: the sinks are
# split in halves across the longer side until a group is small enough for one buffer,
# and then the buffers are grouped the same way until one buffer is left for the driver.
set constant_tree_leaf BUFx4_ASAP7_75t_L
set constant_tree_branch BUFx8_ASAP7_75t_L
set constant_tree_leaf_sinks 24
set constant_tree_branch_sinks 8
set constant_pins {scan_en scan_mode u_detect.u_cordic.bypass_select_reg/QN}

proc location_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [location_groups [lrange $sorted $half end] $size]]
}

proc buffer_by_location {net prefix} {
  global constant_tree_leaf constant_tree_branch constant_tree_leaf_sinks constant_tree_branch_sinks
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set level 0
  set added 0
  set size $constant_tree_leaf_sinks
  set master [[ord::get_db] findMaster $constant_tree_leaf]
  while {[llength $items] > 1} {
    set next {}
    set index 0
    foreach group [location_groups $items $size] {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set name ${prefix}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm Y] connect $branch
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr added
    }
    set items $next
    set size $constant_tree_branch_sinks
    set master [[ord::get_db] findMaster $constant_tree_branch]
    incr level
  }
  return $added
}

# Every net that a mode's case analysis holds constant and that fans out widely: the scan
# enable, scan mode and the CORDIC's bypass select
proc buffer_constant_nets {} {
  global constant_pins
  set block [ord::get_db_block]
  set lines {}
  foreach name $constant_pins {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      set net [$port getNet]
    } else {
      lassign [split $name /] inst_name pin_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "constant net driver $inst_name is missing"
      }
      set net [[$inst findITerm $pin_name] getNet]
    }
    if {$net eq "NULL"} {
      error "$name drives no net"
    }
    # Past a lone buffer, such as a port's input buffer
    while {[llength [$net getITerms]] - ([llength [$net getBTerms]] ? 0 : 1) == 1} {
      set sink ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set sink $iterm
        }
      }
      if {![string match BUF* [[[$sink getInst] getMaster] getName]]} break
      set net [[[$sink getInst] findITerm Y] getNet]
    }
    set sinks [expr {[llength [$net getITerms]] - ([llength [$net getBTerms]] ? 0 : 1)}]
    set added 0
    if {$sinks > $::constant_tree_leaf_sinks} {
      set added [buffer_by_location $net [string map {. _ / _ [ _ ] _} $name]]
    }
    lappend lines [format "  %-32s %6d sinks %4d buffers" $name $sinks $added]
  }
  return [join $lines \n]
}

# Scan enable and scan mode are constants in every mode, so the timer puts no slew on their
# nets and repair_design leaves them alone. Their case analysis is lifted while the design is
# repaired, then set again to the mode's values.
proc repair_scan_enable {mode} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -cap_margin $::design_cap_margin
  set value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $value [get_ports {scan_en scan_mode}]
}

# Worst slack, total negative slack and failing endpoints in one line for each check
proc slack_line {label} {
  set line [format "%-28s" $label]
  foreach kind {max min} {
    set worst 1e9
    set total 0.0
    set failing 0
    dict for {group figures} [slack_by_group $kind] {
      lassign $figures group_worst group_total group_failing
      set worst [expr {min($worst, $group_worst)}]
      set total [expr {$total + $group_total}]
      incr failing $group_failing
    }
    append line [format " %9.1f %11.1f %6d" $worst $total $failing]
  }
  return $line
}

proc slack_header {} {
  return [format "%-28s %9s %11s %6s %9s %11s %6s" "" setup_wns setup_tns fails hold_wns hold_tns fails]
}

# Cells and area without fill, taps and macros
proc cell_area_line {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }
  return [format "cells %d, cell area %.1f um2" $count $area]
}

# Several corners in one session, for the ECO
proc load_back_end_corners {odb corners mode} {
  global platform
  set ::clock_tree_built 1
  read_db $odb
  define_corners {*}$corners
  source $platform/liberty_suppressions.tcl
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
  set_parasitics_model
  set_clock_wire_model
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  read_constraints $mode
}

# Extraction drops the router's patches from the database, so it comes after write_db
proc extract_to_spef {spef} {
  global rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
