source flow/settings.tcl
load_checkpoint_corners $cts_db
set_thread_count $late_threads
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
file mkdir $build/reports
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
set route_log [split [utl::teeStringEnd] "\n"]
set first [lsearch -glob $route_log "*Final congestion report*"]
set last [lsearch -start $first -glob $route_log "*Total wirelength*"]
set congestion [lrange $route_log $first $last]
estimate_parasitics -global_routing

# find_timing_paths gives the worst path of each path group, clk's first, so the worst of the corner is the
# least of them. Release 1.0.2's eco read clk's 5.1 ps while ctrl_clk held 0.6 ps.
proc worst_slack_at {corner delay} {
    set slacks [lmap end [find_timing_paths -scenes $corner -path_delay $delay] { $end slack }]
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}
set before [list [functional_setup] [worst_slack_at FF min]]
puts [format "at global route: setup SS %.1f ps, hold FF %.1f ps" {*}$before]

# repair on the routed estimate, with room for what detailed routing costs hold
if {[lindex $before 0] < $setup_margin || [lindex $before 1] < $routing_hold_margin ||
    [sta::max_slew_violation_count] > 0} {
    global_route -start_incremental
    repair_design {*}$repair_design_args
    repair_setup $setup_margin
    repair_hold $routing_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
    estimate_parasitics -global_routing
    puts [format "after repair: setup SS %.1f ps, hold FF %.1f ps" [functional_setup] [worst_slack_at FF min]]
}
write_db $global_route_db

proc corner_slack {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [$path slack]}]
    }
    return [format "WNS %8.1f ps   TNS %10.1f ps   failing endpoints %d" [worst_slack_at $corner $delay] \
        [sta::time_sta_ui $total] [llength $paths]]
}

set report [open $build/5_1_grt.rpt w]
puts $report "$level at global route, parasitics from the routing estimate, scan_en and test_mode free"
puts $report ""
puts $report "setup SS  [corner_slack SS max]"
puts $report [format "setup SS  %.1f ps in the functional mode" [functional_setup]]
puts $report "hold  FF  [corner_slack FF min]"
puts $report ""
puts $report [join $congestion "\n"]
close $report
utl::redirectFileAppendBegin $build/5_1_grt.rpt
report_clock_skew -setup -scenes SS -digits 1
report_checks -scenes SS -path_delay max -format full -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [exec head -4 $build/5_1_grt.rpt]
