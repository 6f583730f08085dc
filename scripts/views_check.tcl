# Hand-off views in sta and OpenROAD, as an integrator reads them; any error stops the session
set platform [file join $::env(FLOW_HOME) platforms asap7]
set design marsabit_sync
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

proc kit_libraries {corner} {
  global platform macros
  set tag [string toupper $corner]
  set files {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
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

  read_spef $::env(VIEWS_SPEF)
  set text [said {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set unannotated [expr {$unannotated + $count}]
    }
  }
  set limit $::env(VIEWS_UNANNOTATED_LIMIT)
  puts "unannotated drivers: $unannotated (at most $limit)"
  if {$unannotated > $limit} {
    error "$unannotated drivers without parasitics"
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
  puts "clocks: [lsort [get_full_name [all_clocks]]]"
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  report_wns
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
  set_input_delay 0 -clock clk_fast [delete_from_list [all_inputs] [all_clocks]]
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
