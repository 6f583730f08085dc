# Rise and fall arrivals of clk_fast through the core clock mux, at its output and at the tree root
source flow/setup.tcl

set corner $::env(MUX_CORNER)
set design $::env(MUX_DESIGN)
set folder $::env(MUX_OUTPUT)
set half_period 444.45

# Fast path of each design after the port buffer: instance, cell, clock pin. Every other
# input of a stage is held at 1, as the enable, the idle inputs and the tied inputs are in mode full.
set designs {
  nand2_nand3 {
    {u_gate_fast NAND2x1_ASAP7_75t_SL A}
    {u_combine NAND3x1_ASAP7_75t_SL A}
  }
  nand2_nand2 {
    {u_gate_fast NAND2x1_ASAP7_75t_SL A}
    {u_combine NAND2x1_ASAP7_75t_SL A}
  }
  nand2_nand3_pair {
    {u_gate_fast NAND2x1_ASAP7_75t_SL A}
    {u_merge NAND3x1_ASAP7_75t_SL A}
    {u_merge_match NAND3x1_ASAP7_75t_SL A}
    {u_combine NAND2x1_ASAP7_75t_SL A}
  }
  nand2_four {
    {u_gate_fast NAND2x1_ASAP7_75t_SL A}
    {u_merge NAND2x1_ASAP7_75t_SL A}
    {u_merge_match NAND2x1_ASAP7_75t_SL A}
    {u_combine NAND2x1_ASAP7_75t_SL A}
  }
}
if {![dict exists $designs $design]} {
  error "unknown mux design $design"
}
set stages [dict get $designs $design]

# Wire capacitance in fF, from the routed database of run routed-b715fab
set port_wire 0.185
set buffered_wire 1.021
set stage_wire 0.108
set output_wire 0.152
set root_wire 17.9

# Netlist: port buffer with its other loads, the mux stages, the root buffer and its first load
set lines {}
lappend lines "module mux_duty (input clk_fast, input high);"
lappend lines "  BUFx4_ASAP7_75t_SL clk_fast_port_buffer (.A(clk_fast), .Y(clk_fast_buffered));"
lappend lines "  DFFLQNx2_ASAP7_75t_SL enable_fast_reg (.CLK(clk_fast_buffered), .D(high), .QN());"
lappend lines "  DFFLQNx2_ASAP7_75t_L sync_fast_reg (.CLK(clk_fast_buffered), .D(high), .QN());"
lappend lines "  NAND2x1_ASAP7_75t_SL port_gate_fast (.A(clk_fast_buffered), .B(high), .Y());"
set net clk_fast_buffered
set index 0
foreach stage $stages {
  lassign $stage instance cell pin
  incr index
  set output [expr {$index == [llength $stages] ? "mux_out" : "stage_$index"}]
  set inputs [expr {[string match NAND3* $cell] ? {A B C} : {A B}}]
  set connections {}
  foreach input $inputs {
    lappend connections ".$input\([expr {$input eq $pin ? $net : "high"}])"
  }
  lappend lines "  $cell $instance ([join $connections {, }], .Y($output));"
  set net $output
}
lappend lines "  BUFx12_ASAP7_75t_SL clock_root_core (.A(mux_out), .Y(tree_root));"
lappend lines "  BUFx12_ASAP7_75t_SL clkbuf_regs_0_ (.A(tree_root), .Y());"
lappend lines "endmodule"
set netlist $folder/mux_duty_$design.v
set handle [open $netlist w]
puts $handle [join $lines \n]
close $handle

read_libraries $corner
read_views
read_verilog $netlist
link_design mux_duty

# Port driver as in the functional constraints, timed as data from a virtual clock
create_clock -name virtual -period 888.9
set_input_delay 0 -clock virtual [get_ports clk_fast]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_fast]
set_case_analysis 1 [get_ports high]
set_load $port_wire [get_nets clk_fast]
set_load $buffered_wire [get_nets clk_fast_buffered]
for {set i 1} {$i < [llength $stages]} {incr i} {
  set_load $stage_wire [get_nets stage_$i]
}
set_load $output_wire [get_nets mux_out]
set_load $root_wire [get_nets tree_root]
report_checks -unconstrained -rise_through [get_pins clock_root_core/Y] -fields {slew cap} -digits 3
report_checks -unconstrained -fall_through [get_pins clock_root_core/Y] -fields {slew cap} -digits 3

# Phases at the mux input, the mux output and the tree root; the mux's own share is the second less the first
puts [format "%-8s %-18s %-10s %9s %9s %9s %9s" corner design point rise fall high low]
foreach {point pin} {input clk_fast_port_buffer/Y output clock_root_core/A root clock_root_core/Y} {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  puts [format "%-8s %-18s %-10s %9.3f %9.3f %9.3f %9.3f" $corner $design $point $rise $fall \
    [expr {$half_period + $fall - $rise}] [expr {$half_period - $fall + $rise}]]
}
