set db [ord::get_db]
set block [ord::get_db_block]

# the clock port behind a register, through clock gates
proc spare_clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# registers by clock, and the scan enable that they share
set registers {}
set scan_enable ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
    lappend registers [list $inst {*}[centre $inst] $clock]
    set scan_enable [[$inst findITerm SE] getNet]
}
set xs [lmap register $registers { lindex $register 1 }]
set ys [lmap register $registers { lindex $register 2 }]
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]

# clk registers that a ctrl_clk register feeds
set crossing_ends {}
if {[llength [get_clocks -quiet ctrl_clk]]} {
    foreach path [find_timing_paths -from [get_clocks ctrl_clk] -to [get_clocks clk] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1] {
        set pin [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
        if {$inst ne "NULL"} {
            lappend crossing_ends [centre $inst]
        }
    }
}
puts "spares: [llength $registers] registers, [llength $crossing_ends] clk registers fed from ctrl_clk"

# the staggered grid over the registers, one pitch beyond them, keeping each point that is the nearest
# of some register
set points {}
set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch)) + 1}]
set columns [expr {int(ceil(($x1 - $x0) / (2 * $spare_pitch))) + 1}]
for {set row 0} {$row <= $rows} {incr row} {
    for {set column -1} {$column <= $columns} {incr column} {
        lappend points [list [expr {$x0 + (2 * $column + $row % 2) * $spare_pitch}] [expr {$y0 + $row * $spare_pitch}]]
    }
}
proc nearest {x y points} {
    set best -1
    set best_distance 1e9
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}
set used {}
foreach register $registers {
    dict set used [lindex [nearest [lindex $register 1] [lindex $register 2] $points] 0] 1
}
set points [lmap index [lsort -integer [dict keys $used]] { lindex $points $index }]

# points off the macros and their halos, and inside the core
set core [$block getCoreArea]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[um [$box xMin]] - $macro_halo - 3}] [expr {[um [$box yMin]] - $macro_halo - 1}] \
            [expr {[um [$box xMax]] + $macro_halo + 3}] [expr {[um [$box yMax]] + $macro_halo + 1}]]
    }
}
proc clear_of_macros {x y} {
    global keep_out core
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set moves [list [list $bx0 $y [expr {$x - $bx0}]] [list $bx1 $y [expr {$bx1 - $x}]] \
                [list $x $by0 [expr {$y - $by0}]] [list $x $by1 [expr {$by1 - $y}]]]
            lassign [lindex [lsort -real -index 2 $moves] 0] x y
        }
    }
    set x [expr {min(max($x, [um [$core xMin]] + 3), [um [$core xMax]] - 3)}]
    set y [expr {min(max($y, [um [$core yMin]] + 1), [um [$core yMax]] - 1)}]
    return [list $x $y]
}
set points [lmap point $points { clear_of_macros {*}$point }]

# a further set at each register that is still out of reach
foreach register [lsort -real -index 1 $registers] {
    lassign $register inst x y
    if {[lindex [nearest $x $y $points] 1] > $spare_centre_reach} {
        lappend points [clear_of_macros $x $y]
    }
}
set points [lsort -real -index 0 [lsort -real -index 1 $points]]

# the cells of a set
proc in_regions {x y regions} {
    foreach region $regions {
        lassign $region rx0 ry0 rx1 ry1 value
        if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
            return $value
        }
    }
    return ""
}
proc within_reach {x y places reach} {
    foreach place $places {
        if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach} {
            return 1
        }
    }
    return 0
}
set control_registers [lmap register [lsearch -all -inline -index 3 $registers ctrl_clk] { lrange $register 1 2 }]

set rows_by_y {}
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] [$row getOrient]
}
set site [dbu $site_width]
set height [dbu $row_height]

set tie_high_master [$db findMaster [lindex $tie_high 0]]
set tie_low_master [$db findMaster [lindex $tie_low 0]]
set set_count 0
set cell_count 0
set untouched {}
set report {}
foreach point $points {
    lassign $point x y
    set name [format "s%02d" $set_count]
    incr set_count

    set delays [in_regions $x $y $spare_delay_regions]
    if {$delays eq ""} {
        set delays $spare_delays
    }
    if {[within_reach $x $y $crossing_ends $spare_reach]} {
        set delays $spare_crossing_delays
    }
    set cells {}
    foreach {kind count master inputs output tie} $spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index $master $inputs $tie]
        }
    }
    for {set index 0} {$index < $delays} {incr index} {
        lappend cells [list delay_$index $spare_delay_cell A tie_low]
    }
    lappend cells [list dff_0 $spare_flop clk tie_low]
    if {[within_reach $x $y $control_registers $spare_reach]} {
        lappend cells [list dffc_0 $spare_flop ctrl_clk tie_low]
    }

    set high [odb::dbInst_create $block $tie_high_master spare_${name}_tiehi]
    set low [odb::dbInst_create $block $tie_low_master spare_${name}_tielo]
    set tie_nets [dict create tie_high [odb::dbNet_create $block spare_${name}_high] \
        tie_low [odb::dbNet_create $block spare_${name}_low]]
    [$high findITerm [lindex $tie_high 1]] connect [dict get $tie_nets tie_high]
    [$low findITerm [lindex $tie_low 1]] connect [dict get $tie_nets tie_low]
    set instances [list $high $low]
    foreach cell $cells {
        lassign $cell suffix master_name inputs tie
        set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$suffix]
        if {[string match dff* $suffix]} {
            # a spare flop runs on the free clock of its domain and sits in a chain like any other
            set qn [odb::dbNet_create $block spare_${name}_${suffix}_qn]
            [$inst findITerm CLK] connect [[$block findBTerm $inputs] getNet]
            [$inst findITerm D] connect [dict get $tie_nets tie_low]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm QN] connect $qn
            [$inst findITerm SI] connect $qn
        } else {
            foreach pin $inputs {
                [$inst findITerm $pin] connect [dict get $tie_nets $tie]
            }
        }
        lappend instances $inst
    }
    foreach {kind net} $tie_nets {
        $net setDoNotTouch 1
    }

    # two or more rows of cells around the point, each row left to right, legalized with the rest
    set base_row [expr {int(round(([dbu $y] - [$core yMin]) / double($height)))}]
    set row_offsets {0 1 -1 2 -2 3}
    set line 0
    set start [expr {[dbu $x] - [dbu [expr {$spare_row_width / 2}]]}]
    set cursor $start
    foreach inst $instances {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $start + [dbu $spare_row_width]} {
            incr line
            set cursor $start
        }
        set row_y [expr {[$core yMin] + ($base_row + [lindex $row_offsets $line]) * $height}]
        set row_y [expr {min(max($row_y, [$core yMin]), [$core yMax] - $height)}]
        set orient [expr {[dict exists $rows_by_y $row_y] ? [dict get $rows_by_y $row_y] : "R0"}]
        $inst setOrient $orient
        $inst setLocation [expr {($cursor / $site) * $site}] $row_y
        $inst setPlacementStatus PLACED
        if {![string match *_dff* [$inst getName]]} {
            lappend untouched $inst
        }
        set cursor [expr {$cursor + $width}]
        incr cell_count
    }
    lappend report [format "%s at (%.1f, %.1f) um: %d cells, %d delay cells%s" $name $x $y [llength $instances] \
        $delays [expr {[lsearch -index 0 $cells dffc_0] >= 0 ? ", a ctrl_clk flop" : ""}]]
}

# global_connect skips do-not-touch cells, so the gates get the flag once they are on the supplies
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
}
puts "spares: $set_count sets, $cell_count cells"
puts [join $report "\n"]
