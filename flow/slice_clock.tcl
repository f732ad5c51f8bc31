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

    # The memory gets a twin of the leaf's buffer, fed from the leaf's input net and placed at the memory's
    # clock pin. Beside the leaf's buffer, the twin drove the whole wire to the pin, which saw about 90 ps
    # of slew where the registers see 45.
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set index [lsearch -exact $memory_clocks $entry]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] memory_clock_buffer_$index]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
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

set port_registers {}
foreach {group patterns} $port_groups {
    dict set port_registers $group [port_register_pins $patterns]
}

set arrivals_before [port_group_arrivals]
set spread_before [register_spread]

# The builder balances whole subtrees, and the top's registers still spread by about 100 ps, the west end
# of the strip latest, which costs hold buffers between neighbouring registers. A leaf that drives
# registers alone and whose registers' mean is more than the tolerance before its clock's mean gets a
# delay buffer ahead of its driver, which drives that leaf alone, one a round. A delay is kept only where
# the leaf comes at least 2 ps nearer the mean, and a round is undone whole if it widens the spread of its
# clock. Late leaves are left: fed from one level further up, they gained less than the longer wire cost,
# and their new load made their neighbours later.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc registers_only {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ([[$iterm getMTerm] getName] ne "CLK" ||
            ![string match SDFH* [[[$iterm getInst] getMaster] getName]])} {
            return 0
        }
    }
    return 1
}

# mean offset of each leaf's registers from their clock's mean, and each clock's spread
proc leaf_offsets {} {
    global block
    set latencies [register_latencies]
    set means [clock_means $latencies]
    set offsets {}
    set spreads {}
    dict for {clock pins} $latencies {
        set times [dict values $pins]
        dict set spreads $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        dict for {pin time} $pins {
            set inst [$block findInst [regsub -all {([][])} [file dirname $pin] {\\\1}]]
            if {$inst ne "NULL"} {
                dict lappend offsets [[[$inst findITerm CLK] getNet] getName] [expr {$time - [dict get $means $clock]}]
            }
        }
    }
    set leaves {}
    dict for {name values} $offsets {
        dict set leaves $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [list $leaves $spreads]
}

# a delay buffer ahead of a leaf's driver, and its undoing
proc delay_leaf {move} {
    global block delay_master clock_delay_buffer
    lassign $move name input source
    set buffer [odb::dbInst_create $block $delay_master clock_leaf_delay_[incr ::leaf_delays]]
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clock_leaf_delay_${::leaf_delays}_clock]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$buffer findITerm [lindex $clock_delay_buffer 1]] connect $source
    [$buffer findITerm [lindex $clock_delay_buffer 2]] connect $delayed
    return [list $name $input $source $buffer]
}

proc undo_leaf_delay {move} {
    lassign $move name input source buffer
    set delayed [$input getNet]
    $input disconnect
    $input connect $source
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
}

set leaf_delays 0
set blocked {}
set leaf_changes 0
for {set round 0} {$round < $clock_leaf_rounds} {incr round} {
    lassign [leaf_offsets] leaves spreads
    set moves {}
    dict for {name offset} $leaves {
        if {abs($offset) <= $clock_leaf_tolerance || [dict exists $blocked $name]} {
            continue
        }
        set net [$block findNet $name]
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![registers_only $net]} {
            continue
        }
        set input [$driver findITerm A]
        set source [$input getNet]
        if {$offset < 0} {
            lappend moves [list [delay_leaf [list $name $input $source ""]] $offset]
        }
    }
    if {[llength $moves] == 0} {
        break
    }
    estimate_parasitics -placement
    lassign [leaf_offsets] moved_leaves
    set kept {}
    foreach entry $moves {
        lassign $entry move offset
        if {abs([dict get $moved_leaves [lindex $move 0]]) > abs($offset) - 2.0} {
            undo_leaf_delay $move
            dict set blocked [lindex $move 0] 1
        } else {
            lappend kept $move
        }
    }
    estimate_parasitics -placement
    lassign [leaf_offsets] moved_leaves moved_spreads
    set wider 0
    dict for {clock spread} $moved_spreads {
        if {$spread > [dict get $spreads $clock] + 0.5} {
            set wider 1
        }
    }
    if {$wider} {
        foreach move $kept {
            undo_leaf_delay $move
        }
        estimate_parasitics -placement
        puts "leaf balancing round $round: undone, it widened the spread"
        break
    }
    incr leaf_changes [llength $kept]
    puts "leaf balancing round $round: [llength $kept] of [llength $moves] leaves delayed"
    if {[llength $kept] == 0} {
        break
    }
}

# buffers of the tree that lost every load
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1 &&
            [$output getSigType] eq "CLOCK"} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
# Port registers more than the tolerance after their clock's mean are taken off their leaf onto a buffer of
# their own, a copy of the leaf's driver placed among them. The copy is tried on the leaf's input net and on
# each net above it up to the first clock gate or port, and keeps the net that brings its registers'
# mean nearest their clock's mean. A copy that gains less than 2 ps is taken out again.
proc tree_ancestors {net} {
    set nets {}
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $nets
        }
        lappend nets $net
        set net [[$driver findITerm A] getNet]
    }
}

