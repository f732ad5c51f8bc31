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
if {$round == 1} {
    file delete -force $build/reports/5_3_eco_drc.rpt
}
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
set before [list [functional_setup] [worst_slack_at FF min] [sta::max_slew_violation_count]]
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

# the cell that drives a net, or NULL for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# the net ahead of any buffers
proc source_net {net} {
    while {[set driver [net_driver $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Registers that may share a leaf: the leaves of one clock that no gate stops, or the copies of one gate,
# whose enables come from the same net ahead of their buffers
proc leaf_kind {driver} {
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq "NULL"} {
        return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        return [list gate [[source_net [[$driver findITerm ENA] getNet]] getName] \
            [[source_net [[$driver findITerm SE] getNet]] getName]]
    }
    return [list other [$driver getName]]
}

# Port skew grows on the routed clock wires (release 1.3: 15.1 ps, from 6 ps on the tree's estimate). Port
# registers further than the trim threshold from their clock's mean move to a leaf of the same kind close
# by, whose register nearest them is nearer the mean.
proc port_offsets {} {
    set latencies [register_latencies]
    set means [clock_means $latencies]
    # the functional mode's port paths, with scan_en and test_mode at 0; with test_mode free, rst_n reaches
    # every flop through the test reset mux
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_name $port] ni {clk ctrl_clk scan_en test_mode}} {
            lappend ports [get_name $port]
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set port_pins [port_register_pins $ports]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set offsets {}
    foreach pin $port_pins {
        dict for {clock pins} $latencies {
            if {[dict exists $pins $pin]} {
                lappend offsets [list $pin $clock [expr {[dict get $pins $pin] - [dict get $means $clock]}]]
            }
        }
    }
    return $offsets
}

proc port_skew {} {
    return [tcl::mathfunc::max 0.0 {*}[lmap entry [port_offsets] { expr {abs([lindex $entry 2])} }]]
}

# latency at SS in ps of the named register pins, as the timer now has them
proc pin_latencies {pins} {
    sta::worst_slack_cmd max
    set result {}
    foreach pin $pins {
        set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
        lappend result [sta::time_sta_ui [dict get [lindex [dict values $times] 0] SS]]
    }
    return $result
}

# worst clock slew at SS in ps at the pins that a clock net drives
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# A leaf whose port registers sit together off the mean is sized as a whole. A size change leaves the
# extracted wires as they are, so each of the tree's leaf sizes is timed on them, and the one that brings
# the leaf's port registers nearest the mean is kept. A size that leaves any register of the leaf above
# the tree's slew bound is passed over, as in the tree stage.
proc size_port_leaves {} {
    global block leaf_buffers leaf_gates port_trim_threshold clock_leaf_slew
    set means [clock_means [register_latencies]]
    set by_leaf {}
    foreach entry [port_offsets] {
        lassign $entry pin clock offset
        set inst [$block findInst [regsub -all {([][])} [file dirname $pin] {\\\1}]]
        dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] [list [$inst getName]/CLK $clock]
    }
    set lines {}
    dict for {name members} $by_leaf {
        set driver [net_driver [$block findNet $name]]
        if {$driver eq "NULL"} {
            continue
        }
        set master [[$driver getMaster] getName]
        set sizes [expr {[string match ICG* $master] ? $leaf_gates : $leaf_buffers}]
        if {$master ni $sizes} {
            continue
        }
        set pins [lmap member $members { lindex $member 0 }]
        set mean [dict get $means [lindex $members 0 1]]
        set start [tcl::mathfunc::max {*}[lmap latency [pin_latencies $pins] { expr {abs($latency - $mean)} }]]
        if {$start <= $port_trim_threshold} {
            continue
        }
        set leaf [$block findNet $name]
        set best $master
        set best_worst $start
        set best_slew [leaf_slew $leaf]
        foreach size $sizes {
            $driver swapMaster [[ord::get_db] findMaster $size]
            set worst [tcl::mathfunc::max {*}[lmap latency [pin_latencies $pins] { expr {abs($latency - $mean)} }]]
            set slew [leaf_slew $leaf]
            if {$worst < $best_worst - 0.5 && $slew <= $clock_leaf_slew} {
                set best $size
                set best_worst $worst
                set best_slew $slew
            }
        }
        $driver swapMaster [[ord::get_db] findMaster $best]
        lappend lines [format "%s (%d port registers): %s %.1f ps, %s %.1f ps, clock slew %.1f ps" [$driver getName] \
            [llength $pins] $master $start $best $best_worst $best_slew]
    }
    return $lines
}

proc trim_port_registers {} {
    global block port_trim_threshold port_trim_reach port_trim_leaf_moves clock_leaf_slew
    set latencies [register_latencies]
    set means [clock_means $latencies]

    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] &&
            ![string match ICG* [[$driver getMaster] getName]]} {
            continue
        }
        set registers {}
        foreach iterm [$net getITerms] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [string map {\\ {}} $pin]
            dict for {clock pins} $latencies {
                if {[dict exists $pins $pin]} {
                    lassign [location_of [$iterm getInst]] x y
                    lappend registers [list $clock $x $y [dict get $pins $pin]]
                }
            }
        }
        if {[llength $registers]} {
            dict set leaves [$net getName] [list [leaf_kind $driver] $registers]
        }
    }

    set moves {}
    set taken {}
    foreach entry [lsort -real -decreasing -index 3 [lmap entry [port_offsets] { linsert $entry end [expr {abs([lindex $entry 2])}] }]] {
        lassign $entry pin clock offset
        if {abs($offset) > $port_trim_threshold} {
            set inst [$block findInst [regsub -all {([][])} [file dirname $pin] {\\\1}]]
            set clock_pin [$inst findITerm CLK]
            set leaf [$clock_pin getNet]
            set kind [lindex [dict get $leaves [$leaf getName]] 0]
            lassign [location_of $inst] x y
            set candidates {}
            dict for {name leaf_entry} $leaves {
                lassign $leaf_entry other_kind registers
                if {$name eq [$leaf getName] || $other_kind ne $kind ||
                    [dict exists $taken $name] && [dict get $taken $name] >= $port_trim_leaf_moves} {
                    continue
                }
                set nearest {}
                set nearest_distance $port_trim_reach
                foreach register $registers {
                    lassign $register register_clock register_x register_y latency
                    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
                    if {$register_clock eq $clock && $distance <= $nearest_distance} {
                        set nearest $latency
                        set nearest_distance $distance
                    }
                }
                if {$nearest ne "" && abs($nearest - [dict get $means $clock]) < abs($offset) - 1.0} {
                    lappend candidates [list $name [expr {abs($nearest - [dict get $means $clock])}]]
                }
            }

            # the nearest leaf to the mean that keeps its registers within the tree's slew bound
            set best {}
            foreach candidate [lsort -real -index 1 $candidates] {
                lassign $candidate name best_offset
                set other [$block findNet $name]
                $clock_pin disconnect
                $clock_pin connect $other
                set slew [leaf_slew $other]
                if {$slew <= $clock_leaf_slew} {
                    set best $name
                    break
                }
                $clock_pin disconnect
                $clock_pin connect $leaf
            }
            if {$best ne ""} {
                dict incr taken $best
                lappend moves [format "%s %+.1f ps on %s, to %s (%.1f ps from the mean beside it, clock slew %.1f ps)" \
                    $pin $offset [$leaf getName] $best $best_offset $slew]
            } else {
                lappend moves [format "%s %+.1f ps on %s, no nearer leaf within %.0f um and %.0f ps of slew" $pin \
                    $offset [$leaf getName] $port_trim_reach $clock_leaf_slew]
            }
        }
    }
    return $moves
}

