# Flow settings for marsabit_sync, by stage

set design marsabit_sync
set platform [file join $::env(FLOW_HOME) platforms asap7]

# Libraries
set corner_tags {ss SS tt TT ff FF}
set logic_flavors {L SL}
set driver_flavor R
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# The platform's small-drive cells crowd the pins, and DFFHQx4 has no scan twin.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF* *_ASAP7_75t_R}

# Synthesis
set synth_delay_target_ps 800
set tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Scan: the clock mux synchronizers run on the raw PLL clocks, which scan_clk never reaches
set scan_exempt {u_clocks.u_core_mux.*}

# Floorplan
# The outline was fixed at RTL freeze: 53% starting utilization of the frozen netlist over
# the core less the keep-out gave a 187.92 um core (87 M5 pitches) and a 192.24 um die.
set die_side 192.24
set max_starting_utilization 0.56
set sram_hold_buffer_area 300.0
set core_margin 2.16
set keepout_fraction 0.25
set macro_halo 2.16
set capture_channel 15.0
set autocorr_channel 20.0
set max_aspect 1.3

# Pins by side; the PLL clocks and scan_clk enter just west of the keep-out
set pin_layers {M4 M5}
set pin_sides {
  west  {fe_* clk_fe}
  east  {rpt_* ofs_*}
  north {core_rst_n clk_fast clk_slow scan_clk}
  south {apb_* pclk scan_in* scan_out* scan_mode scan_en}
}
# scan_clk enters beside the PLL clocks, because it reaches the flops through the same mux
# and the insertion limit counts from its pin too
set keepout_clock_pins {clk_fast clk_slow scan_clk}
set clock_pin_span 6.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Placement
set place_density 0.62
set place_pad 1
set max_placed_utilization 0.70

# Clock tree
set clock_htree_buffer BUFx24_ASAP7_75t_SL

# Timing
set flow_mode full
set slvt_limit 0.25
