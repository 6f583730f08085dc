# Scan flops from the start, so that placement and timing see them

# Each plain flop becomes its scan twin under the same name. SE takes scan_en,
# and SI takes the flop's own QN until the chains are stitched.
proc swap_scan_flops {} {
  global scan_exempt
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    error "port scan_en is missing"
  }
  set scan_enable [$scan_enable getNet]

  set plain {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFF[HL]QNx\d_} [[$inst getMaster] getName]]} continue
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern [$inst getName]]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend plain $inst
    }
  }

  foreach inst $plain {
    regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavor
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict exists $nets QN]} {
      [$scan findITerm SI] connect [dict get $nets QN]
    } else {
      [$scan findITerm SI] connect $scan_enable
    }
  }
  return [llength $plain]
}
