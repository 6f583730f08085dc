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
set core {}
set fanout {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {$clock eq "clk_fast" && [string match u_report.* $name]} {
    lappend port [list $arrival $name]
  } elseif {$clock eq "core_clk" && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend core $arrival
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
# A clock net that still feeds hundreds of core flops means that no tree was built
set widest [tcl::mathfunc::max 0 {*}[dict values $fanout]]
puts "  largest core clock net fanout $widest"
if {$widest > 200} {
  puts [format "FAIL %s: clock tree not built; a port flop %.1f ps from the core mean" $title $worst]
  exit 1
}
if {$worst > $skew_limit} {
  puts [format "FAIL %s: a port flop %.1f ps from the core mean, over the specification's %.0f ps" $title $worst $skew_limit]
  exit 1
}
puts [format "PASS %s: port flops within %.1f ps of the core mean (at most %.0f ps)" $title $worst $skew_limit]