proc pins_offset {pins} {
    set latencies [register_latencies]
    set means [clock_means $latencies]
    set offsets {}
    foreach pin $pins {
        dict for {clock clock_pins} $latencies {
            if {[dict exists $clock_pins $pin]} {
                lappend offsets [expr {[dict get $clock_pins $pin] - [dict get $means $clock]}]
            }
        }
    }
    return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

# the latest register of each clock that is not a port register, which the copies' feeds may not delay
proc latest_others {ports} {
    set latest {}
    dict for {clock pins} [register_latencies] {
        set times {}
        dict for {pin time} $pins {
            if {![dict exists $ports $pin]} {
                lappend times $time
            }
        }
        dict set latest $clock [tcl::mathfunc::max {*}$times]
    }
    return $latest
}

proc delays_others {latest baseline} {
    dict for {clock time} $latest {
        if {$time > [dict get $baseline $clock] + 2.0} {
            return 1
        }
    }
    return 0
}

set latencies [register_latencies]
set means [clock_means $latencies]
set late_ports {}
foreach pin [lsort -unique [concat {*}[dict values $port_registers]]] {
    dict for {clock clock_pins} $latencies {
        if {[dict exists $clock_pins $pin] &&
            [dict get $clock_pins $pin] - [dict get $means $clock] > $clock_leaf_tolerance} {
            set inst [$block findInst [regsub -all {([][])} [file dirname $pin] {\\\1}]]
            dict lappend late_ports [[[$inst findITerm CLK] getNet] getName] [list $inst $pin]
        }
    }
}

set port_leaves {}
dict for {name members} $late_ports {
    set leaf [$block findNet $name]
    set driver [driver_of $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set candidates [tree_ancestors [[$driver findITerm A] getNet]]
    if {[llength $candidates] == 0} {
        continue
    }
    set pins [lmap member $members { lindex $member 1 }]
    set before [pins_offset $pins]
    set index [llength $port_leaves]
    set buffer [odb::dbInst_create $block [$driver getMaster] port_clock_buffer_$index]
    set x 0
    set y 0
    foreach member $members {
        set location [[lindex $member 0] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block port_clock_$index]
    $port_net setSigType CLOCK
    [$buffer findITerm Y] connect $port_net
    foreach member $members {
        set clock_pin [[lindex $member 0] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $port_net
    }
    lappend port_leaves [dict create leaf $leaf buffer $buffer net $port_net members $members pins $pins \
        candidates $candidates before $before offsets {}]
}
global_connect
detailed_placement
set all_port_pins {}
foreach pin [concat {*}[dict values $port_registers]] {
    dict set all_port_pins $pin 1
}
set baseline [latest_others $all_port_pins]

# Every copy is tried at the same depth at once, one depth a round. A depth whose feeds delay the latest
# other register of a clock by more than 2 ps is not taken, since a feed from high up the tree can hang a
# long wire on a trunk that drives many leaves.
set harmful {}
set depth_max [tcl::mathfunc::max 0 {*}[lmap entry $port_leaves { llength [dict get $entry candidates] }]]
for {set depth 0} {$depth < $depth_max} {incr depth} {
    foreach entry $port_leaves {
        set candidates [dict get $entry candidates]
        set input [[dict get $entry buffer] findITerm A]
        $input disconnect
        $input connect [lindex $candidates [expr {min($depth, [llength $candidates] - 1)}]]
    }
    estimate_parasitics -placement
    lappend harmful [delays_others [latest_others $all_port_pins] $baseline]
    set updated {}
    foreach entry $port_leaves {
        if {$depth < [llength [dict get $entry candidates]]} {
            dict lappend entry offsets [pins_offset [dict get $entry pins]]
        }
        lappend updated $entry
    }
    set port_leaves $updated
}

set port_moves 0
foreach entry $port_leaves {
    set offsets [dict get $entry offsets]
    set best ""
    for {set i 0} {$i < [llength $offsets]} {incr i} {
        if {![lindex $harmful $i] && ($best eq "" || abs([lindex $offsets $i]) < abs([lindex $offsets $best]))} {
            set best $i
        }
    }
    set input [[dict get $entry buffer] findITerm A]
    $input disconnect
    if {$best ne "" && abs([lindex $offsets $best]) < [dict get $entry before] - 2.0} {
        $input connect [lindex [dict get $entry candidates] $best]
        incr port_moves
        puts [format "port registers on %s: %d moved to their own buffer, %+.1f ps against the mean, was %+.1f ps" \
            [[dict get $entry leaf] getName] [llength [dict get $entry members]] [lindex $offsets $best] \
            [dict get $entry before]]
    } else {
        foreach member [dict get $entry members] {
            set clock_pin [[lindex $member 0] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect [dict get $entry leaf]
        }
        odb::dbInst_destroy [dict get $entry buffer]
        odb::dbNet_destroy [dict get $entry net]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

set arrivals_after [port_group_arrivals]
set spread_after [register_spread]
set balance_note "$leaf_changes delay buffers at leaves, port buffers on $port_moves leaves"
