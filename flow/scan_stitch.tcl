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

# the first buffer behind the tie cell that the RTL drives a scan output from
proc through_buffers_to_tie {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            error "scan output net [$net getName] is not driven by a buffer"
        }
        set input [[$driver findITerm A] getNet]
        set source ""
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [[$iterm getInst] getMaster]
            }
        }
        if {$source ne "" && [string match TIELO* [$source getName]]} {
            return $driver
        }
        set net $input
    }
}

# scan_en as the flops see it, behind the port's buffer at the top
set scan_enable [[[lindex [dict get $chains [lindex [dict keys $chains] 0]] 0] findITerm SE] getNet]
set scan_out_gate_master [[ord::get_db] findMaster [lindex $scan_out_gate 0]]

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

    # The RTL drives scan_out from a tie cell through buffers. The buffer next to the tie now takes an AND
    # of the last QN and scan_en, so that scan_out is low in functional operation whatever the chain holds.
    set driver [through_buffers_to_tie [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set buffer_input [$driver findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    set gate [odb::dbInst_create $block $scan_out_gate_master scan_out_gate_$chain]
    $gate setLocation {*}[$driver getLocation]
    $gate setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block scan_out_gate_$chain]
    [$gate findITerm [lindex $scan_out_gate 1]] connect $previous
    [$gate findITerm [lindex $scan_out_gate 2]] connect $scan_enable
    [$gate findITerm [lindex $scan_out_gate 3]] connect $gate_net
    $buffer_input connect $gate_net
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

write_scan_chains $chains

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
