source flow/settings.tcl
set corner $::env(CORNER)
load_checkpoint $final_db $corner
set_thread_count $late_threads

# write_timing_model counts the clock port's driving cell into every arc, so the view is written from a
# copy of the SDC without set_driving_cell
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $build/views_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

# the SDC places the port delays at the tree's mean arrival, so the parasitics come first. They are read
# again after it, because a load set after the parasitics is timed wrongly until then.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build/6_final_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

set report [open $build/6_final_$corner.rpt w]
puts $report "$level routed, extracted at $corner, functional constraints without driving cells"
foreach delay {max min} {
    set worst [[lindex [find_timing_paths -path_delay $delay] 0] slack]
    puts $report [format "%s WNS %.1f ps" [expr {$delay eq "max" ? "setup" : "hold "}] [sta::time_sta_ui $worst]]
}

# clock arrival at the registers alone, by the same measure as the port budgets
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {scene time} $corners {
        lappend times [sta::time_sta_ui $time]
    }
}
puts $report [format "registers latency min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d pins" \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [llength $times]]
close $report
utl::redirectFileAppendBegin $build/6_final_$corner.rpt
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1
utl::redirectFileEnd

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
