# Mode full: core_clk runs from clk_fast

set core_period 888.9
set core_uncertainty 27

# clk_fast and clk_slow, from one PLL with rising edges aligned
create_clock -name clk_fast -period 888.9 -waveform {0 444.45} [get_ports clk_fast]
create_clock -name clk_slow -period 1777.8 -waveform {0 888.9} [get_ports clk_slow]
set_clock_uncertainty -setup 27 [get_clocks clk_fast]
set_clock_uncertainty -setup 53 [get_clocks clk_slow]

# core_clk
# Case analysis selects the rate: the fast gate's enable is held on in this mode.
set_case_analysis 1 [get_pins u_clocks.u_core_mux.u_gate_fast/B]
# Case analysis selects the rate: the slow gate's enable is held off in this mode.
set_case_analysis 0 [get_pins u_clocks.u_core_mux.u_gate_slow/B]
# The mux output is the core's clock root; its latency is traced through the gates only.
create_generated_clock -name core_clk -source [get_ports clk_fast] -combinational [get_pins u_clocks.u_core_mux.u_combine/Y]
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]

# CORDIC
# Case analysis: the bypass select loads the inverted fast gate enable on every core_clk edge,
# and that enable is on whenever core_clk runs from clk_fast. The select is therefore 0 in this
# mode and no register is bypassed. The bypass paths are timed in mode half only.
set_case_analysis 1 [get_pins {u_detect.u_cordic.bypass_select_reg/QN}]
