# Functional ECO, detailed routing of the changed nets, the other wires kept
source [file join [file dirname [info script]] .. flow back_end.tcl]

read_db $build/eco_placed.odb
# The placement stage removed the wires of the changed nets and kept their global routes
set block [ord::get_db_block]
set file [open $build/eco_changed_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  if {![llength [$net getGuides]]} {
    error "changed net $name has no global route"
  }
}

# Pins that the router could not reach with their nets' old wires in place: the detailed
# router stopped with DRT-1231 on u_capture.staged[435]_reg/SE (a scan enable leaf that
# the ECO does not touch) in run eco-6d27a6a, as the frozen flow's ECO routing did in run
# release-67ead8c. The wire of each such pin's net goes too, and the net is routed again
# on its global route.
set access_pins {{u_capture.staged\[435\]_reg} SE}
set rerouted {}
foreach {inst_name pin} $access_pins {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {![llength [$net getGuides]]} {
    error "net [$net getName] of $inst_name/$pin has no global route"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
set file [open $build/eco_access_nets.txt w]
puts $file [join $rerouted \n]
close $file

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/reports/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1

set markers 0
if {[file exists $build/reports/eco_route_drc.rpt]} {
  set file [open $build/reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_report eco_route.txt "Functional ECO routing by eco/route.tcl\nnets routed again for pin access: $rerouted\nrouter violations: $markers\n"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$markers > 0} {
  error "the ECO's routing left $markers violations"
}
write_db $build/eco_routed.odb
extract_to_spef $build/eco_routed.spef
