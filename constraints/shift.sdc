# Mode shift: scan_clk reaches every flop through the clock muxes

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# Case analysis: scan_mode selects scan_clk on every clock root in this mode.
set_case_analysis 1 [get_ports scan_mode]
# Case analysis: scan_en holds every scan flop on its SI input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Case analysis: the functional clocks are held low while shifting, which also stops the
# clock mux synchronizers that scan_clk does not reach.
set_case_analysis 0 [get_ports {clk_fast clk_slow clk_fe pclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# Ports: the scan chains, and the functional ports, which the tester holds while shifting
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set functional_inputs [get_ports {fe_tvalid fe_tdata[*] fe_tuser[*] fe_rst_n rpt_ready core_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn}]
set functional_outputs [get_ports {fe_tready rpt_valid rpt_data[*] ofs_* apb_prdata[*] apb_pready apb_pslverr}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $scan_inputs $functional_inputs]
set_load 10 [concat $scan_outputs $functional_outputs]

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

# Scan chains, south
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 4000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 4000 $scan_outputs
set_output_delay {*}$scan_clock -min 0 $scan_outputs

# Functional ports, timed against scan_clk while shifting
set_input_delay {*}$scan_clock -max 4000 $functional_inputs
set_input_delay {*}$scan_clock -min 0 $functional_inputs
set_output_delay {*}$scan_clock -max 4000 $functional_outputs
set_output_delay {*}$scan_clock -min 0 $functional_outputs
