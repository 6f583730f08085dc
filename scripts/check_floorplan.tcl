# Holds a placed database to the floorplan and scan targets of the flow's settings
source flow/config.tcl
source flow/pins.tcl

set database $::env(CHECK_DB)
set unstitched_ok [expr {[info exists ::env(CHECK_SCAN_UNSTITCHED)] && $::env(CHECK_SCAN_UNSTITCHED)}]
if {![file exists $database]} {
  error "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {value} {
  global micron
  return [expr {$value / double($micron)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMax]] > $x0 + 1e-6 && [um [$box xMin]] < $x1 - 1e-6 && [um [$box yMax]] > $y0 + 1e-6 && [um [$box yMin]] < $y1 - 1e-6}]
}

set geometry [floorplan_geometry]
dict with geometry {}
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

# The specification's PLL square, a quarter of the die width on a side, not the
# flow's rounded keep-out, so that a keep-out short of it is seen
set quarter [expr {$die_w / 4.0}]
set kx0 [expr {$die_x1 - $quarter}]
set ky0 [expr {$die_y1 - $quarter}]
set kx1 $die_x1
set ky1 $die_y1

# Die
set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]
result die [expr {$aspect <= $max_aspect}] [format "%.2f x %.2f um, aspect %.2f (at most %.2f)" $die_w $die_h $aspect $max_aspect]

# Utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr instances
  }
}
set keepout_in_core [expr {max(0, min($kx1, $core_x1) - max($kx0, $core_x0)) * max(0, min($ky1, $core_y1) - max($ky0, $core_y0))}]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_in_core}]
set utilization [expr {($cell_area + $macro_area) / $free}]
result utilization [expr {$utilization <= $max_placed_utilization}] \
  [format "%.1f%% of %.0f um2 (cells %.0f um2 in %d instances, macros %.0f um2; at most %.0f%%)" \
    [expr {100 * $utilization}] $free $cell_area $instances $macro_area [expr {100 * $max_placed_utilization}]]

# Keep-out: a hard blockage over the PLL square, no cells or rows, and no metal below M6
set corner_blockage {}
set keepout_west $kx0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && abs([um [$box xMax]] - $kx1) < 1e-6 && abs([um [$box yMax]] - $ky1) < 1e-6} {
    set corner_blockage [list [um [$box xMin]] [um [$box yMin]]]
  }
}
if {[llength $corner_blockage]} {
  lassign $corner_blockage bx0 by0
  set keepout_west $bx0
  set keepout_w [expr {$kx1 - $bx0}]
  set keepout_h [expr {$ky1 - $by0}]
  set side_ok [expr {min($keepout_w, $keepout_h) >= $quarter - 1e-6 && max($keepout_w, $keepout_h) < $quarter + 0.432}]
  result keepout_size $side_ok [format "hard blockage %.3f by %.3f um at the northeast corner (at least a quarter of the die width, %.3f um, and within one pitch of it)" \
    $keepout_w $keepout_h $quarter]
} else {
  result keepout_size 0 "no hard blockage at the northeast corner"
}
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside [$inst getName]
  }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    incr rows
  }
}
result keepout_rows [expr {!$rows}] "$rows rows reach into the keep-out"
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $kx0 + 1e-6 && [um [$box yMin]] <= $ky0 + 1e-6 && [um [$box xMax]] >= $kx1 - 1e-6 && [um [$box yMax]] >= $ky1 - 1e-6} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $obstructed} {
    lappend missing $layer
  }
}
result keepout_obstructions [expr {![llength $missing]}] "routing obstructions on M1 to M5 (missing: $missing)"
set low_layers {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5}
set metal {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $kx0 $ky0 $kx1 $ky1]} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $low_layers} {
        lappend metal "[$net getName] $layer"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1] && [[$box getTechLayer] getRoutingLevel] < 6} {
        lappend metal "[$bterm getName] pin"
      }
    }
  }
}
result keepout_metal [expr {![llength $metal]}] "[llength $metal] shapes below M6 in the keep-out [lrange [lsort -unique $metal] 0 4]"

# Pins by side
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {abs([um [$box xMin]] - $die_x0) < 1e-3} { lappend sides west }
    if {abs([um [$box xMax]] - $die_x1) < 1e-3} { lappend sides east }
    if {abs([um [$box yMin]] - $die_y0) < 1e-3} { lappend sides south }
    if {abs([um [$box yMax]] - $die_y1) < 1e-3} { lappend sides north }
  }
  return [lsort -unique $sides]
}
set wrong {}
set unplaced {}
dict for {side patterns} $pin_sides {
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    set found [pin_side $bterm]
    if {![llength $found]} {
      lappend unplaced $name
    } elseif {$found ne $side} {
      lappend wrong "$name on $found, not $side"
    }
  }
}
set all [ports_matching *]
set listed {}
dict for {side patterns} $pin_sides {
  lappend listed {*}[ports_matching $patterns]
}
foreach name $all {
  if {$name ni $listed} {
    lappend wrong "$name has no side"
  }
}
result pin_sides [expr {![llength $wrong] && ![llength $unplaced]}] \
  "[llength $all] ports, [llength $wrong] on a wrong side, [llength $unplaced] unplaced [lrange [concat $wrong $unplaced] 0 4]"
