# Floorplan: die, rows, tracks, keep-out, macros, pins
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_flops.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Netlist, with scan flops from the start
read_views
read_libraries ss
read_verilog $build/synth.v
link_design $design
set swapped [swap_scan_flops]
puts "scan flops swapped in: $swapped"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Die: the outline fixed at RTL freeze. The starting utilization is reported, and a netlist
# that no longer fits the outline stops here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_side [expr {$die_side - 2 * $core_margin}]
set utilization [expr {($cell_area + $sram_hold_buffer_area + $macro_area) / ($core_side * $core_side * 15.0 / 16.0)}]
puts [format "cell area %.1f um2, macro area %.1f um2, hold buffers %.1f um2" $cell_area $macro_area $sram_hold_buffer_area]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, %.3f of the core less the keep-out" \
  $core_side $core_side $die_side $die_side $utilization]
if {$utilization > $max_starting_utilization} {
  error [format "starting utilization %.3f is above %.2f: the netlist outgrew the outline" $utilization $max_starting_utilization]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set geometry [floorplan_geometry]
dict with geometry {}

# PLL keep-out: no cells, and no metal below M6
lassign $keepout kx0 ky0 kx1 ky1
puts [format "keep-out %.2f %.2f %.2f %.2f" $kx0 $ky0 $kx1 $ky1]
odb::dbBlockage_create $block [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]
}

# Macros by master, in name order
proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master, found [llength $found]"
  }
  return [lsort -dictionary $found]
}
proc macro_size {name} {
  global micron
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}
# Macro origins sit on the M5 and row grid in x, and on the M4 and row grid in y
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.432] [snap $y 2.16]] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set history [macros_of fakeregfile_128x64 4]
set sums [macros_of fakeregfile_64x64 1]
set capture [macros_of fakeram_256x64 4]
set gap [expr {2 * $macro_halo}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]

# History and sums: two columns in the west third, pins east toward the autocorrelator.
# Column one stands on the west and south core edges, so no short rows are left beside it.
lassign [macro_size [lindex $history 0]] history_w history_h
lassign [macro_size [lindex $sums 0]] sums_w sums_h
set y $core_y0
foreach name [lrange $history 0 2] {
  put_macro $name $core_x0 $y MY
  set y [expr {$y + $history_h + $gap}]
}
set column_x [expr {$core_x0 + $history_w + $autocorr_channel}]
set y [expr {$centre_y - ($history_h + $gap + $sums_h) / 2.0}]
put_macro [lindex $history 3] $column_x $y MY
put_macro [lindex $sums 0] $column_x [expr {$y + $history_h + $gap}] MY

# Capture: 2 x 2 across the centre line at the west side of the lanes, pins toward the channel
lassign [macro_size [lindex $capture 0]] capture_w capture_h
set west_x [expr {$core_x0 + ($core_x1 - $core_x0) / 3.0}]
set east_x [expr {$west_x + $capture_w + $capture_channel}]
set upper_y [snap [expr {$centre_y + $gap / 2.0}] 2.16]
set lower_y [snap_down [expr {$upper_y - $gap - $capture_h}] 2.16]
put_macro [lindex $capture 0] $west_x $lower_y MY
put_macro [lindex $capture 1] $west_x $upper_y MY
put_macro [lindex $capture 2] $east_x $lower_y R0
put_macro [lindex $capture 3] $east_x $upper_y R0

# Rows stop at the halos, and a halo short of the keep-out, whose obstructions would
# otherwise take the rails on its edge
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
set row_end [dbu [expr {$kx0 - $macro_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [dbu [expr {$ky0 - $macro_halo}]] && [$box xMax] > $row_end} {
    set sites [expr {($row_end - [$box xMin]) / [$row getSpacing]}]
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites * 0.054 >= 14} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
  }
}

place_block_pins

run_hook floorplan
source [file join [file dirname [info script]] checks.tcl]
check_macros
write_db $build/floorplan.odb
