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

# Verilog keeps nets and instances in one namespace, so a net named like an instance (the scan output
# gates' nets were) would stop any reader of the netlist. Such a net takes a suffix.
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

write_db $final_db
write_def $final_def
write_verilog $build/6_final.v
