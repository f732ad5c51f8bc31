source flow/settings.tcl
load_checkpoint_corners $stitch_db
set_thread_count $late_threads
set block [ord::get_db_block]

# scan_en and test_mode stay free in the flow, so that shift paths get hold repair. Sign-off holds them per mode.
proc read_flow_constraints {} {
    global sdc
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}
read_flow_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# each port group's mean register latency against the mean of its clock's registers
proc port_group_arrivals {} {
    global port_registers
    set latencies [register_latencies]
    set means [clock_means $latencies]
    set lines {}
    dict for {group pins} $port_registers {
        foreach clock [dict keys $latencies] {
            set times {}
            foreach pin $pins {
                if {[dict exists $latencies $clock $pin]} {
                    lappend times [dict get $latencies $clock $pin]
                }
            }
            if {[llength $times] == 0} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend lines [format "%-10s %-8s %4d registers  mean %+6.1f ps, from %+6.1f to %+6.1f ps against the %s mean" \
                $group $clock [llength $times] [expr {$mean - [dict get $means $clock]}] \
                [expr {[tcl::mathfunc::min {*}$times] - [dict get $means $clock]}] \
                [expr {[tcl::mathfunc::max {*}$times] - [dict get $means $clock]}] $clock]
        }
    }
    return $lines
}

proc register_spread {} {
    set lines {}
    dict for {clock pins} [register_latencies] {
        set times [dict values $pins]
        lappend lines [format "%-8s %4d registers  spread %.1f ps (%.1f to %.1f ps)" $clock [llength $times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $lines
}

# the tree, by level
source flow/[expr {$level eq "parakeet_mlse" ? "strip_clock.tcl" : "slice_clock.tcl"}]

# Scan chains were stitched by place before the tree. They are stitched again by clock leaf, so that
# neighbours on a chain mostly share a leaf and need no hold buffers: the leaves of each clock are walked in
# strips across the longer side of their spread, each leaf's flops by nearest neighbour, and the walk is
# cut into the clock's chains at equal lengths.
set file [open $scan_chain_file]
set old_chains {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name parity]} {
        dict lappend old_chains $chain [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
}
close $file


# In func, scan_in keeps its input delay, so the first flop of a chain is a port register and sign-off holds
# its clock to the mean like any other. The walk's cut may land on a late leaf (a head 65 ps late failed
# port skew once routed), so the flop nearest the mean among the first few of the chain is taken to its head.
proc early_head {order latencies mean} {
    set best 0
    set best_offset inf
    for {set i 0} {$i < min([llength $order], $::scan_head_window)} {incr i} {
        set pin [string map {\\ {}} [[lindex $order $i] getName]]/CLK
        foreach clock [dict keys $latencies] {
            if {[dict exists $latencies $clock $pin]} {
                set offset [expr {abs([dict get $latencies $clock $pin] - $mean)}]
                if {$offset < $best_offset} {
                    set best $i
                    set best_offset $offset
                }
            }
        }
    }
    return [linsert [lreplace $order $best $best] 0 [lindex $order $best]]
}

proc chain_head_offsets {chains} {
    set latencies [register_latencies]
    set means [clock_means $latencies]
    set lines {}
    dict for {chain order} $chains {
        set pin [string map {\\ {}} [[lindex $order 0] getName]]/CLK
        dict for {clock pins} $latencies {
            if {[dict exists $pins $pin]} {
                lappend lines [format "chain %2d head %-50s %+6.1f ps against the %s mean" $chain $pin \
                    [expr {[dict get $pins $pin] - [dict get $means $clock]}] $clock]
            }
        }
    }
    return $lines
}

set heads_before [chain_head_offsets $old_chains]
set latencies [register_latencies]
set means [clock_means $latencies]
set new_chains {}
foreach clock [lsort -unique [dict values $scan_chains]] {
    set ports {}
    foreach {port chain_clock} $scan_chains {
        if {$chain_clock eq $clock} {
            lappend ports $port
        }
    }
    set by_leaf {}
    set all_x {}
    set all_y {}
    foreach port $ports {
        foreach inst [dict get $old_chains $port] {
            lassign [location_of $inst] x y
            lappend all_x $x
            lappend all_y $y
            dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        }
    }
    set wide [expr {[tcl::mathfunc::max {*}$all_x] - [tcl::mathfunc::min {*}$all_x] >=
        [tcl::mathfunc::max {*}$all_y] - [tcl::mathfunc::min {*}$all_y]}]
    set along_start [expr {$wide ? [tcl::mathfunc::min {*}$all_x] : [tcl::mathfunc::min {*}$all_y]}]
    set keyed {}
    dict for {leaf members} $by_leaf {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        set along [expr {$wide ? $x : $y}]
        set across [expr {$wide ? $y : $x}]
        set strip [expr {int(($along - $along_start) / $scan_leaf_strip)}]
        lappend keyed [list $strip [expr {$strip % 2 ? -$across : $across}] $along $leaf]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set walk {}
    set here [list $along_start 0.0]
    if {!$wide} {
        set here [list 0.0 $along_start]
    }
    foreach entry $keyed {
        set left [dict get $by_leaf [lindex $entry 3]]
        while {[llength $left]} {
            set best 0
            set best_distance inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                lassign [lindex $left $i] inst x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lassign [lindex $left $best] inst x y
            lappend walk $inst
            set here [list $x $y]
            set left [lreplace $left $best $best]
        }
    }

    set count [llength $walk]
    set chain_count [llength $ports]
    for {set index 0} {$index < $chain_count} {incr index} {
        set order [lrange $walk [expr {$index * $count / $chain_count}] [expr {($index + 1) * $count / $chain_count - 1}]]
        set order [early_head $order $latencies [dict get $means $clock]]
        if {[ends_on_synchronizer $order]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
        if {[ends_on_synchronizer $order]} {
            error "chain [lindex $ports $index] ends on a synchronizer's first stage"
        }
        dict set new_chains [lindex $ports $index] $order
    }
}

# stitching again, from each chain's scan_in net to its scan_out gate
set heads {}
dict for {chain order} $old_chains {
    dict set heads $chain [[[lindex $order 0] findITerm SI] getNet]
}
dict for {chain order} $new_chains {
    set previous [dict get $heads $chain]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set gate_input [[$block findInst scan_out_gate_$chain] findITerm [lindex $scan_out_gate 1]]
    $gate_input disconnect
    $gate_input connect $previous
}

# buffers that the placement's repair put on the old shift paths and that lost every load
for {set removed 1} {$removed} {} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [$output getSigType] ne "CLOCK" && [llength [$output getBTerms]] == 0 &&
                [llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
            }
        }
    }
}
write_scan_chains $new_chains
global_connect
detailed_placement
estimate_parasitics -placement
set heads_after [chain_head_offsets $new_chains]

repair_setup $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_hold $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db $cts_db

# reports
proc corner_slack {corner delay} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [$path slack]}]
    }
    set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -scenes $corner -path_delay $delay] { $end slack }]]
    return [format "WNS %8.1f ps   TNS %10.1f ps   failing endpoints %d" [sta::time_sta_ui $worst] \
        [sta::time_sta_ui $total] [llength $paths]]
}

