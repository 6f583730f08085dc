# Liberty timing model of one mode at one corner
source [file join [file dirname [info script]] back_end.tcl]

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set output $::env(VIEWS_LIB)

# One corner a session: with two loaded, the FF model got the SS clock-to-output.
read_db $build/final.odb
read_libraries $corner
read_spef $build/final.spef

# write_timing_model adds a port's driving cell to every arc, so the model is written from
# the standalone constraints without set_driving_cell.
set in [open $sdc]
set text [read $in]
close $in
set dropped [regsub -all -line {^set_driving_cell .*\n} $text {} text]
puts "dropped $dropped set_driving_cell lines"
set model_sdc $output.sdc
set out [open $model_sdc w]
puts -nonewline $out $text
close $out
read_sdc $model_sdc
file delete $model_sdc

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $output
puts "wrote $output"
