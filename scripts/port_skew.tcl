# Skew of the clk_fast port flops against the mean arrival at the core flops, mode full
source flow/setup.tcl

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set skew_limit 80.0

set database ""
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
} else {
  foreach stage {final fill eco route route_global repair cts scan place_detail} {
    if {[file exists $build/$stage.odb]} {
      set database $build/$stage.odb
      break
    }
  }
}
set title "port_skew full [string toupper $corner]"
if {$database eq "" || ![file exists $database]} {
  puts "FAIL $title: no database ($database)"
  exit 1
}

set ::clock_tree_built 1
load_stage $database $corner full
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
unset_timing_derate

# Port stage flops on clk_fast, core flops on core_clk
set port {}
set port_cells {}
set core {}
set core_arrival {}
set fanout {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  if {$clock eq "clk_fast" && [string match u_report.* $name]} {
    lappend port [list $arrival $name]
    lappend port_cells [list $cell $arrival]
  } elseif {$clock eq "core_clk" && ![string match ICG* [get_property $cell ref_name]]} {
    lappend core $arrival
    dict set core_arrival [get_full_name $cell] $arrival
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
  }
}
if {![llength $port] || ![llength $core]} {
  puts "FAIL $title: [llength $port] port flops and [llength $core] core flops found"
  exit 1
}

set total 0.0
foreach arrival $core {
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $core]}]
set port [lsort -real -index 0 $port]
lassign [lindex $port 0] earliest earliest_pin
lassign [lindex $port end] latest latest_pin
set worst [expr {max($latest - $mean, $mean - $earliest)}]

puts "$title: [file tail $database], nominal rise arrivals"
puts [format "  core flops  %6d, mean %.1f ps" [llength $core] $mean]
puts [format "  port flops  %6d, %.1f to %.1f ps (%s, %s)" [llength $port] $earliest $latest $earliest_pin $latest_pin]

# Core flops that each port path joins
# Per-path differences are reported, not judged against the limit.
set path_group {
  u_report.rpt_valid_reg          {report handshake}
  u_report.report_acknowledge_reg {report handshake}
  u_report.rpt_data_reg           {report data}
  u_report.ofs_valid_reg          {offset handshake}
  u_report.offset_acknowledge_reg {offset handshake}
  u_report.ofs_word_reg           {offset word}
}
set acknowledge_group {acknowledge to core}
set joins {}
foreach entry $port_cells {
  lassign $entry cell arrival
  set instance [get_full_name $cell]
  regsub -all {\[[0-9]+\]} $instance {} base
  set group [expr {[dict exists $path_group $base] ? [dict get $path_group $base] : $base}]

  set data_pin ""
  foreach pin [get_pins -of_objects $cell] {
    if {[string match */D [get_full_name $pin]]} {
      set data_pin $pin
    }
  }
  foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
    set source [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $core_arrival $source]} {
      dict lappend joins $group [list $instance $source [expr {$arrival - [dict get $core_arrival $source]}]]
    }
  }

  # Only functional D pins count, not the scan links into SI
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      if {![string match */D [get_full_name $end]]} continue
      set sink [get_full_name [get_cells -of_objects $end]]
      if {[dict exists $core_arrival $sink]} {
        dict lappend joins $acknowledge_group [list $instance $sink [expr {$arrival - [dict get $core_arrival $sink]}]]
      }
    }
  }
}

puts [format "  %-20s %5s %5s %9s %9s" "port path" port core worst_ps mean_ps]
set groups {}
foreach group [concat [dict values $path_group] [list $acknowledge_group] [dict keys $joins]] {
  if {$group ni $groups} {
    lappend groups $group
  }
}
set missing {}
foreach group $groups {
  if {![dict exists $joins $group]} {
    lappend missing $group
    puts [format "  %-20s %5s %5d %9s %9s" $group - 0 - -]
    continue
  }
  set pairs [dict get $joins $group]
  set total 0.0
  set extreme 0.0
  foreach pair $pairs {
    set difference [lindex $pair 2]
    set total [expr {$total + $difference}]
    if {abs($difference) > abs($extreme)} {
      set extreme $difference
    }
  }
  set port_count [llength [lsort -unique [lmap pair $pairs {lindex $pair 0}]]]
  set core_count [llength [lsort -unique [lmap pair $pairs {lindex $pair 1}]]]
  puts [format "  %-20s %5d %5d %+9.1f %+9.1f" $group $port_count $core_count $extreme [expr {$total / [llength $pairs]}]]
}

# A clock net that still feeds hundreds of core flops means that no tree was built
set widest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
puts "  largest core clock net fanout $widest"
if {$widest > 200} {
  puts [format "FAIL %s: clock tree not built; a port flop %.1f ps from the core mean" $title $worst]
  exit 1
}
if {[llength $missing]} {
  puts [format "FAIL %s: no core flop found on the %s paths" $title [join $missing {, }]]
  exit 1
}
if {$worst > $skew_limit} {
  puts [format "FAIL %s: a port flop %.1f ps from the core mean, over the specification's %.0f ps" $title $worst $skew_limit]
  exit 1
}
puts [format "PASS %s: port flops within %.1f ps of the core mean (at most %.0f ps)" $title $worst $skew_limit]
