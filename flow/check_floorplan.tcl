source flow/settings.tcl
if {[info exists ::env(PINS)]} {
    set pins $::env(PINS)
}
if {[info exists ::env(CHAINS)]} {
    set scan_chain_file $::env(CHAINS)
}

# the placed database in CI, the routed one (STAGE=final) at sign-off
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the net behind the buffers and delay cells that repair put on a net
proc through_buffers {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        set driver [driver_of $net]
    }
    return $net
}

# the clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "none"
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $input] eq "NULL"} {
            return "[$driver getName]"
        }
        set net [[$driver findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# utilization at the floorplan: netlist cells and macros over the core, before taps and scan
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set scale [expr {double([$floorplan_block getDbUnitsPerMicron])}]
if {$level eq "mlse_slice"} {
    set used 0.0
    foreach inst [$floorplan_block getInsts] {
        set master [$inst getMaster]
        if {![string match TAPCELL* [$master getName]]} {
            set used [expr {$used + [$master getWidth] * [$master getHeight] / $scale / $scale}]
        }
    }
    set core [$floorplan_block getCoreArea]
    set share [expr {$used / ([$core dx] * [$core dy] / $scale / $scale)}]
    verdict utilization [expr {abs($share - $utilization) <= 0.01}] \
        [format "%.2f%% at the floorplan, target %.0f%% +- 1" [expr {100 * $share}] [expr {100 * $utilization}]]
}
odb::dbDatabase_destroy $floorplan

# the rest on the placed or the final database
read_db [expr {$stage eq "final" ? $final_db : $place_db}]
set block [ord::get_db_block]
set die [$block getDieArea]

# keep-outs: a halo round every macro, and no row inside it
foreach inst [macros $block] {
    set halo [$inst getHalo]
    set name [$inst getName]
    if {$halo eq "NULL"} {
        verdict keep-out 0 "$name has no halo"
        continue
    }
    set widths [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] { um $value }]
    set ok [expr {[tcl::mathfunc::min {*}$widths] >= $macro_halo - 1e-6}]
    set box [$inst getBBox]
    set margin [dbu $macro_halo]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < [$box xMax] + $margin && [$rbox xMax] > [$box xMin] - $margin &&
            [$rbox yMin] < [$box yMax] + $margin && [$rbox yMax] > [$box yMin] - $margin} {
            set ok 0
        }
    }
    verdict keep-out $ok "$name halo [join [lmap width $widths { format %.2f $width }] /] um, rows cleared"
}

