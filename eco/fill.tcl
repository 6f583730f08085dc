# Functional ECO, fill in the gaps that the new cells left
source [file join [file dirname [info script]] .. flow back_end.tcl]

read_db $build/eco_checked.odb
filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply 0

write_db $build/fill.odb
