# Scan chains of a database: length and inversion of each, from scan_in[i] to scan_out[i]
set database $::env(SCAN_DB)
set output $::env(SCAN_ARGS)
read_db $database
set block [ord::get_db_block]

# Pins that carry a chain: a scan flop's SI, a lockup latch's D, a buffer's or inverter's A,
# an input of a scan port's AND gate
proc chain_sinks {net finish} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set cell [$master getName]
    if {([regexp {^SDF[HL]x} $cell] && $pin eq "SI") || ([regexp {^DHL|^DLL} $cell] && $pin eq "D")} {
      lappend sinks $iterm
    } elseif {([regexp {^(BUF|INV|HB)} $cell] && $pin eq "A") || ([regexp {^AND2} $cell] && $pin in {A B})} {
      # A buffer counts only if the chain goes on behind it. The AND gates with scan_mode that
      # the stitching puts after each scan_in and before each scan_out pass the chain in shift.
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL" && ([llength [chain_sinks [$out getNet] $finish]] || [lsearch -exact [[$out getNet] getBTerms] $finish] >= 0)} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set failures {}
set lines {}
set on_chain 0
for {set index 0} {$index < 16} {incr index} {
  set start [$block findBTerm "scan_in\[$index\]"]
  set finish [$block findBTerm "scan_out\[$index\]"]
  if {$start eq "NULL" || $finish eq "NULL"} {
    lappend failures "scan_in\[$index\] or scan_out\[$index\] is missing"
    continue
  }
  set net [$start getNet]
  set length 0
  set inversions 0
  set latches 0
  set problem ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    if {$net eq "NULL"} {
      set problem "open net after $length flops"
      break
    }
    if {[lsearch -exact [$net getBTerms] $finish] >= 0} break
    set sinks [chain_sinks $net $finish]
    if {[llength $sinks] != 1} {
      set problem "[llength $sinks] chain loads on [$net getName] after $length flops"
      break
    }
    set iterm [lindex $sinks 0]
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDF} $cell]} {
      incr length
      incr inversions
      set net [[$inst findITerm QN] getNet]
    } elseif {[regexp {^INV} $cell]} {
      incr inversions
      set net [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(DHL|DLL)} $cell]} {
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  if {$problem eq "" && $length == 0} {
    set problem "no scan flop between the ports"
  }
  if {$problem ne ""} {
    lappend failures "chain $index: $problem"
    continue
  }
  incr on_chain $length
  lappend lines [format "  chain %2d  %5d flops, %d lockup latches, %s" $index $length $latches \
    [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
  lappend arguments "+length$index=$length" "+invert$index=[expr {$inversions % 2}]"
}

set scan 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan
  }
}
puts "scan chains of [file tail $database]: $on_chain of $scan scan flops on a chain"
puts [join $lines \n]
if {[llength $failures]} {
  puts [join [lrange $failures 0 3] \n]
  if {[llength $failures] > 4} {
    puts "and [expr {[llength $failures] - 4}] more chains alike"
  }
  puts "chains not stitched"
  exit 1
}
set file [open $output w]
puts $file [join $arguments \n]
close $file
