# The top's clk distribution is built here rather than by the tree builder, which clocked the strip's
# registers over about 100 ps. The strip is cut into regions of equal width along x. A binary tree of
# buffers, each node midway between its two children, runs from a trunk at the port to one tap a region,
# and each tap drives branch buffers, each branch up to ten leaves. A leaf is a buffer for a compact group
# of ungated registers or a copy of the clock gate for a group of gated ones, so that no gate drives
# registers across the strip and every register is the same number of stages from the port.

proc clock_cell {master_name x y prefix} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_[incr ::clock_cells]]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}
set clock_cells 0

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc input_of {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc output_of {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# {iterm x y} of each load of a net, in um
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $iterm [um $x] [um $y]]
        }
    }
    return $loads
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# points split at the median of their longer side until each group has at most the given count and span
proc bisect {points count span} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $count && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [bisect [lrange $sorted $half end] $count $span]]
}

# a driver placed at the middle of its loads, on a net of its own
proc drive_points {master points prefix} {
    lassign [centroid $points] x y
    set driver [clock_cell $master $x $y $prefix]
    set net [clock_net [$driver getName]_clock]
    [output_of $driver] connect $net
    foreach point $points {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
    }
    dict lappend ::level_drivers $prefix $driver
    return [list [input_of $driver] $x $y]
}

# sinks of the clk port and of each clock gate on it; the slices' pins are fed apart
set clock_port_net [[$block findBTerm clk] getNet]
set slice_pins {}
set gated {}
set free_sinks {}
foreach load [net_loads $clock_port_net] {
    set iterm [lindex $load 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {$master eq "mlse_slice"} {
        lappend slice_pins $load
    } elseif {[string match ICG* $master]} {
        set gate_net [[$inst findITerm GCLK] getNet]
        dict set gated $inst [net_loads $gate_net]
        [$inst findITerm GCLK] disconnect
        odb::dbNet_destroy $gate_net
    } else {
        lappend free_sinks $load
    }
}

set all_xs [lmap sink [concat $free_sinks {*}[dict values $gated]] { lindex $sink 1 }]
set strip_west [tcl::mathfunc::min {*}$all_xs]
set region_width [expr {([tcl::mathfunc::max {*}$all_xs] - $strip_west) / $strip_regions}]
proc region_of {x} {
    global strip_west region_width strip_regions
    return [expr {min($strip_regions - 1, int(($x - $strip_west) / $region_width))}]
}

# leaves of each region; a memory gets a leaf of its own at its clock pin
set level_drivers {}
set region_leaves {}
set leaf_drivers {}
proc add_leaves {sinks make_driver} {
    global region_leaves leaf_drivers leaf_max_sinks leaf_max_span
    set groups {}
    set by_region {}
    foreach sink $sinks {
        if {[string match fakeram* [[[[lindex $sink 0] getInst] getMaster] getName]]} {
            lappend groups [list $sink]
        } else {
            dict lappend by_region [region_of [lindex $sink 1]] $sink
        }
    }
    dict for {region members} $by_region {
        lappend groups {*}[bisect $members $leaf_max_sinks $leaf_max_span]
    }
    foreach group $groups {
        lassign [centroid $group] x y
        set driver [{*}$make_driver $x $y]
        set net [clock_net [$driver getName]_clock]
        [output_of $driver] connect $net
        foreach sink $group {
            [lindex $sink 0] connect $net
        }
        lappend leaf_drivers $driver
        dict lappend region_leaves [region_of $x] [list [input_of $driver] $x $y]
    }
}

proc leaf_buffer {x y} {
    return [clock_cell [lindex $::leaf_buffers 0] $x $y clock_leaf]
}

# the gate itself takes its first group, copies of it the others
proc leaf_gate {gate x y} {
    if {![dict exists $::gate_copies $gate]} {
        dict set ::gate_copies $gate 0
        $gate setLocation [dbu $x] [dbu $y]
        return $gate
    }
    dict incr ::gate_copies $gate
    set copy [clock_cell [[$gate getMaster] getName] $x $y [$gate getName]_copy]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    return $copy
}

add_leaves $free_sinks leaf_buffer
set gate_copies {}
dict for {gate sinks} $gated {
    add_leaves $sinks [list leaf_gate $gate]
}

# A gate's copies all load its enable net, and in the first trial 23 copies gave it a 235 ps edge and the
# gates 100 ps of setup time. Each region's copies get a buffer of their own on the enable.
set enable_buffer BUFx4_ASAP7_75t_L
set enable_buffers 0
dict for {gate sinks} $gated {
    set enable_net [[$gate findITerm ENA] getNet]
    set by_region {}
    foreach iterm [$enable_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "ENA" && [string match ICG* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend by_region [region_of [um $x]] [list $iterm [um $x] [um $y]]
        }
    }
    if {[dict size $by_region] < 2} {
        continue
    }
    dict for {region pins} $by_region {
        lassign [centroid $pins] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] enable_buffer_[incr enable_buffers]]
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$buffer getName]_enable]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $net
        }
    }
}