set trim [expr {$port_trim_threshold ne "" && $round == 1}]
if {$trim} {
    set skew_before [port_skew]
    puts [format "routed: port registers up to %.1f ps from their clock's mean at SS" $skew_before]
}

# Repair on the extracted wires where the routed design misses setup, hold or slew. Only the nets of new,
# resized, moved or reconnected cells are routed again, and every other wire stays as sign-off will see it. Unchanged cells are locked while the new ones are legalized, since
# a cell that moved under a kept wire would leave that wire on its old pin.
set repaired 0
set sized {}
set moves {}
if {[lindex $before 0] < $setup_margin || [lindex $before 1] < $eco_hold_margin || [lindex $before 2] > 0 ||
    $trim && $skew_before > $port_trim_threshold} {
    set states [instance_states]
    global_route -start_incremental
    if {$trim} {
        set sized [size_port_leaves]
        puts "eco: port leaves sized\n[join $sized "\n"]"
    }
    repair_design {*}$eco_repair_design_args
    repair_setup $setup_margin
    repair_hold $eco_hold_margin
    if {$trim} {
        set moves [trim_port_registers]
        puts "eco: port registers further than $port_trim_threshold ps from the mean\n[join $moves "\n"]"
    }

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

    # A short that stays through a round of routing sits between the pins of two cells side by side, where
    # no access to one pin clears the other (run J kept five on M2 through three rounds). A cell that the
    # repair placed at such a marker moves to free sites a few away in its own row or the next, and its nets
    # are routed again.
    proc shift_cells_at {report_lines} {
        global block states site_width
        set moved {}
        set nets {}
        foreach line $report_lines {
            if {[regexp {srcs:(.*)} $line -> sources]} {
                set nets [lsearch -all -inline -not [regsub -all {net:} $sources {}] {V[DS][DS]}]
            } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
                set candidates {}
                foreach name $nets {
                    set net [$block findNet $name]
                    if {$net eq "NULL"} {
                        continue
                    }
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        set box [$inst getBBox]
                        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] ||
                            [um [$box xMin]] > $x2 + 0.3 || [um [$box xMax]] < $x1 - 0.3 ||
                            [um [$box yMin]] > $y2 + 0.3 || [um [$box yMax]] < $y1 - 0.3} {
                            continue
                        }
                        set state [expr {[dict exists $states [$inst getName]] ? [dict get $states [$inst getName]] : ""}]
                        lappend candidates [list [expr {$state eq "" || [lindex $state 0] ne [[$inst getMaster] getName]}] $inst]
                    }
                }
                if {[llength $candidates]} {
                    set inst [lindex [lsort -integer -decreasing -index 0 $candidates] 0 1]
                    if {$inst ni $moved && [shift_along_row $inst]} {
                        lappend moved $inst
                    }
                }
            }
        }
        return $moved
    }

    proc shift_along_row {inst} {
        global block site_width
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set rows {}
        foreach row [$block getRows] {
            set bounds [$row getBBox]
            if {abs([$bounds yMin] - [$box yMin]) <= $height && [$bounds xMin] <= [$box xMin] &&
                [$bounds xMax] >= [$box xMax]} {
                dict set rows [expr {([$bounds yMin] - [$box yMin]) / $height}] \
                    [list [$bounds xMin] [$bounds xMax] [$bounds yMin] [$row getOrient]]
            }
        }
        foreach step {0 1 -1} {
            if {![dict exists $rows $step]} {
                continue
            }
            lassign [dict get $rows $step] row_left row_right row_bottom orient
            set neighbours {}
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {$other ne $inst && [$other_box yMin] < $row_bottom + $height && [$other_box yMax] > $row_bottom &&
                    abs([$other_box xMin] - [$box xMin]) < 20 * [dbu 1.0]} {
                    lappend neighbours [list [$other_box xMin] [$other_box xMax]]
                }
            }
            foreach sites {3 -3 5 -5 8 -8 12 -12 2 -2} {
                set left [expr {[$box xMin] + $sites * [dbu $site_width]}]
                set right [expr {$left + $width}]
                if {$left < $row_left || $right > $row_right} {
                    continue
                }
                set free 1
                foreach span $neighbours {
                    if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient $orient
                    $inst setLocation $left $row_bottom
                    return 1
                }
            }
        }
        return 0
    }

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
        set shifted {}
        if {$attempt > 1} {
            incr taken [take_up [guided [lsearch -all -inline -not $crowded {V[DS][DS]}]]]
            set shifted [shift_cells_at $report_lines]
            set shifted_nets {}
            foreach inst $shifted {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        lappend shifted_nets [$net getName]
                    }
                }
            }
            incr taken [route_again $shifted_nets]
            incr taken [take_up [guided $shifted_nets]]
        }
        puts "eco: $violations violations left, [llength $shifted] cells at them moved, wires of $taken nets at them\
            taken up, routed again"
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
    puts [format "after the eco: setup SS %.1f ps, hold FF %.1f ps, %d slew misses" [functional_setup] \
        [worst_slack_at FF min] [sta::max_slew_violation_count]]
}

