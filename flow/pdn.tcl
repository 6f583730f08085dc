# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $build/floorplan.odb

# Pitches from the power estimate, at the typical corner (0.7 V) where the drop is judged:
#   50,000 cells at 1.125 GHz, about 0.6 uW each, and the SRAMs' 11.6 mW make about 42 mW,
#   60 mA over 25,000 um2 of die, 2.4 uA/um2. The 3% limit is 21 mV, and every M7 strap is
#   a supply pin, so only the grid below M7 counts.
#   M1 and M2 rails (28 ohm/um together) carry 0.65 uA/um; between M5 straps 10.8 um apart
#   they drop 0.3 mV, and each V2 to V4 stack (46 ohm, 7 uA) another 0.3 mV.
#   M5 straps 0.12 um wide (3.8 ohm/um) carry 26 uA/um and drop 1.4 mV between M6 straps 10.8 um apart.
#   M6 straps 0.288 um wide (1.3 ohm/um) drop 2.0 mV between M7 straps 21.6 um apart.
#   About 4 mV in all, so the grid keeps a factor of five for hot spots and a larger netlist.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, which the keep-out's obstructions stop below M6
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros: their M4 supply rails run across the macro, which is 8.36 or 16.72 um wide, so the
# core's M5 straps 10.8 um apart cross a two-port macro once at most. The routed trial of
# 754a87d then dropped 4.8% at the macros (sign-off's static IR), against 1.4% at any cell.
# Over each macro its own M5 straps, 2.16 um apart, take the current up to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

run_hook pdn
check_supply
write_db $build/pdn.odb
