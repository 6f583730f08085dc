# Functional ECO, timing after routing in one mode at one corner, extracted: setup at SS,
# hold at SS and FF, slew, load and fanout. A miss stops the ECO here.
source [file join [file dirname [info script]] .. flow back_end.tcl]

set mode $::env(ECO_CHECK_MODE)
set corner $::env(ECO_CHECK_CORNER)
load_back_end $build/eco_routed.odb $corner $mode
read_spef $build/eco_routed.spef

set line [slack_line "$mode [string toupper $corner]"]
lassign [regexp -all -inline {\S+} [string range $line 28 end]] setup setup_total setup_failing hold hold_total hold_failing
set misses {}
if {$corner eq "ss" && $setup < 0} {
  lappend misses "setup $setup ps"
}
if {$hold < 0} {
  lappend misses "hold $hold ps"
}
tee -variable electrical -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $electrical] ne ""} {
  lappend misses "slew, load or fanout"
}

set text "Functional ECO timing by eco/check.tcl, mode $mode, corner [string toupper $corner], extracted, in ps\n"
append text [slack_header]\n$line\n
append text "misses: [expr {[llength $misses] ? [join $misses {; }] : {none}}]\n"
append text $electrical\n
if {$corner eq "ss"} {
  append text "Worst setup paths\n" [worst_paths 5]
}
write_report eco_check_${mode}_${corner}.txt $text
if {[llength $misses]} {
  error "the routed ECO misses in $mode [string toupper $corner]: [join $misses {; }]"
}
