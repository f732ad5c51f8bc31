source flow/settings.tcl
set corner $::env(CORNER)
load_checkpoint $place_db $corner
set views $build/placed
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the view is written from a
# copy of the SDC without set_driving_cell
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $views/views_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
read_sdc $model_sdc

# the placed slice has no clock tree yet, so its clock net is taken without wire parasitics, as ideal as
# the top's clocks at placement. Views from the slice's own tree replace these.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
