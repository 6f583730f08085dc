# Clock insertion delay and skew by domain, in one mode at one corner
source flow/setup.tcl

set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "full"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set insertion_limit 350.0
set skew_limit 80.0
set domains [expr {$mode eq "shift" ? {scan_clk} : {core_clk clk_fast clk_fe pclk}}]

# The latest database, else the placed one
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
if {$database eq "" || ![file exists $database]} {
  puts "FAIL clock_report $mode [string toupper $corner]: no database ($database)"
  exit 1
}

set ::clock_tree_built 1
load_stage $database $corner $mode
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# Nominal arrivals: the budget carries no OCV, so the derates are taken out
unset_timing_derate

# With scan_en held at 1 the timer passes no rising edge through the lane clock gates, so
# in shift their registers would have no clock. Its case analysis is lifted here: scan_en
# selects data only and changes no clock arrival.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Sinks: every register clock pin and every macro clock pin
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
}

# The mux synchronizers sit on the raw PLL clocks at the mux and clock on the falling edge,
# so they are left out of the domains, as are the clock gates, whose flops are counted.
set arrivals {}
set fanout {}
set unclocked 0
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  if {[string match u_clocks.u_core_mux.* $name]} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list [get_property $pin arrival_max_rise] $name]
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}

# A clock net that still feeds hundreds of sinks means that no tree was built
set widest 0
dict for {net count} $fanout {
  set widest [expr {max($widest, $count)}]
}

set failures {}
set title "clock_report $mode [string toupper $corner]"
puts "$title: [file tail $database], $parasitics, nominal rise arrivals"
puts [format "  %-10s %6s %8s %8s %8s %8s  %s" domain sinks min_ps mean_ps max_ps skew_ps "latest sink"]
foreach domain $domains {
  if {![dict exists $arrivals $domain]} {
    lappend failures "$domain reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $domain]]
  set earliest [lindex $sorted 0 0]
  lassign [lindex $sorted end] latest latest_sink
  set total 0.0
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $sorted]}]
  set skew [expr {$latest - $earliest}]
  puts [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f  %s" $domain [llength $sorted] $earliest $mean $latest $skew $latest_sink]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over the specification's %.0f ps" $domain $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over the specification's %.0f ps" $domain $skew $skew_limit]
  }
}
puts "  largest clock net fanout $widest, $unclocked sinks without exactly one clock"
if {$widest > 200} {
  set failures [linsert $failures 0 "clock tree not built"]
}
if {$unclocked} {
  lappend failures "$unclocked sinks without exactly one clock"
}

if {[llength $failures]} {
  puts "FAIL $title: [join $failures {; }]"
  exit 1
}
puts "PASS $title: insertion within $insertion_limit ps and skew within $skew_limit ps in every domain"