set report [open $build/4_cts.rpt w]
puts $report "$level after the clock tree, propagated clocks, scan_en and test_mode free, 5% derate"
puts $report ""
puts $report "setup SS  [corner_slack SS max]"
puts $report [format "setup SS  %.1f ps in the functional mode" [functional_setup]]
puts $report "setup FF  [corner_slack FF max]"
puts $report "hold  SS  [corner_slack SS min]"
puts $report "hold  FF  [corner_slack FF min]"

# clock arrival at the registers alone, by the same measure as the port budgets
puts $report ""
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict lappend arrivals [list $clock $corner] [sta::time_sta_ui $time]
        }
    }
}
dict for {key times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "registers %s %s  latency min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d pins" \
        {*}$key [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
}

# register spread and the port groups' registers against their clock's mean, before and after balancing
puts $report ""
puts $report "before balancing"
puts $report [join [concat $spread_before $arrivals_before] "\n"]
puts $report "after balancing ($balance_note)"
puts $report [join [concat $spread_after $arrivals_after] "\n"]
puts $report "scan chain heads before restitching"
puts $report [join $heads_before "\n"]
puts $report "scan chain heads after"
puts $report [join $heads_after "\n"]
puts $report "hold buffers: $hold_buffers"
if {[info exists slice_lines]} {
    puts $report "slice feeds, each trial"
    puts $report [join $slice_lines "\n"]
}

# clock arrival at each slice's pin, to which the slice's own tree adds its insertion delay
foreach slice [instances_of mlse_slice] {
    set vertex [lindex [[sta::find_pin [$slice getName]/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corners {
            puts $report [format "%s clock pin %s %s  arrival %.1f ps" [$slice getName] $clock $corner \
                [sta::time_sta_ui $time]]
        }
    }
}
close $report

utl::redirectFileAppendBegin $build/4_cts.rpt
report_clock_skew -setup -scenes SS -digits 1
report_clock_skew -hold -scenes FF -digits 1
report_clock_latency -scenes SS -digits 1
report_clock_latency -scenes FF -digits 1
report_design_area
report_checks -scenes SS -path_delay max -group_path_count 3 -format full -fields {fanout cap slew} -digits 1
report_checks -scenes FF -path_delay min -group_path_count 3 -format full -fields {fanout cap slew} -digits 1
utl::redirectFileEnd
puts [exec head -8 $build/4_cts.rpt]
