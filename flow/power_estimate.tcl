# Workload power of a placed or clock-tree database: an estimate before routing, not sign-off
source [file join [file dirname [info script]] back_end.tcl]

set odb $::env(POWER_ODB)
set activity_file $::env(POWER_ACTIVITY)
set report_file $::env(POWER_REPORT)
set scope [expr {[info exists ::env(POWER_SCOPE)] ? $::env(POWER_SCOPE) : "marsabit_tb/dut"}]
set limits_file signoff/marsabit_sync.limits.toml
foreach file [list $odb $activity_file $limits_file] {
  if {![file exists $file]} {
    error "power estimate: $file is missing"
  }
}

# Database, TT libraries, mode full
read_db $odb
set ::clock_tree_built [expr {[llength [get_nets -quiet clknet_*]] > 0}]
read_libraries tt
set_parasitics_model
set_clock_wire_model
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
read_constraints full
estimate_parasitics -placement

# Ports
read_saif -scope $scope $activity_file

# Every signal below the scope, by its flattened name
set saif [open $activity_file]
set scope_path [split $scope /]
set path {}
set duration 0
set timescale 1e-12
set activity [dict create]
while {[gets $saif line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend path [string map {\\ ""} $name]
  } elseif {$line eq "(NET"} {
    lappend path ""
  } elseif {$line eq ")"} {
    set path [lrange $path 0 end-1]
  } elseif {[regexp {^\((\S+) .*\(T1 (\d+)\).*\(TC (\d+)\)} $line -> net high toggles]} {
    if {[lrange $path 0 [llength $scope_path]-1] eq $scope_path} {
      set inner [lsearch -all -inline -not -exact [lrange $path [llength $scope_path] end] ""]
      dict set activity [join [concat $inner [list [string map {\\ ""} $net]]] .] [list $high $toggles]
    }
  } elseif {[regexp {^\(DURATION\s+(\S+)\)} $line -> duration]} {
  } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us|ms|s)\)} $line -> count unit]} {
    set timescale [expr {$count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6 ms 1e-3 s 1.0} $unit]}]
  }
}
close $saif
if {![dict size $activity] || $duration <= 0} {
  error "power estimate: $activity_file has no activity below $scope"
}
set toggle_scale [expr {[sta::time_ui_sta 1.0] / ($duration * $timescale)}]

set annotated [dict create]
proc annotate {iterm figures invert} {
  global duration toggle_scale annotated
  set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  if {[dict exists $annotated $name]} return
  lassign $figures high toggles
  set duty [expr {double($high) / $duration}]
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  set density [expr {$toggles * $toggle_scale}]
  set duty [expr {min(1.0, max(0.0, $duty))}]
  set_power_activity -pins [sta::find_pin $name] -density $density -duty $duty
  dict set annotated $name [list $density $duty]
}

# Cells that the RTL instantiates (macros, clock gates, clock mux cells) keep their pin names.
# A register is named after the RTL bit it holds, which QN carries inverted.
set block [ord::get_db_block]
set registers 0
set registers_annotated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set key $name.[[$iterm getMTerm] getName]
    if {[$iterm getSigType] eq "SIGNAL" && [dict exists $activity $key]} {
      annotate $iterm [dict get $activity $key] 0
    }
  }
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  incr registers
  set bit [regsub {_reg$} $name ""]
  if {![dict exists $activity $bit]} continue
  incr registers_annotated
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      annotate $iterm [dict get $activity $bit] [expr {[[$iterm getMTerm] getName] eq "QN"}]
    }
  }
}

# Nets that kept their RTL names, at their drivers
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $activity $name]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      annotate $iterm [dict get $activity $name] 0
    }
  }
}