# branches and a tap in each region, empty regions left out
set slots {}
for {set region 0} {$region < $strip_regions} {incr region} {
    if {![dict exists $region_leaves $region]} {
        lappend slots ""
        continue
    }
    set branches {}
    foreach group [bisect [dict get $region_leaves $region] $branch_max_loads inf] {
        lappend branches [drive_points $node_buffer $group clock_branch]
    }
    lappend slots [drive_points $node_buffer $branches clock_tap]
}

# A node over a single region keeps its buffer, so that every region is as many stages from the root.
proc tree_node {slots} {
    global node_buffer
    if {[llength $slots] == 1} {
        return [lindex $slots 0]
    }
    set half [expr {[llength $slots] / 2}]
    set children {}
    foreach side [list [lrange $slots 0 [expr {$half - 1}]] [lrange $slots $half end]] {
        set child [tree_node $side]
        if {$child ne ""} {
            lappend children $child
        }
    }
    if {[llength $children] == 0} {
        return ""
    }
    return [drive_points $node_buffer $children clock_node]
}
set root [tree_node $slots]

# trunk from the port buffer to the root, and a feed to each slice's pin, buffered at most the feed
# spacing apart along the way
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_x [um $port_x]
set port_y [expr {[um $port_y] + 1.0}]
set port_buffer [clock_cell $node_buffer $port_x $port_y clock_port]
[input_of $port_buffer] connect $clock_port_net
set trunk_net [clock_net clock_trunk]
[output_of $port_buffer] connect $trunk_net

proc feed {net load prefix} {
    global port_x port_y feed_spacing node_buffer
    lassign $load iterm x y
    set stages [expr {max(1, int(ceil((abs($x - $port_x) + abs($y - $port_y)) / $feed_spacing)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set buffer [clock_cell $node_buffer [expr {$port_x + ($x - $port_x) * $fraction}] \
            [expr {$port_y + ($y - $port_y) * $fraction}] $prefix]
        [input_of $buffer] connect $net
        if {$stage == 1} {
            set head $buffer
        }
        set net [clock_net [$buffer getName]_clock]
        [output_of $buffer] connect $net
    }
    $iterm connect $net
    return $head
}
set root_feed [feed $trunk_net $root clock_trunk]
set slice_feeds {}
foreach pin $slice_pins {
    lappend slice_feeds [list [lindex $pin 0] [feed $trunk_net $pin clock_slice]]
}

# ctrl_clk: leaves under one tap beside its port
set control_port_net [[$block findBTerm ctrl_clk] getNet]
set control_leaves {}
foreach group [bisect [net_loads $control_port_net] $leaf_max_sinks $leaf_max_span] {
    lappend control_leaves [drive_points [lindex $leaf_buffers 0] $group clock_control_leaf]
}
set control_tap [drive_points $node_buffer $control_leaves clock_control_tap]
lassign [[$block findBTerm ctrl_clk] getFirstPinLocation] found x y
set control_port_buffer [clock_cell $node_buffer [um $x] [expr {[um $y] + 1.0}] clock_control_port]
[input_of $control_port_buffer] connect $control_port_net
set net [clock_net clock_control_trunk]
[output_of $control_port_buffer] connect $net
[lindex $control_tap 0] connect $net

global_connect
detailed_placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "strip clock: %d leaves (%d gate copies, %d enable buffers) in %d regions, %d branches, root at %.1f %.1f um" \
    [llength $leaf_drivers] [tcl::mathop::+ 0 {*}[dict values $gate_copies]] $enable_buffers \
    [dict size $region_leaves] [llength [dict get $level_drivers clock_branch]] {*}[lrange $root 1 2]]

set port_registers {}
foreach {group patterns} $port_groups {
    dict set port_registers $group [port_register_pins $patterns]
}
set arrivals_before [port_group_arrivals]
set spread_before [register_spread]

# sizing
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
    dict set register_pins [[sta::sta_to_db_pin $pin] getInst] $pin
}

proc registers_below {inst} {
    set pins {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match ICG* $master]} {
            lappend pins {*}[registers_below $load]
        } elseif {[dict exists $::register_pins $load]} {
            lappend pins [dict get $::register_pins $load]
        }
    }
    return $pins
}

