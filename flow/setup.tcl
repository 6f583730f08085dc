# Shared setup for the OpenROAD stages

source [file join [file dirname [info script]] config.tcl]

set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
file mkdir $build/reports

# Views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $logic_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

proc flavor_libs {flavor tag {groups {AO INVBUF OA SEQ SIMPLE}}} {
  global platform
  set vt [dict get {L LVT SL SLVT R RVT} $flavor]
  set files {}
  foreach group $groups {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt $tag library, found [llength $found]"
    }
    lappend files [lindex $found 0]
  }
  return $files
}

proc liberty_files {corner} {
  global platform logic_flavors driver_flavor macro_masters corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach flavor $logic_flavors {
    lappend files {*}[flavor_libs $flavor $tag]
  }
  # RVT buffers only drive the ports in the SDC
  lappend files {*}[flavor_libs $driver_flavor $tag INVBUF]
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

proc read_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
}

proc apply_dont_use {} {
  global dont_use_patterns
  foreach pattern $dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc set_parasitics_model {} {
  global platform
  source $platform/setRC.tcl
}

# Constraints of a mode, as sign-off reads them
set mode_sdc {
  full  {constraints/full.sdc constraints/functional.sdc}
  half  {constraints/half.sdc constraints/functional.sdc}
  shift {constraints/shift.sdc}
}

# A name that matches nothing is an error here, as it is at sign-off.
proc read_constraints {mode} {
  global mode_sdc
  set files [dict get $mode_sdc $mode]
  if {[info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} {
    lappend files {*}$::env(FLOW_EXTRA_SDC)
  }
  foreach file $files {
    if {![file exists $file]} {
      error "constraints file $file is missing"
    }
    tee -variable said -quiet [list read_sdc $file]
    puts -nonewline $said
    set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no matching|no valid objects).*$} $said]
    if {[llength $misses]} {
      error "$file: [llength $misses] constraint(s) name nothing:\n[join $misses \n]"
    }
  }
}

proc load_stage {odb {corner ss} {mode ""}} {
  global flow_mode
  read_db $odb
  read_libraries $corner
  if {$mode eq ""} {
    set mode $flow_mode
  }
  read_constraints $mode
  set_parasitics_model
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# Hook for scratch experiments, sourced before a stage's checks
proc run_hook {stage} {
  set name FLOW_HOOK_[string toupper $stage]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "sourcing $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}