# The tool holds a pin's density under the inverse of its slew, and an unbuffered clock net of
# thousands of sinks has a slew of nanoseconds. Before the tree, the nets below the clock
# cells that carry the file's activity take release 1.2's clock-pin slew at TT, 47 ps.
if {!$::clock_tree_built} {
  set clock_pins {}
  dict for {name figures} $annotated {
    set pin [sta::find_pin $name]
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      lappend clock_pins {*}[get_pins -of_objects [get_nets -of_objects $pin]]
    }
  }
  set_assigned_transition 47 $clock_pins
}

# Share from the file; a file of another scope or design leaves most registers without
set ports 0
foreach port [$block getBTerms] {
  if {[dict exists $activity [$port getName]]} {
    incr ports
  }
}
set pins [sta::network_leaf_pin_count]
set from_file [expr {[dict size $annotated] + $ports}]
set register_share [expr {$registers ? double($registers_annotated) / $registers : 0.0}]
set share_line [format "activity from the file: %d of %d pins (%.1f%%), %d of %d registers (%.1f%%)" \
  $from_file $pins [expr {100.0 * $from_file / $pins}] \
  $registers_annotated $registers [expr {100.0 * $register_share}]]
puts $share_line
if {$register_share < 0.90} {
  error "power estimate: under 90% of the registers have activity from $activity_file (scope $scope)"
}

# A zero-delay simulation switches a logic net at most once a core clock cycle, but propagation
# by probabilities adds up every input's toggles through adder and XOR trees. Nets above one
# toggle a cycle, counted at the core clock's root in the file, are held there. The values are
# all read before any is set, because each set makes the tool propagate again.
set core_root [string map {/ .} [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
if {[dict exists $activity $core_root]} {
  set limit [expr {[lindex [dict get $activity $core_root] 1] / 2.0 * $toggle_scale / [sta::time_ui_sta 1.0]}]
} else {
  set limit [expr {1.0 / [sta::time_ui_sta [get_property [get_clocks core_clk] period]]}]
}
set held {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    lassign [get_property $pin activity] toggles duty
    if {$toggles > $limit && ![dict exists $annotated [get_full_name $pin]] && ![llength [get_property $pin clocks]]} {
      lappend held $pin $duty
    }
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density [expr {$limit * [sta::time_ui_sta 1.0]}] -duty $duty
}

# Report
set text "marsabit_sync power estimate, not sign-off: [file tail $odb], TT, mode full,\
[expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, placement parasitics,\
workload activity from [file tail $activity_file], by flow/power_estimate.tcl\n"
append text $share_line\n
append text [format "logic pins held at one toggle a core cycle, %.0f M toggles/s: %d\n" \
  [expr {$limit * 1e-6}] [expr {[llength $held] / 2}]]
tee -variable said -quiet {report_activity_annotation}
append text $said\n
tee -variable said -quiet {report_power}
append text $said\n

# Fixed macro power from the limits file
set fixed [dict create]
set section ""
set limits [open $limits_file]
while {[gets $limits line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set fixed $master $milliwatts
  }
}
close $limits
set fixed_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $fixed $master]} {
    set fixed_mw [expr {$fixed_mw + [dict get $fixed $master]}]
  }
}

# Groups in mW; the tool gives internal, switching, leakage and total for each
set figures [sta::design_power [sta::cmd_scene]]
set group_mw {}
foreach group {total sequential combinational clock macro} index {0 1 2 3 4} {
  dict set group_mw $group [expr {1e3 * [lindex $figures [expr {$index * 4 + 3}]]}]
}
set total_mw [dict get $group_mw total]
if {![string is double -strict $total_mw] || $total_mw <= 0} {
  error "power estimate: the tool gave no total power"
}
append text [format "%-22s %9s\n" group mW]
foreach group {clock sequential combinational macro} {
  append text [format "%-22s %9.2f\n" $group [dict get $group_mw $group]]
}
append text [format "%-22s %9.2f\n" "macro fixed (limits)" $fixed_mw]
append text [format "estimate_mw %.2f\n" [expr {$total_mw + $fixed_mw}]]
set report [open $report_file w]
puts -nonewline $report $text
close $report
puts $text
