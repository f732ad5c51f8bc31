source flow/settings.tcl
load_checkpoint $eco_db
set_thread_count $late_threads
set block [ord::get_db_block]

# fill goes in after routing, and without decap cells, whose M1 shapes could break spacing to the wires.
# A gap takes fill of its neighbours' implant, so every filler is taken in each Vt.
set fillers {}
foreach cell $filler_cells {
    foreach vt $vts {
        lappend fillers [regsub {_L$} $cell _[dict get $vt_suffix $vt]]
    }
}
filler_placement $fillers
global_connect
check_placement

write_db $final_db
write_def $final_def
write_verilog $build/6_final.v
