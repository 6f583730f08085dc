# Filler cells in every gap of the rows, after routing
source [file join [file dirname [info script]] back_end.tcl]

read_db $build/swap.odb

# The cells sit in L and SL implant rows, each filled with its own flavor
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply 0

write_db $build/fill.odb