# pins: all on the south edge, in the order of the pins file from west to east
set order {}
set file [open $pins]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend order [string trim $line]
    }
}
close $file
set placed {}
set off_edge {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] != [$die yMin]} {
                lappend off_edge [$bterm getName]
            }
            lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
        }
    }
}
verdict pin-side [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] ? "off the south edge: [lrange $off_edge 0 5]" : "[llength $placed] pins on the south edge"}]
set actual [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
set first_difference -1
for {set i 0} {$i < max([llength $actual], [llength $order])} {incr i} {
    if {[lindex $actual $i] ne [lindex $order $i]} {
        set first_difference $i
        break
    }
}
verdict pin-order [expr {$first_difference < 0}] [expr {$first_difference < 0 ? "as in $pins" :
    "position $first_difference holds [lindex $actual $first_difference], $pins names [lindex $order $first_difference]"}]

# macro orientation
proc orientations {master_name} {
    lmap inst [instances_of $master_name] { list [$inst getName] [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin] }
}
if {$level eq "mlse_slice"} {
    set memories [lsort -integer -index 2 [orientations fakeram7_256x32]]
    set west [lindex $memories 0 1]
    set east [lindex $memories 1 1]
    verdict orientation [expr {[llength $memories] == 2 && $west eq "MY" && $east eq "R0"}] \
        "survivor memories $west (west) and $east (east), pins facing each other"
    set north 1
    foreach memory $memories {
        if {[lindex $memory 3] < 0.6 * [$die yMax]} {
            set north 0
        }
    }
    verdict memory-rows $north "survivor memories in the northern part of the slice"
} else {
    set samples [orientations fakeram_256x64]
    set ok [expr {[llength $samples] == 2}]
    foreach sample $samples {
        if {[lindex $sample 1] ne "MY"} {
            set ok 0
        }
    }
    verdict orientation $ok "sample memories [lmap sample $samples { lindex $sample 1 }], unrotated with pins facing east"
    set decision [orientations fakeram7_128x64]
    verdict orientation [expr {[llength $decision] == 1 && [lindex $decision 0 1] in {R0 MX MY R180}}] \
        "decision memory [lindex $decision 0 1], unrotated"
    set slices [orientations mlse_slice]
    set by_name [lmap slice $slices { lindex $slice 0 }]
    set by_x [lmap slice [lsort -integer -index 2 $slices] { lindex $slice 0 }]
    verdict slice-order [expr {[llength $slices] == 4 && $by_name eq $by_x}] "slices west to east: $by_x"

    # channels between neighbouring slices
    set boxes [lmap name $by_x { [$block findInst $name] getBBox }]
    set widths {}
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lappend widths [um [expr {[[lindex $boxes $i] xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]]
    }
    verdict channels [expr {[llength $widths] == 3 && [tcl::mathfunc::max {*}$widths] <= $channel_max + 1e-6}] \
        "[join [lmap width $widths { format %.3f $width }] {, }] um between slices, at most $channel_max"
}

# the IR feed points that the sign-off configuration includes must be those that the grid stage wrote
set generated [expr {$level eq "mlse_slice" ? "$build/ir_sources.toml" : "$build/bumps.toml"}]
set committed [expr {$level eq "mlse_slice" ? "signoff/mlse_slice.sources.toml" : "signoff/parakeet_mlse.bumps.toml"}]
set file [open $generated]
set expected [read $file]
close $file
set file [open $committed]
set copy [read $file]
close $file
verdict feed-points [expr {[join [lrange [split $copy "\n"] 1 end] "\n"] eq $expected}] \
    "$committed against $generated"

# routing layers against the locked limits and the power grid as built
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d)"} $text -> locked_signal
regexp {top_supply_layer\s*=\s*"(M\d)"} $text -> locked_supply
set signal_top [lindex $signal_layers end]
verdict routing-layers [expr {$signal_top eq $locked_signal && $supply_layer eq $locked_supply}] \
    "signals [join $signal_layers ..], supply up to $supply_layer; locked $locked_signal and $locked_supply"
set tech [[ord::get_db] getTech]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set highest 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
verdict supply-layers [expr {$highest == $supply_level}] "power grid up to M$highest"
set pin_level 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
verdict pin-layers [expr {$pin_level <= [[$tech findLayer $signal_top] getRoutingLevel]}] "signal pins up to M$pin_level"

# scan flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        incr scan
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        lappend plain [$inst getName]
    }
}
verdict scan-flops [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan SDFH, [llength $plain] other flops[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"
if {$stage ne "final"} {
    puts "note scan chains are stitched after placement, so chains are checked on the final database only"
}

# spare reach: every register within reach of a complete set, measured to the set's farthest cell.
# SPARE_DROP leaves out the sets that it matches, for the check's own test.
set drop [expr {[info exists ::env(SPARE_DROP)] ? $::env(SPARE_DROP) : ""}]
set spare_sets {}
set spare_registers 0
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set place [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[regexp {^spare_(s\d+)_(.+)$} $name -> set_name suffix]} {
        if {$drop eq "" || ![string match $drop $set_name]} {
            regsub {_\d+$} $suffix {} kind
            dict lappend spare_sets $set_name [list $kind {*}$place]
        }
        if {[string match dff* $suffix]} {
            incr spare_registers
        }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers [list $name {*}$place]
    }
}
# spares as they were inserted: gate inputs on their set's ties, outputs unloaded, flop data tied and the
# clock free-running from the domain's port
set altered {}
set spare_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(s\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> set_name kind]} {
        continue
    }
    incr spare_cells
    set ties [list spare_${set_name}_high spare_${set_name}_low]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$iterm getSigType] in {POWER GROUND} || $pin in {SE SI QN}} {
            continue
        }
        if {$kind in {dff dffc} && $pin eq "CLK"} {
            set ok [expr {$net ne "NULL" && [clock_root $net] eq [expr {$kind eq "dff" ? "clk" : "ctrl_clk"}]}]
        } elseif {[$iterm isOutputSignal]} {
            set ok [expr {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
        } else {
            set ok [expr {$net_name in $ties}]
        }
        if {!$ok} {
            lappend altered "[$inst getName]/$pin on [expr {$net_name eq "" ? "no net" : $net_name}]"
        }
    }
}
set spare_area 0.0
set placed 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    incr placed
    set placed_area [expr {$placed_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set spare_all [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare_*]]
puts [format "note spares: %d cells, %.2f%% of %d placed cells (taps and fill aside), %.1f um2, %.2f%% of their area" \
    $spare_all [expr {100.0 * $spare_all / max(1, $placed)}] $placed $spare_area \
    [expr {100 * $spare_area / max(1e-9, $placed_area)}]]
verdict spare-cells [expr {$spare_cells > 0 && [llength $altered] == 0}] [expr {[llength $altered] ?
    "[llength $altered] spare pins moved: [lrange $altered 0 4]" : "$spare_cells spare cells as inserted"}]

set needed [dict create tiehi 1 tielo 1 delay 1 dff 1]
foreach {kind count master inputs output tie} $spare_gates {
    dict set needed $kind $count
}
set complete {}
dict for {set_name cells} $spare_sets {
    set have {}
    foreach cell $cells {
        dict incr have [lindex $cell 0]
    }
    set missing {}
    dict for {kind count} $needed {
        if {![dict exists $have $kind] || [dict get $have $kind] < $count} {
            lappend missing $kind
        }
    }
    if {[llength $missing]} {
        verdict spare-set-$set_name 0 "set $set_name lacks [join $missing {, }]"
    } else {
        lappend complete $cells
    }
}
set worst 0.0
set worst_register none
foreach register $registers {
    lassign $register name x y
    set best 1e9
    foreach cells $complete {
        set far 0.0
        foreach cell $cells {
            set far [expr {max($far, abs([lindex $cell 1] - $x) + abs([lindex $cell 2] - $y))}]
        }
        set best [expr {min($best, $far)}]
    }
    if {$best > $worst} {
        set worst $best
        set worst_register $name
    }
}
verdict spare-reach [expr {[llength $complete] > 0 && $worst <= $spare_reach}] [format \
    "%d complete sets, %d spare flops; the farthest register, %s, lies %.1f um from every cell of its nearest set, at most %.1f um" \
    [llength $complete] $spare_registers $worst_register $worst $spare_reach]

if {$stage eq "final"} {
    # SLVT share among the cells that do logic, without taps, fill and macros
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    verdict slvt [expr {$cells > 0 && $slvt <= $slvt_share_max * $cells}] [format "%d of %d cells SLVT (%.1f%%), at most %.0f%%" \
        $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}] [expr {100 * $slvt_share_max}]]

    # router markers left in the final database, from the report of the last routing (the ECO's where it
    # routed); sign-off's routing check judges the rules
    set reports [list route $build/reports/5_2_route_drc.rpt eco $build/reports/5_3_eco_drc.rpt]
    set markers {}
    foreach {stage_name report} $reports {
        if {[file exists $report]} {
            set file [open $report]
            set markers [list $stage_name [regexp -all -line {^violation type:} [read $file]]]
            close $file
        }
    }
    if {[llength $markers]} {
        verdict markers [expr {[lindex $markers 1] <= $router_marker_max}] [format \
            "%d router markers after the %s routing, at most %d" [lindex $markers 1] [lindex $markers 0] $router_marker_max]
    } else {
        verdict markers 0 "no router report in $build/reports"
    }

    # utilization of the routed level: cells and macros without fill over the core
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller]} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set core [$block getCoreArea]
    puts [format "note utilization of the routed %s: %.1f%% (taps, tree and repair buffers included)" $level \
        [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]]

    # signal wires only up to the top signal layer, read from the routed nets of the final DEF
    set wire_level 0
    set file [open $final_def]
    set in_nets 0
    while {[gets $file line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            break
        } elseif {$in_nets} {
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M(\d)} $line] {
                set wire_level [expr {max($wire_level, $layer)}]
            }
        }
    }
    close $file
    verdict signal-wires [expr {$wire_level > 0 && $wire_level <= [[$tech findLayer $signal_top] getRoutingLevel]}] \
        "signal wires up to M$wire_level"

    # scan chains as written by the clock tree stage: each flop's SI on the previous QN, the last QN and
    # scan_en into the gate that drives scan_out, every flop of a chain on the chain's clock, and each
    # length in bounds
    set file [open $scan_chain_file]
    set chain_lines [split [read $file] "\n"]
    close $file
    set chains {}
    foreach line $chain_lines {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain input output length]} {
            dict set chains $chain [list $input $output $length {}]
        } elseif {[regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name parity]} {
            set entry [dict get $chains $chain]
            lset entry 3 [concat [lindex $entry 3] [list $name]]
            dict set chains $chain $entry
        } else {
            verdict chain-file 0 "unread line in $scan_chain_file: $line"
        }
    }
    set expected [dict keys $scan_chains]
    verdict chain-ports [expr {[lsort -integer [dict keys $chains]] eq [lsort -integer $expected]}] \
        "chains [join [dict keys $chains] {, }] in the file, [join $expected {, }] in the settings"
    dict for {chain entry} $chains {
        lassign $entry input output length names
        set faults {}
        if {[llength $names] != $length} {
            lappend faults "the file lists [llength $names] flops for a length of $length"
        }
        set previous [[$block findBTerm $input] getNet]
        set clocks {}
        foreach name $names {
            # the file gives the names without the escapes that the database keeps before brackets
            set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
            if {$inst eq "NULL"} {
                lappend faults "$name is not in the layout"
                break
            }
            if {[through_buffers [[$inst findITerm SI] getNet]] ne $previous} {
                lappend faults "SI of $name is not on the previous flop's QN"
                break
            }
            set previous [[$inst findITerm QN] getNet]
            dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
        }
        set gate [driver_of [through_buffers [[$block findBTerm $output] getNet]]]
        if {$gate eq "" || ![string match [lindex $scan_out_gate 0] [[$gate getMaster] getName]]} {
            lappend faults "$output is not driven by its gate"
        } else {
            if {[through_buffers [[$gate findITerm [lindex $scan_out_gate 1]] getNet]] ne $previous} {
                lappend faults "$output is not driven from the last flop"
            }
            set enable [through_buffers [[$gate findITerm [lindex $scan_out_gate 2]] getNet]]
            if {[llength [$enable getBTerms]] != 1 || [[lindex [$enable getBTerms] 0] getName] ne "scan_en"} {
                lappend faults "$output is not gated by scan_en"
            }
        }
        set clock [dict get $scan_chains $chain]
        if {[dict keys $clocks] ne [list $clock]} {
            lappend faults "flops on [join [dict keys $clocks] {, }], expected $clock alone"
        }
        verdict chain-$chain [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [join $faults "; "] :
            "$length flops from $input to $output, all on $clock"}]
        verdict chain-$chain-length [expr {$length <= $scan_chain_max}] "$length flops, at most $scan_chain_max"
    }
}

if {$failures} {
    error "$failures floorplan checks failed for $level"
}
