# Final views: database, DEF, netlist and parasitics
source [file join [file dirname [info script]] back_end.tcl]

read_db $build/fill.odb
read_libraries ss
set block [ord::get_db_block]

# Physical cells stay out of the netlist
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]

# A cell and a net of one name stop Yosys from reading the netlist
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share a name with a cell: [lrange $clashes 0 9]"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v

set text "Final views by flow/final.tcl\n[cell_area_line]\n"
write_report final.txt $text

extract_to_spef $build/final.spef
