source flow/settings.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_input [expr {$round == 1 ? $route_db : $eco_db}]
set eco_parasitics [expr {$round == 1 ? "$build/5_3_eco_before.spef" : "$build/5_3_eco_after.spef"}]
load_checkpoint_corners $eco_input
set_thread_count $late_threads
set block [ord::get_db_block]

# parasitics of the routed wires from the extraction stage, for both corners, and after the repair from
# this session once the database is written
file mkdir $build/reports
proc extract {path} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $path
    foreach corner {SS FF} {
        read_spef -corner $corner $path
    }
}
foreach corner {SS FF} {
    read_spef -corner $corner $eco_parasitics
}

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# find_timing_paths gives the worst path of each path group, clk's first, so the worst of the corner is the
# least of them. Release 1.0.2's eco read clk's 5.1 ps here while ctrl_clk held 0.6 ps.
proc worst_slack_at {corner delay} {
    set slacks [lmap end [find_timing_paths -scenes $corner -path_delay $delay] { $end slack }]
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}
set before [list [worst_slack_at SS max] [worst_slack_at FF min] [sta::max_slew_violation_count]]
puts [format "routed: setup SS %.1f ps, hold FF %.1f ps, %d slew misses" {*}$before]

# master, place and nets of every instance, to find what the repair changed
proc instance_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# wires of the named nets are taken up, so that the router lays them anew along their new guides
proc take_up {names} {
    global block
    set taken 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    return $taken
}

# Repair on the extracted wires where the routed design misses setup, hold or slew. Only the nets of new,
# resized, moved or reconnected cells are routed again, and every other wire stays as sign-off will see it. Unchanged cells are locked while the new ones are legalized, since
# a cell that moved under a kept wire would leave that wire on its old pin.
set repaired 0
if {[lindex $before 0] < 0 || [lindex $before 1] < $eco_hold_margin || [lindex $before 2] > 0} {
    set states [instance_states]
    global_route -start_incremental
    repair_design {*}$repair_design_args
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set after [instance_states]
    set touched {}
    set changed 0
    dict for {name state} $after {
        if {![dict exists $states $name] || [dict get $states $name] ne $state} {
            incr changed
            foreach {pin net} [lindex $state 3] {
                dict set touched $net 1
            }
            if {[dict exists $states $name]} {
                foreach {pin net} [lindex [dict get $states $name] 3] {
                    dict set touched $net 1
                }
            }
        }
    }
    dict for {name state} $states {
        if {![dict exists $after $name]} {
            incr changed
            foreach {pin net} [lindex $state 3] {
                dict set touched $net 1
            }
        }
    }
    puts "eco: $changed cells new, changed or removed, wires of [take_up [dict keys $touched]] of their\
        [dict size $touched] nets taken up"
    global_route -end_incremental

    # Every net keeps the guides of its global route in the database, and the router lays a route along the
    # guides of every net that has them, over any wire that the net already has. The nets that keep their
    # wires lose their guides before routing, so that only the touched nets are routed. The guides are kept
    # aside for a net that the router then stops on.
    set kept_guides {}
    foreach net [$block getNets] {
        if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set saved {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested]]
            odb::dbGuide_destroy $guide
        }
        if {[llength $saved]} {
            dict set kept_guides [$net getName] $saved
        }
    }
    puts "eco: guides of [dict size $kept_guides] nets with kept wires set aside"

    # A kept net whose pin the router can no longer reach stops it (DRT-1231), and one that a new wire or
    # cell crowds keeps the violation, since without guides the router does not route it. Such nets get
    # their guides back and their wires taken up, and the routing is run again.
    proc restore_guides {names} {
        global block kept_guides
        set restored {}
        foreach name [lsort -unique $names] {
            if {[dict exists $kept_guides $name]} {
                foreach guide [dict get $kept_guides $name] {
                    lassign $guide layer via_layer x_min y_min x_max y_max congested
                    odb::dbGuide_create [$block findNet $name] $layer $via_layer \
                        [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
                }
                dict unset kept_guides $name
                lappend restored $name
            }
        }
        return $restored
    }

    proc route_again {names} {
        return [take_up [restore_guides $names]]
    }

    proc guided {names} {
        global block
        lmap name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getGuides]] == 0} continue
            set name
        }
    }

    # The tree builder gave its nets a non-default rule of double spacing, which sign-off does not check.
    # Kept clock wires then broke that rule against the rails where a neighbour was routed again, and
    # the router could not clear the markers (50 in the slice's first run with spares, at 33 GB in its
    # stubborn-tile passes). The rule is taken off before routing, so that the router checks the
    # technology's rules, as sign-off does.
    set ndr_nets 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ndr_nets
        }
    }
    puts "eco: non-default rule taken off $ndr_nets clock nets"

    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    for {set attempt 1} {1} {incr attempt} {
        set iterations [expr {$attempt == 1 ? $eco_route_iterations : $eco_route_last_iterations}]
        set markers {}
        utl::teeStringBegin
        set failed [catch {
            detailed_route -droute_end_iter $iterations -output_drc $build/reports/5_3_eco_drc.rpt \
                -drc_report_iter_step 5 -save_guide_updates -verbose 1
        } message]
        set route_log [utl::teeStringEnd]
        if {$failed} {
            set blocked {}
            foreach line [split $route_log "\n"] {
                if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" &&
                        [[$inst findITerm $pin_name] getNet] ne "NULL"} {
                        lappend blocked [[[$inst findITerm $pin_name] getNet] getName]
                    }
                }
            }
            if {$attempt == $eco_route_attempts || [llength $blocked] == 0} {
                error "eco routing failed: $message"
            }
            puts "eco: router stopped on [llength $blocked] kept nets, wires of [route_again $blocked] taken up"
            continue
        }
        set report_lines [split [exec cat $build/reports/5_3_eco_drc.rpt] "\n"]
        set violations [llength [lsearch -all $report_lines "violation type:*"]]
        if {$violations == 0} {
            break
        }
        set crowded {}
        foreach line [lsearch -all -inline $report_lines "*srcs:*"] {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                lappend crowded $name
            }
        }
        set markers [lsort -unique $crowded]
        if {$attempt == $eco_route_attempts} {
            break
        }

        # The kept nets beside a marker are routed again with it. A marker between nets that were both
        # routed in this round stayed through five rounds of twenty iterations at the top's first run
        # with spares, so from the second round the marker's own nets are taken up too.
        # A net without guides would be left open, so only guided nets are taken up.
        set taken [route_again $crowded]
        if {$attempt > 1} {
            incr taken [take_up [guided [lsearch -all -inline -not $crowded {V[DS][DS]}]]]
        }
        puts "eco: $violations violations left, wires of $taken nets at them taken up, routed again"
    }
    puts "router violations after the eco: $violations[expr {$violations ? " between [join $markers {, }]" : ""}]"

    # Every net gets its guides back before the database is written. Run J's second round took up the wires
    # of marker nets whose guides the first round had set aside, and the router left six of them open.
    restore_guides [dict keys $kept_guides]
    set open_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] +
            [llength [$net getBTerms]] > 1} {
            lappend open_nets [$net getName]
        }
    }
    if {[llength $open_nets]} {
        error "eco: [llength $open_nets] nets left without wires: [join [lrange $open_nets 0 9] {, }]"
    }
    write_db $eco_db
    set repaired 1

    extract $build/5_3_eco_after.spef
    puts [format "after the eco: setup SS %.1f ps, hold FF %.1f ps, %d slew misses" [worst_slack_at SS max] \
        [worst_slack_at FF min] [sta::max_slew_violation_count]]
}

