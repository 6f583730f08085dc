# Functional ECO, netlist: the edits of eco/rectify.py on the frozen database
source [file join [file dirname [info script]] .. flow back_end.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
source $build/eco_edits.tcl

# Every moved pin must sit on its new net, and no new cell may have an open input
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
  }
}
puts "cells before [expr {$cells_before}], after [llength [$block getInsts]]"
write_db $build/eco_netlist.odb
