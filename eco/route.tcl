# Functional ECO, detailed routing of the changed nets, the other wires kept
source [file join [file dirname [info script]] .. flow back_end.tcl]

read_db $build/eco_placed.odb
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/reports/eco_route_drc.rpt -drc_report_iter_step 10 -verbose 1

set markers 0
if {[file exists $build/reports/eco_route_drc.rpt]} {
  set file [open $build/reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
write_report eco_route.txt "Functional ECO routing by eco/route.tcl\nrouter violations: $markers\n"
if {![design_is_routed]} {
  error "nets are left unrouted"
}
if {$markers > 0} {
  error "the ECO's routing left $markers violations"
}
write_db $build/eco_routed.odb
extract_to_spef $build/eco_routed.spef
