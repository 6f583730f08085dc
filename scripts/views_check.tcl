# Hand-off views in sta and OpenROAD, as an integrator reads them; any error stops the session
set platform [file join $::env(FLOW_HOME) platforms asap7]
set design marsabit_sync
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# The flow's set: every group in LVT and SLVT, and the RVT buffers that drive the ports in the SDC
proc kit_libraries {corner} {
  global platform macros
  set tag [string toupper $corner]
  set files {}
  foreach {vt groups} {LVT {AO INVBUF OA SEQ SIMPLE} SLVT {AO INVBUF OA SEQ SIMPLE} RVT INVBUF} {
    foreach group $groups {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $tag library, found [llength $found]"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $macros {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  return $files
}

proc said {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

proc check_netlist {} {
  global design
  # Timing groups on output pins in the kit's SIMPLE libraries
  suppress_msg 1212
  foreach file [kit_libraries $::env(VIEWS_CORNER)] {
    read_liberty $file
  }
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design
  puts "instances [llength [get_cells *]], nets [llength [get_nets *]]"

  # A driver without parasitics is allowed only where its net has no load: the kept adder
  # signals, the tree builder's dummy loads, unused SRAM outputs and unread inputs
  read_spef $::env(VIEWS_SPEF)
  set text [said {report_parasitic_annotation -report_unannotated}]
  set unannotated {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      lappend unannotated [string trim $line]
    }
  }
  set loaded {}
  foreach name $unannotated {
    # An input port's net takes the port's name
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  set limit $::env(VIEWS_UNANNOTATED_LIMIT)
  puts "drivers without parasitics: [llength $unannotated], [llength $loaded] of them with loads (at most $limit)"
  if {[llength $loaded] > $limit} {
    error "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
  }

  set sdc $::env(VIEWS_SDC)
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach word {signoff sdc.tcl at_mean_arrival clock_arrival} {
    if {[string first $word $text] >= 0} {
      error "$sdc refers to $word"
    }
  }
  read_sdc $sdc
  puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# One .lib alone, timed in a wrapper that passes every port through
proc check_model {} {
  global design
  set file $::env(VIEWS_LIB)
  read_liberty $file
  set cell [lindex [get_lib_cells */$design] 0]
  if {$cell eq ""} {
    error "$file has no cell $design"
  }

  # Ports and bus ranges from the model's own pins
  set directions {}
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_pwr_gnd]} continue
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
      dict lappend bits $bus $index
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get {input input output output bidirect inout} $direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file rootname $file]_wrapper.v
  set out [open $wrapper w]
  puts $out "module wrapper ([join [dict keys $directions] {, }]);"
  puts $out [join $declarations \n]
  puts $out "  $design u_block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design wrapper
  file delete $wrapper

  # The block's clock ports, propagated so that the model's own insertion delay counts
  foreach name {clk_fast clk_slow clk_fe pclk scan_clk} {
    create_clock -name $name -period 1000 [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk_fast [all_inputs -no_clocks]
  set_output_delay 0 -clock clk_fast [all_outputs]
  set text [said {report_checks -path_delay min_max -format end -group_path_count 1000}]
  set timed [regexp -all -line {\((MET|VIOLATED)\)$} $text]
  puts "$file: [llength [get_lib_pins -of_objects $cell]] pins, $timed timed endpoints"
  if {$timed == 0} {
    error "$file times no path"
  }
}

# The netlist with fill, taps and decaps, linked against the kit's LEF
proc check_physical {} {
  global platform design macros
  # Read without Liberty, since this netlist serves placement and LVS, not timing
  suppress_message ORD 2011
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_lef $::env(VIEWS_LEF)
  read_verilog $::env(VIEWS_NETLIST)
  link_design $design
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      dict incr counts physical
    } else {
      dict incr counts logic
    }
  }
  puts "instances: $counts"
  if {![dict exists $counts physical] || ![dict exists $counts logic]} {
    error "the physical netlist lacks physical-only or logic cells"
  }
  set abstract [[ord::get_db] findMaster $design]
  if {$abstract eq "NULL"} {
    error "the abstract has no macro $design"
  }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$abstract findMTerm [$bterm getName]] eq "NULL"} {
      lappend missing [$bterm getName]
    }
  }
  puts "ports: [llength [[ord::get_db_block] getBTerms]], missing from the abstract: [llength $missing]"
  if {[llength $missing]} {
    error "ports missing from the abstract: [lrange $missing 0 9]"
  }
}

if {[catch {
  switch $::env(VIEWS_CHECK) {
    netlist { check_netlist }
    lib { check_model }
    physical { check_physical }
  }
} message]} {
  puts "Error: $message"
  exit 1
}
puts "views check $::env(VIEWS_CHECK) done"
