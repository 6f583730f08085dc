# A bad input for eco/place.tcl's test that no frozen cell moves, to see it fail once: the
# ECO's netlist database with one frozen cell half a site off its row grid. eco/place.tcl
# locks every frozen cell around its detailed placement, so that no input makes the
# placer move one; make eco-place-fail therefore runs a copy of it that leaves this cell
# unlocked, as a placer that ignored its lock would behave, and expects it to stop with
# "cells moved" after the placer has put the cell back on a site. Reads
# ECO_FAIL_FROM/eco_netlist.odb; writes FLOW_BUILD/eco_netlist.odb and the cell's name to
# FLOW_BUILD/moved_cell.txt.
source [file join [file dirname [info script]] .. flow back_end.tcl]

read_db $::env(ECO_FAIL_FROM)/eco_netlist.odb
set block [ord::get_db_block]

# The first frozen logic cell of the report unit by name: placed, neither fill nor tap
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master isFiller] || [$master getType] ne "CORE"} continue
  if {[string match {u_report.*} [$inst getName]] && ![string match TAP* [$master getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} {
  error "no placed cell of u_report in the ECO's netlist database"
}
set victim [$block findInst [lindex [lsort $names] 0]]
set site_width [[[$victim getMaster] getSite] getWidth]
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + $site_width / 2}] $y
puts "moved [$victim getName] ([[$victim getMaster] getName]) from $x $y to [expr {$x + $site_width / 2}] $y"
set file [open $build/moved_cell.txt w]
puts $file [$victim getName]
close $file
write_db $build/eco_netlist.odb
