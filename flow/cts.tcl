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

# the tree builder would give the memories a macro tree of their own and clock them early, so their clock
# pins are taken off before the tree and hung on the register tree after it. The slices stay on the macro
# tree, which the builder balances by the clock tree delay that their timing views give.
set memory_clocks {}
foreach macro $macros {
    foreach memory [instances_of $macro] {
        set pin [$memory findITerm clk]
        lappend memory_clocks [list $memory [$pin getNet]]
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -repair_clock_nets {*}$clock_tree_args
if {$clock_wire_max ne ""} {
    repair_clock_nets -max_wire_length $clock_wire_max
}
estimate_parasitics -placement

# leaf nets under a clock net, through the tree's buffers
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_nets $output]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}

foreach entry $memory_clocks {
    lassign $entry memory net
    set pin [$memory findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $net] {
        foreach iterm [$leaf getITerms] {
            if {![$iterm isOutputSignal]} {
                set location [[$iterm getInst] getLocation]
                set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no register leaf under [$net getName] for [$memory getName]"
    }

    # the memory gets a twin of the leaf's buffer beside it, so that the wire to the memory does not slow
    # the clock at the leaf's registers
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set index [lsearch -exact $memory_clocks $entry]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] memory_clock_buffer_$index]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    set memory_net [odb::dbNet_create $block memory_clock_$index]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $memory_net
    $pin connect $memory_net
    puts [format "%s clock beside the driver of %s, nearest register %.1f um away" [$memory getName] \
        [$best getName] [um $best_distance]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A leaf whose farthest sinks see a slow edge is split in two: a copy of its buffer, fed from the same net
# and placed among half of the sinks, takes the sinks beyond the middle of the leaf's longer side. The slew
# at SS on the placement's estimate is held below the sign-off limit at TT, since routing makes it worse.
proc slow_leaves {} {
    global clock_leaf_slew
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $clock_leaf_slew} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstDriverInst]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            dict set found [$net getName] $net
        }
    }
    return [dict values $found]
}

set splits 0
for {set round 0} {$round < 3} {incr round} {
    set leaves [slow_leaves]
    if {[llength $leaves] == 0} {
        break
    }
    foreach net $leaves {
        set driver [$net getFirstDriverInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
            }
        }
        if {[llength $sinks] < 2} {
            continue
        }
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

        set name clock_split_$splits
        set twin [odb::dbInst_create $block [$driver getMaster] $name]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / [llength $far])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / [llength $far])}]
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block ${name}_clock]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        incr splits
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "clock leaves split: $splits, [llength [slow_leaves]] left above $clock_leaf_slew ps"

# the registers of each branch, by the clock gate or clock port at its root
proc branch_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set branches {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend branches [branch_root [[$inst findITerm CLK] getNet]] [string map {\\ {}} [$inst getName]]/CLK
    }
}

# mean latency of each branch's registers at the slow corner, in ps
proc branch_latencies {} {
    global branches
    set by_pin {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set by_pin [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners SS]]
        }
    }
    set means {}
    dict for {root pins} $branches {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [dict get $by_pin $pin]}]
        }
        dict set means $root [expr {$total / [llength $pins]}]
    }
    return $means
}

# The builder takes the clock gates for macros and clocks them with the slices, whose insertion delay it
# balances, so the gated branches end up earlier than the free one. ctrl_clk comes from clk in the chip and
# is timed against it at every crossing, but its own tree is far shorter. Buffers are put in ahead of each
# clock gate and at the ctrl_clk port, one at a time, until every branch's mean latency reaches that of the
# free clk branch at the slow corner.
set delay_master [[ord::get_db] findMaster [lindex $clock_delay_buffer 0]]
set inserted 0
set means [branch_latencies]
set target [dict get $means clk]
dict for {root mean} $means {
    if {$root eq "clk"} {
        continue
    }
    if {$root eq "ctrl_clk"} {
        set root_net [[$block findBTerm ctrl_clk] getNet]
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
    } else {
        set loads [list [[$block findInst $root] findITerm CLK]]
        set root_net [[lindex $loads 0] getNet]
    }
    set location [[[lindex $loads 0] getInst] getLocation]
    set stages 0
    while {$target - [dict get $means $root] > $clock_balance_tolerance} {
        if {$stages == $clock_balance_stages} {
            error "$root is still [expr {$target - [dict get $means $root]}] ps early after $stages buffers"
        }
        set name clock_balance_$inserted
        set buffer [odb::dbInst_create $block $delay_master $name]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set delayed [odb::dbNet_create $block ${name}_clock]
        $delayed setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $delayed
        }
        [$buffer findITerm [lindex $clock_delay_buffer 1]] connect $root_net
        [$buffer findITerm [lindex $clock_delay_buffer 2]] connect $delayed
        set loads [list [$buffer findITerm [lindex $clock_delay_buffer 1]]]
        incr stages
        incr inserted
        estimate_parasitics -placement
        set means [branch_latencies]
    }
    puts [format "branch %s: %d buffers, mean latency %.1f ps against %.1f ps at SS" $root $stages \
        [dict get $means $root] $target]
}
global_connect
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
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
    set worst [[lindex [find_timing_paths -scenes $corner -path_delay $delay] 0] slack]
    return [format "WNS %8.1f ps   TNS %10.1f ps   failing endpoints %d" [sta::time_sta_ui $worst] \
        [sta::time_sta_ui $total] [llength $paths]]
}

set report [open $build/4_cts.rpt w]
puts $report "$level after the clock tree, propagated clocks, scan_en and test_mode free, 5% derate"
puts $report ""
puts $report "setup SS  [corner_slack SS max]"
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
