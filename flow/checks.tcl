# Stage checks that stop the flow

proc fail_if {problems what} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    error "[llength $problems] $what"
  }
  puts "check passed: no $what"
}

# Macros inside the die and clear of the keep-out, on the manufacturing grid, overlapping nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set die [$block getDieArea]
  set problems {}
  set boxes {}
  set keepout {}
  foreach blockage [$block getBlockages] {
    lappend keepout [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$grid > 1 && $value % $grid} {
        lappend problems "$name is off the manufacturing grid"
      }
    }
    foreach other $keepout {
      if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
        lappend problems "$name overlaps a placement blockage"
      }
    }
    foreach {other_name other} $boxes {
      if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
        lappend problems "$name overlaps $other_name"
      }
    }
    lappend boxes $name $box
  }
  fail_if $problems "illegal macro placement(s)"
}

# Every supply pin on a supply net; once cells are legal, each supply net whole and reaching them
proc check_supply {{grid 1}} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  fail_if $problems "unconnected supply pin(s)"
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Nothing unconstrained, no loop, no register without a clock
proc check_constraints {} {
  tee -variable said -quiet { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
  set lines [lsearch -all -inline -not [split $said \n] {}]
  puts $said
  fail_if $lines "timing setup problem(s) from check_setup"

  # check_setup misses an output whose delay was unset, so the paths are searched as well
  tee -variable said -quiet { report_checks -unconstrained -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 -path_group unconstrained }
  set endpoints {}
  foreach {line endpoint} [regexp -all -inline -line {^(\S+) .*\sINF\s.*$} $said] {
    if {[string first / $endpoint] < 0} {
      lappend endpoints "$endpoint (port)"
      continue
    }
    set master [get_property [get_cells [file dirname $endpoint]] ref_name]
    set direction [get_property [get_pins $endpoint] direction]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $master] && $direction eq "input" && ![regexp {/(CLK|clk|rclk|wclk)$} $endpoint]} {
      lappend endpoints "$endpoint ($master)"
    }
  }
  fail_if $endpoints "unconstrained endpoint(s)"
}