# latency at SS in ps, of a pin and of a set of register pins; the timer must be up to date
proc arrival_ss {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] SS]]
}

proc iterm_arrival {iterm corner} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get [lindex [dict values $times] 0] $corner]]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival_ss $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc clock_mean {clock} {
    return [dict get [clock_means [register_latencies]] $clock]
}

# Every driver of a level takes its k-th size at once, and the timer is updated once for each k. Each
# size's own delay, from the driver's input to the mean of its registers, is added to the input's arrival
# with the sizes as they were, and the size that lands nearest the target is kept. A size whose registers
# see more than the slew limit is passed over.
proc size_level {drivers candidates_of target} {
    global clock_leaf_slew
    set below {}
    set trials {}
    set most 0
    foreach driver $drivers {
        dict set below $driver [registers_below $driver]
        set most [expr {max($most, [llength [{*}$candidates_of $driver]])}]
    }
    sta::worst_slack_cmd max
    set inputs {}
    foreach driver $drivers {
        dict set inputs $driver [iterm_arrival [input_of $driver] SS]
    }
    for {set k 0} {$k < $most} {incr k} {
        foreach driver $drivers {
            set candidates [{*}$candidates_of $driver]
            if {$k < [llength $candidates]} {
                $driver swapMaster [[ord::get_db] findMaster [lindex $candidates $k]]
            }
        }
        sta::worst_slack_cmd max
        foreach driver $drivers {
            set pins [dict get $below $driver]
            if {$k < [llength [{*}$candidates_of $driver]] && [llength $pins]} {
                set stage [expr {[mean_arrival $pins] - [iterm_arrival [input_of $driver] SS]}]
                set error [expr {abs([dict get $inputs $driver] + $stage - $target)}]
                if {[worst_slew $pins] > $clock_leaf_slew} {
                    set error [expr {$error + 1000.0}]
                }
                dict lappend trials $driver $error
            }
        }
    }
    foreach driver $drivers {
        if {![dict exists $trials $driver]} {
            continue
        }
        set errors [dict get $trials $driver]
        set best 0
        for {set k 1} {$k < [llength $errors]} {incr k} {
            if {[lindex $errors $k] < [lindex $errors $best]} {
                set best $k
            }
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex [{*}$candidates_of $driver] $best]]
    }
}

proc tap_sizes {driver} {
    return $::tap_buffers
}

proc leaf_sizes {driver} {
    return [expr {[string match ICG* [[$driver getMaster] getName]] ? $::leaf_gates : $::leaf_buffers}]
}