# extraction drops the router's patches from the database in memory, so the checkpoint is written before
# it after a repair, and is the routed one unchanged otherwise
if {!$repaired && $round == 1} {
    file copy -force $route_db $eco_db
}

set report [open $build/5_3_eco.rpt [expr {$round == 1 ? "w" : "a"}]]
puts $report "$level after eco round $round, extracted, setup in the functional mode, hold with scan_en and test_mode free"
puts $report [format "before: setup SS %.1f ps, hold FF %.1f ps, %d slew misses" {*}$before]
puts $report [format "after:  setup SS %.1f ps, hold FF %.1f ps, %d slew misses" [functional_setup] \
    [worst_slack_at FF min] [sta::max_slew_violation_count]]
if {$trim} {
    puts $report [format "port registers up to %.1f ps from their clock's mean at SS before, %.1f ps after" \
        $skew_before [port_skew]]
    puts $report "port leaves sized\n[join $sized "\n"]"
    puts $report "port registers moved to another leaf\n[join $moves "\n"]"
}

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

# Markers that the rounds left are cleared in a session of its own, which routes only the nets at them.
if {$repaired && $round == 1 &&
    [llength [lsearch -all [split [exec cat $build/reports/5_3_eco_drc.rpt] "\n"] "violation type:*"]]} {
    exec openroad -no_init -no_splash -threads $late_threads -exit flow/eco_markers.tcl >@ stdout 2>@ stderr
}
