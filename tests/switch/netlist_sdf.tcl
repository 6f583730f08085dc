# Netlist and SDF of a database at one corner, for simulation with delays
source flow/setup.tcl

set database $::env(SIM_DB)
set corner $::env(SIM_CORNER)
set output $::env(SIM_OUTPUT)

read_db $database
read_libraries $corner
set_parasitics_model
set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Port drivers and loads as in the functional constraints; no clock or case analysis,
# so that every arc of the clock muxes gets its delay.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fast clk_slow clk_fe pclk scan_clk}]
set_load 10 [all_outputs]

# The clock mux enables change only while their clock is low, so their arcs need no delay.
# Disabled, they leave the slew at each gate output to the clock input, as on a clock edge.
set gates [get_cells -quiet {u_clocks.*.u_gate_*}]
if {![llength $gates]} {
  error "no clock mux gates found"
}
set_disable_timing -from B -to Y $gates

# The flat instance names lose their dots and brackets, so that the netlist and the SDF
# spell each one alike and the benches can reach a cell without escapes. An instance
# that shares its name with a net is renamed too, since Verilog keeps one name space.
set block [ord::get_db_block]
set taken {}
foreach net [$block getNets] {
  dict set taken [$net getName] 1
}
foreach inst [$block getInsts] {
  dict set taken [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [regsub -all {[.\[\]]} [$inst getName] _]
  if {$name eq [$inst getName] && [$block findNet $name] eq "NULL"} continue
  while {[dict exists $taken $name]} {
    append name _
  }
  dict set taken $name 1
  $inst rename $name
}

if {[info exists ::env(SIM_NETLIST)] && $::env(SIM_NETLIST)} {
  write_verilog $output.v
}
write_sdf -digits 3 $output.$corner.sdf
