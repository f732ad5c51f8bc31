source flow/settings.tcl
load_checkpoint_corners $route_db
set_thread_count $late_threads
set block [ord::get_db_block]

# parasitics of the routed wires, for both corners
file mkdir $build/reports
proc extract {path} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $path
    foreach corner {SS FF} {
        read_spef -corner $corner $path
    }
}
extract $build/5_3_eco_before.spef

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

proc worst_slack_at {corner delay} {
    return [sta::time_sta_ui [[lindex [find_timing_paths -scenes $corner -path_delay $delay] 0] slack]]
}
set before [list [worst_slack_at SS max] [worst_slack_at FF min]]
puts [format "routed: setup SS %.1f ps, hold FF %.1f ps" {*}$before]

# repair on the extracted wires where the routed design misses setup, hold or slew. The router
# here does not reroute around wires that it finds, so every signal wire is taken up after the repair and
# the whole design is routed again along its guides, which the incremental global route has renewed for
# the nets that the repair changed.
set slew_misses [sta::max_slew_violation_count]
set repaired 0
if {[lindex $before 0] < 0 || [lindex $before 1] < 0 || $slew_misses > 0} {
    puts "eco: $slew_misses slew misses"
    global_route -start_incremental
    repair_design
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $routing_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental

    set taken 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "eco: wires of $taken nets taken up"
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    detailed_route -droute_end_iter $route_iterations -output_drc $build/reports/5_3_eco_drc.rpt -drc_report_iter_step 5 \
        -save_guide_updates -verbose 1
    set violations [llength [lsearch -all [split [exec cat $build/reports/5_3_eco_drc.rpt] "\n"] "violation type:*"]]
    puts "router violations after the eco: $violations"
    write_db $eco_db
    set repaired 1

    extract $build/5_3_eco_after.spef
    puts [format "after the eco: setup SS %.1f ps, hold FF %.1f ps" [worst_slack_at SS max] [worst_slack_at FF min]]
}

# extraction drops the router's patches from the database in memory, so the checkpoint is written before
# it after a repair, and is the routed one unchanged otherwise
if {!$repaired} {
    file copy -force $route_db $eco_db
}

set report [open $build/5_3_eco.rpt w]
puts $report "$level after the eco, extracted, scan_en and test_mode free"
puts $report [format "before: setup SS %.1f ps, hold FF %.1f ps" {*}$before]
puts $report [format "after:  setup SS %.1f ps, hold FF %.1f ps" [worst_slack_at SS max] [worst_slack_at FF min]]
close $report
utl::redirectFileAppendBegin $build/5_3_eco.rpt
report_checks -scenes FF -path_delay min -group_path_count 3 -format full -digits 1
utl::redirectFileEnd
