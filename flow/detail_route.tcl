source flow/settings.tcl
load_checkpoint $global_route_db
set_thread_count $late_threads

file mkdir $build/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
    -save_guide_updates -verbose 1
write_db $route_db

set violations [llength [lsearch -all [split [exec cat $build/reports/5_2_route_drc.rpt] "\n"] "violation type:*"]]
puts "router violations after the last iteration: $violations"
