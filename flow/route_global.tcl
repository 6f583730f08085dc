# Global routing and antenna check, with timing on the routed estimate
source [file join [file dirname [info script]] back_end.tcl]

load_back_end $build/repair.odb ss full
apply_dont_use

# Lower layers carry the pin access, so they keep more of their tracks free
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build/reports/route_congestion.rpt -verbose

# The kit has no antenna rules, so this finds nothing; it stays for a kit that has them.
repair_antennas
check_antennas -report_file $build/reports/route_antennas.txt

estimate_parasitics -global_routing
set text "Global routing by flow/route_global.tcl, mode full, SS, routed estimate, in ps\n"
append text [slack_header]\n[slack_line "global route"]\n
append text [clock_latency_summary "Latency at the registers"]\n
append text [timing_summary "By clock group"]
append text [cell_area_line]\n
write_report route_global.txt $text

write_db $build/route_global.odb