# Pin sides of the specification's floorplan. scan_clk is the one listed exception:
# it enters on the north edge beside the PLL clocks, because from the south its
# insertion would pass the specification's limit.
set target_sides {
  west  {fe_* clk_fe}
  east  {rpt_* ofs_*}
  north {clk_fast clk_slow}
  south {apb_* pclk scan_*}
}
set target_exceptions {scan_clk north}
set missed {}
set excepted {}
dict for {side patterns} $target_sides {
  foreach name [ports_matching $patterns] {
    set found [pin_side [$block findBTerm $name]]
    if {$found eq $side} continue
    if {[dict exists $target_exceptions $name] && [dict get $target_exceptions $name] eq $found} {
      lappend excepted "$name on $found"
    } else {
      lappend missed "$name on $found, not $side"
    }
  }
}
result pin_targets [expr {![llength $missed]}] \
  "pins on the specification's sides, [llength $missed] missed [lrange $missed 0 4], listed exception: [expr {[llength $excepted] ? [join $excepted ", "] : "none"}]"

set far {}
foreach name [ports_matching $keepout_clock_pins] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [um [$box xMax]]
  if {$x > $keepout_west || $x < $keepout_west - $clock_pin_span} {
    lappend far [format "%s at %.2f" $name $x]
  }
}
result clock_pins [expr {![llength $far]}] "[join $keepout_clock_pins {, }] within $clock_pin_span um west of the keep-out blockage $far"
set high {}
foreach name [ports_matching {rpt_* ofs_*}] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[um [$box yMax]] > $ky0} {
    lappend high $name
  }
}
result east_pins [expr {![llength $high]}] "report and offset pins south of the keep-out [lrange $high 0 4]"

# Macros: the edge that holds their signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2.0 > $centre} {
      incr east
    } else {
      incr west
    }
  }
  return [expr {$east > $west ? "east" : "west"}]
}
set misturned {}
set capture {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    set box [$inst getBBox]
    if {[pin_edge $inst] ne "east"} {
      lappend misturned "[$inst getName] faces [pin_edge $inst]"
    }
    if {[um [$box xMax]] > $core_x0 + ($core_x1 - $core_x0) / 3.0} {
      lappend misturned "[$inst getName] lies outside the west third"
    }
  } elseif {$master eq "fakeram_256x64"} {
    lappend capture $inst
  }
}
set centre_x 0.0
foreach inst $capture {
  set box [$inst getBBox]
  set centre_x [expr {$centre_x + ([um [$box xMin]] + [um [$box xMax]]) / 2.0 / [llength $capture]}]
}
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set above 0
foreach inst $capture {
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set toward [expr {$x < $centre_x ? "east" : "west"}]
  if {[pin_edge $inst] ne $toward} {
    lappend misturned "[$inst getName] faces [pin_edge $inst], away from the channel"
  }
  if {[um [$box yMin]] >= $centre_y} {
    incr above
  }
}
if {[llength $capture] != 4 || $above != 2} {
  lappend misturned "the capture macros do not stand two above and two below the centre line"
}
result macro_orientation [expr {![llength $misturned]}] "pins face the logic as planned [lrange $misturned 0 4]"

# Routing layers
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set low [lsearch $layers $min_routing_layer]
set top [lsearch $layers $max_routing_layer]
set outside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set index [lsearch $layers [[$box getTechLayer] getName]]
      if {$index < $low || $index > $top} {
        lappend outside "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Signal wires are judged once the design is routed; until then there must be none.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
result signal_wires [expr {!$routed}] "$routed routed signal nets; their layers and the keep-out are not judged by this check yet"
set tracks {}
foreach name [lrange $layers $low $top] {
  if {[$block findTrackGrid [$tech findLayer $name]] eq "NULL"} {
    lappend tracks $name
  }
}
result routing_layers [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7" && ![llength $outside] && ![llength $tracks]}] \
  "signals on $min_routing_layer to $max_routing_layer, pins within them, tracks on each (off-range pins: [lrange $outside 0 4], layers without tracks: $tracks)"

# Scan flops, and whether the chains are stitched. An unstitched flop's SI takes its own QN,
# perhaps through the buffers that repair added.
proc si_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 8} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port" : ""}]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set scan 0
set plain {}
set self_looped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    incr scan
    set source [si_source $inst]
    if {$source eq "" || $source eq $inst} {
      incr self_looped
    }
  } elseif {[regexp {^DFF[HL]QN?x} $master]} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend plain [$inst getName]
    }
  }
}
result scan_flops [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, [llength $plain] plain flops with a scan twin [lrange $plain 0 4]"
if {$self_looped == 0} {
  result scan_chains 1 "every scan flop's SI is stitched"
} elseif {$unstitched_ok} {
  result scan_chains 1 "not stitched yet: $self_looped scan flops wait for a chain (allowed by CHECK_SCAN_UNSTITCHED)"
} else {
  result scan_chains 0 "$self_looped scan flops are not on a chain"
}

# SLVT share
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / max(1, $instances)}]
result slvt_share [expr {$share <= $slvt_limit}] [format "%d SLVT cells, %.1f%% of %d (at most %.0f%%)" $slvt [expr {100 * $share}] $instances [expr {100 * $slvt_limit}]]

if {$failures} {
  error "check_floorplan: $failures check(s) failed on $database"
}
puts "check_floorplan: all checks passed on $database"