# delay buffers ahead of a driver's input, placed beside it, and their removal
proc add_delay {driver count prefix} {
    global clock_delay_buffer
    set added {}
    for {set i 0} {$i < $count} {incr i} {
        set input [input_of $driver]
        set source [$input getNet]
        lassign [$driver getLocation] x y
        set buffer [clock_cell [lindex $clock_delay_buffer 0] [um $x] [um $y] $prefix]
        set net [clock_net [$buffer getName]_clock]
        $input disconnect
        $input connect $net
        [$buffer findITerm [lindex $clock_delay_buffer 1]] connect $source
        [$buffer findITerm [lindex $clock_delay_buffer 2]] connect $net
        lappend added $buffer
        set driver $buffer
    }
    return $added
}

proc remove_delay {buffer} {
    global clock_delay_buffer
    set source [[$buffer findITerm [lindex $clock_delay_buffer 1]] getNet]
    set delayed [[$buffer findITerm [lindex $clock_delay_buffer 2]] getNet]
    foreach iterm [$delayed getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
}

set target [clock_mean clk]
for {set round 1} {$round <= $clock_sizing_rounds} {incr round} {
    size_level [dict get $level_drivers clock_tap] tap_sizes $target
    size_level [dict get $level_drivers clock_branch] tap_sizes $target
    size_level $leaf_drivers leaf_sizes $target
    detailed_placement
    estimate_parasitics -placement
    puts [format "sizing round %d: clk registers mean %.1f ps at SS, target %.1f ps" $round [clock_mean clk] $target]
}

# A leaf with few registers is early at its slowest size. Each leaf still early by more than half a delay
# buffer gets one ahead of it, and the leaves are sized once more.
sta::worst_slack_cmd max
set leaf_delays 0
foreach driver $leaf_drivers {
    set pins [registers_below $driver]
    if {[llength $pins] && $target - [mean_arrival $pins] > $clock_leaf_early} {
        add_delay $driver 1 clock_leaf_delay
        incr leaf_delays
    }
}
detailed_placement
estimate_parasitics -placement
size_level $leaf_drivers leaf_sizes $target
detailed_placement
estimate_parasitics -placement
puts [format "%d leaves delayed: clk registers mean %.1f ps at SS" $leaf_delays [clock_mean clk]]

# the slice's register latency, midway between the clock tree paths of its timing view
proc slice_latency {corner} {
    global slice_lib_prefix
    set file [open ${slice_lib_prefix}_$corner.lib]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text]
        if {$at < 0 || ![regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $at end] -> value]} {
            error "no $type in ${slice_lib_prefix}_$corner.lib"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The top's tree is delayed at its root until its registers' mean is no earlier than the latest slice's
# registers would be with no delay on its feed, so that every slice can still be moved either way.
set slice_register_latency [slice_latency SS]
sta::worst_slack_cmd max
set latest_slice 0.0
foreach entry $slice_feeds {
    set latest_slice [expr {max($latest_slice, [iterm_arrival [lindex $entry 0] SS] + $slice_register_latency)}]
}
set trunk_delays {}
set stage_delay 0.0
while {[clock_mean clk] < $latest_slice - $stage_delay / 2.0} {
    set before [clock_mean clk]
    lappend trunk_delays {*}[add_delay $root_feed 1 clock_trunk_delay]
    set root_feed [lindex $trunk_delays end]
    estimate_parasitics -placement
    set stage_delay [expr {[clock_mean clk] - $before}]
    if {[llength $trunk_delays] > $clock_balance_stages} {
        error "the top's registers are still early after [llength $trunk_delays] delay buffers"
    }
}
set target [clock_mean clk]
puts [format "clk registers mean %.1f ps at SS after %d delay buffers, latest slice %.1f ps with a register latency of %.1f ps" \
    $target [llength $trunk_delays] $latest_slice $slice_register_latency]

# ctrl_clk is timed against clk at every crossing, so its leaves are sized to the clk registers' mean and
# its tap is delayed to it
size_level [dict get $level_drivers clock_control_leaf] leaf_sizes $target
set control_delays {}
set control_head [[lindex $control_tap 0] getInst]
set stage_delay 0.0
while {[clock_mean ctrl_clk] < $target - $stage_delay / 2.0} {
    set before [clock_mean ctrl_clk]
    lappend control_delays {*}[add_delay $control_head 1 clock_control_delay]
    set control_head [lindex $control_delays end]
    estimate_parasitics -placement
    set stage_delay [expr {[clock_mean ctrl_clk] - $before}]
    if {[llength $control_delays] > $clock_balance_stages} {
        error "ctrl_clk registers are still early after [llength $control_delays] delay buffers"
    }
}
puts [format "ctrl_clk registers mean %.1f ps at SS after %d delay buffers" [clock_mean ctrl_clk] [llength $control_delays]]

# Each slice's feed gets the number of delay buffers that gives the best worst hold at FF over the paths
# into and out of the slice, with setup at SS above the floor both ways. Every slice takes one more buffer
# a trial, until each is past its best by two trials or out of setup.
proc slice_pins_by_direction {slice} {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells [$slice getName]]] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    return [list $inputs $outputs]
}

