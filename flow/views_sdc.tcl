# Standalone constraints of one mode, from the final database
source [file join [file dirname [info script]] back_end.tcl]

set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_SDC)

# Both corners and the extracted parasitics, so that each port budget's reference pin is the
# register nearest the mean clock arrival at SS and at FF alike
read_db $build/final.odb
define_corners ss ff
source $platform/liberty_suppressions.tcl
foreach corner {ss ff} {
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp -digits 4 $output.written

set in [open $output.written]
set text [read $in]
close $in
file delete $output.written

# With both corners read, each SRAM derate is written twice
set kept {}
foreach line [split $text \n] {
  if {[string match set_timing_derate* $line] && $line in $kept} continue
  lappend kept $line
}
set text [join $kept \n]

set out [open $output w]
puts -nonewline $out "# marsabit_sync, mode $mode, for the routed netlist with propagated clocks\n$text"
close $out

foreach word {signoff sdc.tcl at_mean_arrival clock_arrival clock_tree_built} {
  if {[string first $word $text] >= 0} {
    error "$output still refers to $word"
  }
}
puts "wrote $output"
