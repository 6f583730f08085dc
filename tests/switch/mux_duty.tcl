# Rise and fall arrivals of clk_fast through the core clock mux, at its output and at the tree root
source flow/setup.tcl

set corner $::env(MUX_CORNER)
set design $::env(MUX_DESIGN)
set folder $::env(MUX_OUTPUT)
set half_period 444.45

# Each design: the port stage, then the fast path through the mux (instance, cell, clock pin).
# A port buffer is shared with the synchronizers and the port clock stage's gate. An
# inverter pair is built once for each mux, and the core mux's first inverter also drives
# a third one for its synchronizers, of the second's size unless named. Every other input of a stage is held at 1, as the
# enable, the idle inputs and the tied inputs are in mode full.
set designs {
  nand2_nand3 {
    port {buffer BUFx4_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_SL A}
      {u_combine NAND3x1_ASAP7_75t_SL A}
    }
  }
  nand2_nand2 {
    port {buffer BUFx4_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_SL A}
      {u_combine NAND2x1_ASAP7_75t_SL A}
    }
  }
  nand2_nand3_pair {
    port {buffer BUFx4_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_SL A}
      {u_merge NAND3x1_ASAP7_75t_SL A}
      {u_merge_match NAND3x1_ASAP7_75t_SL A}
      {u_combine NAND2x1_ASAP7_75t_SL A}
    }
  }
  nand2_four {
    port {buffer BUFx4_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_SL A}
      {u_merge NAND2x1_ASAP7_75t_SL A}
      {u_merge_match NAND2x1_ASAP7_75t_SL A}
      {u_combine NAND2x1_ASAP7_75t_SL A}
    }
  }
  inverters_nand2_nand3 {
    port {inverters INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_SL A}
      {u_combine NAND3x1_ASAP7_75t_SL A}
    }
  }
  inverters_x4_nand2_nand3 {
    port {inverters INVx4_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_SL A}
      {u_combine NAND3x1_ASAP7_75t_SL A}
    }
  }
  inverters_nand2x1p5_nand3x2 {
    port {inverters INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1p5_ASAP7_75t_SL A}
      {u_combine NAND3x2_ASAP7_75t_SL A}
    }
  }
  inverters_x2_gate_drive {
    port {inverters INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1p5_ASAP7_75t_SL A}
      {u_combine NAND3x2_ASAP7_75t_SL A}
    }
  }
  inverters_lvt_gate {
    port {inverters INVx4_ASAP7_75t_L INVx1_ASAP7_75t_L}
    stages {
      {u_gate_fast NAND2x1_ASAP7_75t_L A}
      {u_combine NAND3x1_ASAP7_75t_SL A}
    }
  }
  inverters_lvt_mux {
    port {inverters INVx2_ASAP7_75t_SL INVx1_ASAP7_75t_SL}
    stages {
      {u_gate_fast NAND2x1p5_ASAP7_75t_L A}
      {u_combine NAND3x2_ASAP7_75t_L A}
    }
  }
}
if {![dict exists $designs $design]} {
  error "unknown mux design $design"
}
set port [dict get $designs $design port]
set stages [dict get $designs $design stages]

# Wire capacitance in fF, from the routed database of run routed-b715fab. The inverter
# pairs have no routed database yet: the port wire takes the buffered net's span from the
# pin to the mux, and the first inverter's net two stage wires, as its loads stand beside it.
set port_wire 0.185
set buffered_wire 1.021
set stage_wire 0.108
set output_wire 0.152
set root_wire 17.9
set first_wire [expr {2 * $stage_wire}]
set sync_wire 0.5

# Netlist: port stage with its other loads, the mux stages, the root buffer and its first load
set lines {}
lappend lines "module mux_duty (input clk_fast, input high);"
set gate_cell [lindex $stages 0 1]
if {[lindex $port 0] eq "buffer"} {
  lappend lines "  [lindex $port 1] clk_fast_port_buffer (.A(clk_fast), .Y(clk_fast_buffered));"
  lappend lines "  DFFLQNx2_ASAP7_75t_SL enable_fast_reg (.CLK(clk_fast_buffered), .D(high), .QN());"
  lappend lines "  DFFLQNx2_ASAP7_75t_L sync_fast_reg (.CLK(clk_fast_buffered), .D(high), .QN());"
  lappend lines "  $gate_cell port_gate_fast (.A(clk_fast_buffered), .B(high), .Y());"
  set net clk_fast_buffered
  set input_pin clk_fast_port_buffer/Y
  set loads [list clk_fast $port_wire clk_fast_buffered $buffered_wire]
} else {
  lassign $port kind first second sync
  if {$sync eq ""} {
    set sync $second
  }
  lappend lines "  $first u_fast_input (.A(clk_fast), .Y(clk_fast_n));"
  lappend lines "  $second u_fast_gate_drive (.A(clk_fast_n), .Y(gate_clock_fast));"
  lappend lines "  $sync u_fast_sync_drive (.A(clk_fast_n), .Y(sync_clock_fast));"
  lappend lines "  DFFLQNx2_ASAP7_75t_SL enable_fast_reg (.CLK(sync_clock_fast), .D(high), .QN());"
  lappend lines "  DFFLQNx2_ASAP7_75t_L sync_fast_reg (.CLK(sync_clock_fast), .D(high), .QN());"
  lappend lines "  $first port_fast_input (.A(clk_fast), .Y(port_clock_fast_n));"
  lappend lines "  $second port_fast_gate_drive (.A(port_clock_fast_n), .Y(port_gate_clock_fast));"
  lappend lines "  $gate_cell port_gate_fast (.A(port_gate_clock_fast), .B(high), .Y());"
  set net gate_clock_fast
  set input_pin u_fast_gate_drive/Y
  set loads [list clk_fast $buffered_wire clk_fast_n $first_wire port_clock_fast_n $first_wire \
    gate_clock_fast $stage_wire port_gate_clock_fast $stage_wire sync_clock_fast $sync_wire]
}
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
foreach {name load} $loads {
  set_load $load [get_nets $name]
}
for {set i 1} {$i < [llength $stages]} {incr i} {
  set_load $stage_wire [get_nets stage_$i]
}
set_load $output_wire [get_nets mux_out]
set_load $root_wire [get_nets tree_root]
report_checks -unconstrained -rise_through [get_pins clock_root_core/Y] -fields {slew cap} -digits 3
report_checks -unconstrained -fall_through [get_pins clock_root_core/Y] -fields {slew cap} -digits 3

# Phases at the mux input, the mux output and the tree root; the mux's own share is the second less the first
puts [format "%-8s %-28s %-10s %9s %9s %9s %9s" corner design point rise fall high low]
foreach {point pin} [list input $input_pin output clock_root_core/A root clock_root_core/Y] {
  set rise [get_property [get_pins $pin] arrival_max_rise]
  set fall [get_property [get_pins $pin] arrival_max_fall]
  puts [format "%-8s %-28s %-10s %9.3f %9.3f %9.3f %9.3f" $corner $design $point $rise $fall \
    [expr {$half_period + $fall - $rise}] [expr {$half_period - $fall + $rise}]]
}
