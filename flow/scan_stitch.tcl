source flow/settings.tcl
load_checkpoint $place_db
set_thread_count $late_threads
set block [ord::get_db_block]

# the clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [clock_port [[$inst findITerm CLK] getNet]]
        }
        if {[string match BUF* $master]} {
            return [clock_port [[$inst findITerm A] getNet]]
        }
        error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    error "clock net [$net getName] has no driver"
}

# flops by clock and place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] [list $inst \
            [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set flop_count 0
dict for {clock members} $flops {
    incr flop_count [llength $members]
    puts "scan flops on $clock: [llength $members]"
}

# a synchronizer's first stage may not end a chain, since its output would then leave the block
proc ends_on_synchronizer {order} {
    return [string match *u_sync.capture* [[lindex $order end] getName]]
}

# the flops of each clock are shared among its chains in bands of equal flop count across the longer side
# of their spread, the first chain in the south or west. The scan ports sit on the south edge, so a tall
# band is walked from west to east in strips that alternate upwards and downwards, and a wide band from
# south to north in strips that alternate eastwards and westwards.
set chains {}
foreach clock [dict keys $flops] {
    if {$clock ni [dict values $scan_chains]} {
        error "no scan chain takes the flops on $clock"
    }
}
foreach clock [lsort -unique [dict values $scan_chains]] {
    set ports {}
    foreach {port chain_clock} $scan_chains {
        if {$chain_clock eq $clock} {
            lappend ports $port
        }
    }
    set members [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set count [llength $members]
    if {$count < [llength $ports]} {
        error "only $count scan flops on $clock for [llength $ports] chains"
    }
    set xs [lmap flop $members { lindex $flop 1 }]
    set ys [lmap flop $members { lindex $flop 2 }]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >=
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    if {!$tall} {
        set members [lmap flop $members { lassign $flop inst x y; list $inst $y $x }]
    }
    set by_band [lsort -real -index 2 $members]
    set chain_count [llength $ports]
    for {set index 0} {$index < $chain_count} {incr index} {
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set band [lrange $by_band $first $last]
        set start [tcl::mathfunc::min {*}[lmap flop $band { lindex $flop 1 }]]
        set keyed {}
        foreach flop $band {
            lassign $flop inst across along
            set strip [expr {int(($across - $start) / $scan_strip_width)}]
            set height [expr {$strip % 2 ? -$along : $along}]
            lappend keyed [list $strip $height $across $inst]
        }
        set keyed [lsort -real -index 2 $keyed]
        set keyed [lsort -real -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        set order [lmap entry $keyed { lindex $entry 3 }]
        if {[ends_on_synchronizer $order]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
        if {[ends_on_synchronizer $order]} {
            error "chain [lindex $ports $index] ends on a synchronizer's first stage"
        }
        dict set chains [lindex $ports $index] $order
    }
}

# stitching. SI of each flop moves from its own QN to the previous flop's QN, so every stage inverts.
set tie_nets {}
dict for {chain order} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # the RTL drives scan_out through a buffer from a tie cell; the buffer now takes the last flop's QN
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$driver findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
}

# tie cells left without a load
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            puts "removed [$tie getName] ([[$tie getMaster] getName]), no load left"
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# chain order for the flush simulation
set file [open $scan_chain_file w]
puts $file "# chain position flop inversions, flop names as in the netlist without the escape"
puts $file "# SI takes the previous QN, so the flop at position p holds scan_in inverted p times, and scan_out"
puts $file "# (the last flop's QN through a buffer) gives scan_in after N clocks inverted N times for a chain of N."
dict for {chain order} $chains {
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    set position 0
    foreach inst $order {
        puts $file "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
        incr position
    }
}
close $file

set lengths [lmap order [dict values $chains] { llength $order }]
set wire 0.0
foreach order [dict values $chains] {
    for {set i 1} {$i < [llength $order]} {incr i} {
        set a [[lindex $order [expr {$i - 1}]] getLocation]
        set b [[lindex $order $i] getLocation]
        set wire [expr {$wire + [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}]
    }
}
puts [format "scan chains: %d flops in %d chains of %s, %.0f um between flops" $flop_count \
    [dict size $chains] [join $lengths /] $wire]

# the chains are timed with scan_en free, so that the shift paths and the scan_en tree get repaired too
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $stitch_db
