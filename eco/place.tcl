# Functional ECO, placement: new cells in free sites beside their loads, every other cell
# where it was, and global routes for the changed nets
source [file join [file dirname [info script]] .. flow back_end.tcl]

set corners {ss ff}
load_back_end_corners $build/eco_netlist.odb $corners full
apply_dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $build/eco_nets.tcl

set cells_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Each new cell starts at the mean of the placed pins on its nets
set eco_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend eco_cells $inst
  }
}
foreach inst $eco_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# No repair here: the netlist patch clones the buffers of every copy of a signal whose loads
# it moves, so the new nets carry the loads that the frozen layout's buffers did, and
# eco/check.tcl judges slew, load and timing on the extraction after routing. A whole-design
# repair_design would also buffer nets that the ECO does not touch, on placement estimates.

# Fill cells near each new or resized cell make room for it; every other cell stays
set new_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set free_cells [concat $new_cells $resized]
set reach [expr {int(2.0 * $micron)}]
set removed_fill {}
foreach inst $free_cells {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} continue
    set box [$other getBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $width + $reach} continue
    if {[$box yMax] < $y - $height || [$box yMin] > $y + 2 * $height} continue
    lappend removed_fill [list [$other getName] [[$other getMaster] getName] [$other getLocation] [$other getOrient] [$other getPlacementStatus]]
    odb::dbInst_destroy $other
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The fill cells that the new cells do not cover come back as they were, name and place
set restored 0
set lost_fill {}
set db [ord::get_db]
foreach fill $removed_fill {
  lassign $fill name master location orient status
  lassign $location x y
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set covered 0
  foreach inst $free_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend lost_fill $fill
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
set removed_fill $lost_fill
check_placement -verbose
global_connect

# A cell that moved, other than the new ones, stops the ECO
set moved {}
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne [lindex $cell 1]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells moved: [lrange $moved 0 9]"
}

# Wires go from every net whose pins changed
set changed [dict create]
foreach name $eco_touched_nets {
  dict set changed $name 1
}
foreach inst $free_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# Global routes for every net, from the placement as it now is. The incremental mode
# (global_route -start_incremental and -end_incremental around the edits) left two of the
# new nets without a global route on the routed database of the frozen flow's route
# stage, so the whole block is routed globally; only the nets without wires use it.
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose

set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getGuides]]} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "changed nets without a global route: $unrouted"
}

set text "Functional ECO placement by eco/place.tcl\n"
append text "new cells [llength $new_cells] (netlist patch [llength $eco_cells], buffers [expr {[llength $new_cells] - [llength $eco_cells]}]), fill cells removed [llength $removed_fill] ($restored more put back as they were), nets changed [dict size $changed], wires removed $destroyed\n"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  append text [format "  %s %s at %.3f %.3f\n" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
append text "cells resized: [llength $resized]\n"
foreach inst $resized {
  append text "  [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] -> [[$inst getMaster] getName]\n"
}
append text "nets changed: [lsort [dict keys $changed]]\n"
append text "fill cells removed:\n"
foreach fill $removed_fill {
  lassign $fill name master location
  append text [format "  %s %s at %.3f %.3f\n" $name $master [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}]]
}
write_report eco_place.txt $text
set file [open $build/eco_changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
write_db $build/eco_placed.odb
