# Abstract and netlists from the final database
source [file join [file dirname [info script]] back_end.tcl]

set views $::env(VIEWS_DIR)

read_db $build/final.odb
read_libraries ss
set block [ord::get_db_block]

# Fill, taps and decaps, as in flow/final.tcl
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "physical-only masters: $physical"

# Every layer that the block draws on is obstructed over the whole outline, the PLL keep-out
# included, so the top routes over the block on M8 and M9 only.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
