# Detailed routing
source [file join [file dirname [info script]] back_end.tcl]

read_db $build/route_global.odb
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Violations left by the router, one line each in its report
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set file [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set text "Detailed routing by flow/route_detail.tcl\nrouter violations: $markers\n"
write_report route_detail.txt $text
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $build/route.odb
extract_to_spef $build/route.spef
