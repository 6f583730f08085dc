# SLVT share of the standard cells and utilization over the core less the PLL keep-out
source flow/config.tcl

set slvt_limit_pct [expr {100.0 * $slvt_limit}]
# The given database, else the latest of the flow
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database ""
if {[info exists ::env(CELL_MIX_DB)]} {
  set database $::env(CELL_MIX_DB)
} else {
  foreach stage {final fill eco route route_global repair cts scan place_detail place_global} {
    if {[file exists $build/$stage.odb]} {
      set database $build/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL cell_mix: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Cells by kind; fillers and decaps take no part, taps count as area only
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
if {$cells == 0} {
  puts "FAIL cell_mix: no standard cells in $database"
  exit 1
}

# Core less the hard placement blockages inside it
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set keepout_area [expr {$keepout_area + $dx * $dy / $micron / $micron}]
  }
}
if {$keepout_area == 0.0} {
  puts "FAIL cell_mix: no keep-out blockage in the core of $database"
  exit 1
}
set free [expr {$core_area - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set share [expr {100.0 * $slvt / $cells}]

puts "cell_mix: [file tail $database]"
puts [format "  SLVT cells     %6d of %6d, %5.1f%% by count, %5.1f%% by area" $slvt $cells $share [expr {100.0 * $slvt_area / $cell_area}]]
puts [format "  utilization    %5.1f%% of %.0f um2 (core %.0f um2 less keep-out %.0f um2), die %.2f um square" \
  $utilization $free $core_area $keepout_area $die_side]
puts [format "  area           cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
if {$share > $slvt_limit_pct} {
  puts [format "FAIL cell_mix: SLVT share %.1f%% over %.0f%%" $share $slvt_limit_pct]
  exit 1
}
puts [format "PASS cell_mix: SLVT share %.1f%% within %.0f%%, utilization %.1f%%" $share $slvt_limit_pct $utilization]
