source flow/settings.tcl
load_checkpoint $place_db
set_thread_count $late_threads
set block [ord::get_db_block]

# flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops"
}

# every chain takes a horizontal band of equal flop count, chain 0 in the south. The scan inputs sit at the
# west end of the south edge and the outputs at the east end, so each band is walked from west to east in
# strips that alternate upwards and downwards.
set by_height [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set band [lrange $by_height $first $last]
    set west [tcl::mathfunc::min {*}[lmap flop $band { lindex $flop 1 }]]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set strip [expr {int(($x - $west) / $scan_strip_width)}]
        set height [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $height $x $inst]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend chains [lmap entry $keyed { lindex $entry 3 }]
}

# stitching. SI of each flop moves from its own QN to the previous flop's QN, so every stage inverts.
set tie_nets {}
set chain 0
foreach order $chains {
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
    incr chain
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
set chain 0
foreach order $chains {
    puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    set position 0
    foreach inst $order {
        puts $file "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
        incr position
    }
    incr chain
}
close $file

set lengths [lmap order $chains { llength $order }]
set wire 0.0
foreach order $chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
        set a [[lindex $order [expr {$i - 1}]] getLocation]
        set b [[lindex $order $i] getLocation]
        set wire [expr {$wire + [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}]
    }
}
puts [format "scan chains: %d flops in %d chains of %s, %.0f um between flops" $flop_count \
    $scan_chain_count [join $lengths /] $wire]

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