# extraction drops the router's patches from the database in memory, so the checkpoint is written before
# it after a repair, and is the routed one unchanged otherwise
if {!$repaired && $round == 1} {
    file copy -force $route_db $eco_db
}

set report [open $build/5_3_eco.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $report "$level after eco round $round, extracted, scan_en and test_mode free"
puts $report [format "before: setup SS %.1f ps, hold FF %.1f ps, %d slew misses" {*}$before]
puts $report [format "after:  setup SS %.1f ps, hold FF %.1f ps, %d slew misses" [worst_slack_at SS max] \
    [worst_slack_at FF min] [sta::max_slew_violation_count]]

# clock slew at the memories, against the 60 ps that the registers are held to at TT
foreach macro $macros {
    foreach memory [instances_of $macro] {
        puts $report [format "%s clock slew at SS %.1f ps" [$memory getName] \
            [get_property [sta::find_pin [$memory getName]/clk] slew_max]]
    }
}
close $report
utl::redirectFileAppendBegin $build/5_3_eco.rpt
report_checks -scenes FF -path_delay min -group_path_count 3 -format full -digits 1
report_check_types -max_slew -violators
utl::redirectFileEnd

# The repair times the nets that it splits on their old parasitics until they are routed and extracted. In
# release 1.0.2 a hold buffer on a scan input took 3.4 fF off reg_rdata[14]/QN, and its path to
# s_axil_rdata[14] lost 6.9 ps that the repair had not seen. A second round repairs on this round's
# extraction where the first left hold under the target.
if {$repaired && $round == 1 && [worst_slack_at FF min] < $hold_target} {
    set ::env(ECO_ROUND) 2
    exec openroad -no_init -no_splash -threads $late_threads -exit flow/eco.tcl >@ stdout 2>@ stderr
}
