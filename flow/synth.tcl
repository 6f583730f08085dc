# Synthesis of marsabit_sync at the slow corner
yosys -import
source [file join [file dirname [info script]] config.tcl]

set build $::env(FLOW_BUILD)
set rtl_files $::env(FLOW_RTL)
set reports $build/reports
file mkdir $reports

proc library_files {flavor} {
  global platform
  set vt [dict get {L LVT SL SLVT} $flavor]
  set files {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
  return $files
}

proc count {selection} {
  set said [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $said -> number]} {
    error "cannot read the count of $selection"
  }
  return $number
}

set lvt_libs [library_files L]
set slvt_libs [library_files SL]
set seq_lib [lsearch -inline $lvt_libs *_SEQ_*]
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $platform/lib/NLDM/$master.lib
}
set stat_args {}
foreach lib [concat $lvt_libs $slvt_libs $macro_libs] {
  lappend stat_args -liberty $lib
}

# Kit cells and macros as black boxes
foreach lib [concat $lvt_libs $slvt_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Register arrays (pipeline stages, queue slots) become flops word by word before
# synthesis's memory passes, which would merge words into wider ones and name their
# flops after another word or an alias; each flop then keeps the name of its
# register as the RTL indexes it, which is how the rtl check pairs registers
yosys proc
yosys memory_collect
yosys memory_map
opt_clean

# Flops are not merged: two registers of equal next state (a pipeline's valid bit and a
# pulse taken from the same strobe, say) stay two flops, each under its own name, so
# that every register of the RTL has a partner of its name in the netlist
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffsr} {t:$aldff}

# Top-level units keep their boundary until mapped, for their statistics
set units [tee -q -s result.string select -list-mod $design/* %M A:liberty_cell %d]
set units [lsearch -all -inline -not [split [string trim $units] \n] {}]
puts "top-level unit modules: $units"
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
# The rate bit's wrapper keeps its boundary too, so that its flop is named after the
# wrapper's instance, which the sign-off crossing list uses
setattr -mod -set keep_hierarchy 1 config_bit*

# Booth multipliers and parallel-prefix carries; state registers keep their names
synth -top $design -flatten -nofsm -booth -run :fine
synth -top $design -nofsm -noabc -extra-map +/choices/han-carlson.v -run fine:

# Flops are named after their registers, for the equivalence check
opt -purge
yosys rename -wire -suffix _reg t:*DFF*

# Flops in LVT; DFFHQx4 has no scan twin
set dont_use_args {}
foreach pattern $dont_use_patterns {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Logic in LVT, mapped for delay; SLVT is left to timing repair
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set abc_args {}
foreach lib $lvt_libs {
  lappend abc_args -liberty $lib
}
abc -D $synth_delay_target_ps -constr $build/abc.constr {*}$abc_args {*}$dont_use_args

setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
splitnets
opt_clean -purge

tee -o $reports/synth_units.txt stat {*}$stat_args -top $design

# Buffers only where the flat netlist joins two ports
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
insbuf -buf {*}$pass_buffer
tee -o $reports/synth_stat.txt stat {*}$stat_args
tee -o $reports/synth_check.txt check -mapped -assert

set total [count $design/t:*]
set buffers [count $design/t:BUF*]
set macros [count [list $design/t:fakeram* $design/t:fakeregfile*]]
set flops [count [list $design/t:DFF* $design/t:SDF*]]
set slvt [count $design/t:*_ASAP7_75t_SL]
set summary [open $reports/synth_summary.txt w]
puts $summary "cells $total"
puts $summary "cells_without_buffers [expr {$total - $buffers}]"
puts $summary "buffers $buffers"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
