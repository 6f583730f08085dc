# Pin regions by side, shared by the floorplan and global placement

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Geometry in microns from the database, so the check reads the same figures
proc floorplan_geometry {} {
  global keepout_fraction
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set geometry [dict create \
    die_x0 [expr {[$die xMin] / double($micron)}] die_y0 [expr {[$die yMin] / double($micron)}] \
    die_x1 [expr {[$die xMax] / double($micron)}] die_y1 [expr {[$die yMax] / double($micron)}] \
    core_x0 [expr {[$core xMin] / double($micron)}] core_y0 [expr {[$core yMin] / double($micron)}] \
    core_x1 [expr {[$core xMax] / double($micron)}] core_y1 [expr {[$core yMax] / double($micron)}]]
  set side [expr {([dict get $geometry die_x1] - [dict get $geometry die_x0]) * $keepout_fraction}]
  # Whole placement pitches, rounded up so the keep-out covers the PLL's square
  set side [expr {ceil($side / 0.432 - 1e-9) * 0.432}]
  dict set geometry keepout [list [expr {[dict get $geometry die_x1] - $side}] [expr {[dict get $geometry die_y1] - $side}] \
    [dict get $geometry die_x1] [dict get $geometry die_y1]]
  return $geometry
}

proc constrain_pins {} {
  global pin_sides keepout_clock_pins clock_pin_span pin_layers
  set geometry [floorplan_geometry]
  dict with geometry {}
  lassign $keepout kx0 ky0 kx1 ky1
  set edge {west left east right north top south bottom}

  set placed {}
  dict for {side patterns} $pin_sides {
    set names {}
    foreach name [ports_matching $patterns] {
      if {$name ni $keepout_clock_pins} {
        lappend names $name
      }
    }
    switch $side {
      west  { set range "$die_y0-$die_y1" }
      south { set range "$die_x0-$die_x1" }
      east  { set range "$die_y0-[expr {$ky0 - 1.0}]" }
      north { set range "$die_x0-[expr {$kx0 - $clock_pin_span - 2.0}]" }
    }
    if {[llength $names]} {
      set_io_pin_constraint -pin_names $names -region [dict get $edge $side]:$range
    }
    lappend placed {*}$names
  }

  # Clock pins just west of the keep-out, beside the clock mux
  set clocks [ports_matching $keepout_clock_pins]
  set_io_pin_constraint -pin_names $clocks -region top:[expr {$kx0 - $clock_pin_span}]-[expr {$kx0 - 0.5}]
  lappend placed {*}$clocks

  set all [ports_matching *]
  set loose {}
  foreach name $all {
    if {$name ni $placed} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "ports without a side: $loose"
  }
}

proc place_block_pins {} {
  global pin_layers
  constrain_pins
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
    -corner_avoidance 2 -min_distance 0.192
}