proc worst_slack {corner delay args} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay {*}$args]
    if {[llength $paths] == 0} {
        return inf
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set slice_trials {}
set slice_delays {}
set slice_best {}
for {set k 0} {$k <= $clock_balance_stages} {incr k} {
    if {$k > 0} {
        set updated {}
        foreach entry $slice_feeds {
            lassign $entry pin head
            set buffer [add_delay $head 1 clock_slice_delay]
            dict lappend slice_delays $pin {*}$buffer
            lappend updated [list $pin $buffer]
        }
        set slice_feeds $updated
        estimate_parasitics -placement
    }
    sta::worst_slack_cmd max
    set going 0
    foreach entry $slice_feeds {
        set pin [lindex $entry 0]
        lassign [slice_pins_by_direction [$pin getInst]] inputs outputs
        set hold [expr {min([worst_slack FF min -to $inputs], [worst_slack FF min -through $outputs])}]
        set setup [expr {min([worst_slack SS max -to $inputs], [worst_slack SS max -through $outputs])}]
        set trial [list $k $hold $setup [iterm_arrival $pin SS] [iterm_arrival $pin FF]]
        dict lappend slice_trials $pin $trial
        if {$setup >= $slice_setup_floor && (![dict exists $slice_best $pin] ||
            $hold > [lindex [dict get $slice_best $pin] 1] + 0.5)} {
            dict set slice_best $pin $trial
        }
        if {$setup >= $slice_setup_floor && (![dict exists $slice_best $pin] ||
            $k < [lindex [dict get $slice_best $pin] 0] + 2)} {
            set going 1
        }
    }
    if {!$going} {
        break
    }
}

set slice_lines {}
dict for {pin trials} $slice_trials {
    set best [expr {[dict exists $slice_best $pin] ? [dict get $slice_best $pin] : [lindex $trials 0]}]
    if {[dict exists $slice_delays $pin]} {
        foreach buffer [lrange [dict get $slice_delays $pin] [lindex $best 0] end] {
            remove_delay $buffer
        }
    }
    foreach trial $trials {
        lappend slice_lines [format "%s %2d delay buffers: pin %.1f ps at SS, %.1f ps at FF, hold FF %.1f ps, setup SS %.1f ps%s" \
            [[$pin getInst] getName] [lindex $trial 0] {*}[lrange $trial 3 4] {*}[lrange $trial 1 2] \
            [expr {$trial eq $best ? ", taken" : ""}]]
    }
}
puts [join $slice_lines "\n"]
global_connect
detailed_placement
estimate_parasitics -placement

set arrivals_after [port_group_arrivals]
set spread_after [register_spread]
set balance_note "[llength $trunk_delays] delay buffers at the root, $leaf_delays at leaves, [llength $control_delays] at ctrl_clk"

# The copied gates are clocked a stage ahead of their registers, and the decision buffer's enable comes
# from m_axis_tready, whose budget leaves 590 ps.
repair_setup $setup_margin
detailed_placement
estimate_parasitics -placement
