# Clocks, interfaces and crossings shared by modes full and half

# clk_fe and pclk
create_clock -name clk_fe -period 1562.5 [get_ports clk_fe]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 47 [get_clocks clk_fe]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan
# Case analysis: scan_mode is static and low in functional use, which shuts every scan clock gate.
set_case_analysis 0 [get_ports scan_mode]
# Case analysis: scan_en is low in functional use, so the scan flops capture D.
set_case_analysis 0 [get_ports scan_en]
# Case analysis: scan_clk is held low in functional use.
set_case_analysis 0 [get_ports scan_clk]
# The port stage's slow gate is tied off in the RTL, but the timer's clock check ignores
# constants there and would see clk_slow on the port flops, so its clock arc is disabled.
set_disable_timing -from A -to Y [get_cells u_clocks.u_port_mux.u_gate_slow]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# Ports by interface
set fe_inputs [get_ports {fe_tvalid fe_tdata[*] fe_tuser[*] fe_rst_n}]
set fe_outputs [get_ports fe_tready]
set fast_inputs [get_ports {rpt_ready core_rst_n}]
set fast_outputs [get_ports {rpt_valid rpt_data[*] ofs_valid ofs_word[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fast clk_slow clk_fe pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $fe_inputs $fast_inputs $apb_inputs]
set_load 10 [concat $fe_outputs $fast_outputs $apb_outputs]

# Port budgets count from the mean clock arrival at the registers, by sign-off's procedure
set signoff_command [lindex [auto_execok signoff] 0]
if {$signoff_command eq ""} {
  error "signoff is not on the PATH, so its sdc.tcl cannot be found"
}
set arrival_script [file join [file dirname [file dirname [exec readlink -f $signoff_command]]] sdc.tcl]
if {![file readable $arrival_script]} {
  error "$arrival_script is missing"
}
source $arrival_script

# Front-end stream, west
set fe_clock [at_mean_arrival clk_fe]
set_input_delay {*}$fe_clock -max 700 $fe_inputs
set_input_delay {*}$fe_clock -min 0 $fe_inputs
set_output_delay {*}$fe_clock -max 700 $fe_outputs
set_output_delay {*}$fe_clock -min 0 $fe_outputs

# Report, offset and core reset, east and north
set fast_clock [at_mean_arrival clk_fast]
set_input_delay {*}$fast_clock -max 445 $fast_inputs
set_input_delay {*}$fast_clock -min 0 $fast_inputs
set_output_delay {*}$fast_clock -max 445 $fast_outputs
set_output_delay {*}$fast_clock -min 0 $fast_outputs

# APB, south
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports, south. Each scan_in and scan_out is gated with scan_mode where the chains are
# stitched, so the case analysis of scan_mode above leaves them no path in functional use.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_in[*]}]
set_load 10 [get_ports {scan_out[*]}]

# The fast gate enable reaches the CORDIC's bypass select from a clk_fast falling edge to a
# core_clk rising edge, between related clocks. It takes no exception, because after a switch
# to full rate the first core_clk edge comes half a clk_fast cycle after the enable rises, and
# that is the very path the timer checks.

# Crossings between asynchronous clocks, each bounded to the shorter period of the pair
# Ingress FIFO words and Gray write pointer into the core, read behind a two-flop synchronizer.
set_max_delay [expr {min(1562.5, $core_period)}] -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks core_clk]
# The front-end reset is a clk_fe input with the 700 ps port budget and also one bit into a
# two-flop synchronizer of the core. The port budget and the clk_fe latency take more than
# the pointer bound above, and one bit has no word to keep coherent, so this crossing is
# bounded by one clk_fe period from the port.
set_max_delay 1562.5 -from [get_ports fe_rst_n] -to [get_clocks core_clk]
# The FIFO words and write pointer settle through synchronizers, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks core_clk]
# Gray read pointer back to the front end, through two-flop synchronizers.
set_max_delay [expr {min(1562.5, $core_period)}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks clk_fe]
# The read pointer settles through synchronizers, so hold has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks clk_fe]
# Configuration copy and status reads into the core, held by a four-phase handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The configuration is held by a four-phase handshake, so hold has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# Acknowledge and held status words back to the APB side, under the same handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The status words are held by a four-phase handshake, so hold has no meaning here.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Rate select into the fast side of the clock mux, through its falling-edge synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fast]
# The rate select settles through a synchronizer, so hold has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fast]
# Rate select into the slow side of the clock mux, through its falling-edge synchronizer.
set_max_delay 1777.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_slow]
# The rate select settles through a synchronizer, so hold has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_slow]
# Core reset status into the front end, through a two-flop synchronizer.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks clk_fe]
# The reset status settles through a synchronizer, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks clk_fe]
# Rate select into the ingress frame tracking, through a two-flop synchronizer.
set_max_delay 1562.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_fe]
# The rate select settles through a synchronizer, so hold has no meaning here.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_fe]
