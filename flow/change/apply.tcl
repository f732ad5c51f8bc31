package require json
source flow/settings.tcl
source flow/change/route.tcl

set out $::env(OUT)
file mkdir $out
set started [clock seconds]
set hold_goal [expr {5.0 + ([info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 6.0)}]
set spare_limit 60.0
set change [expr {[info exists ::env(CHANGE)] ? $::env(CHANGE) :
    [file tail [file dirname [file normalize $::env(PATCH)]]]}]
set change [regsub -all {[^A-Za-z0-9_]} $change _]

# released database, its own parasitics, functional constraints with the test pins free as in the eco
load_checkpoint_corners $::env(BASE)
set block [ord::get_db_block]

# The estimator is set up on every net first, and the released parasitics then replace its figures. A net
# that the change reconnects is estimated again on its own: the estimator crashed on a single net before it
# had run once in the session.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

set file [open $::env(PATCH)]
set patch [json::json2dict [read $file]]
close $file
proc field {dict key {default {}}} {
    return [expr {[dict exists $dict $key] ? [dict get $dict $key] : $default}]
}
if {[field $patch level $level] ne $level} {
    error "change: patch is for [dict get $patch level], not $level"
}
set patch_cells [field $patch cells]
set patch_nets [field $patch nets]
set patch_loads [field $patch loads]
set boundary_only [expr {[llength $patch_cells] == 0 && [llength $patch_loads] == 0}]

# layout as released, to prove that no cell moved
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set released_cells [cell_states]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# names come as in the netlist; the database keeps the brackets of a name escaped
proc find_instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
    }
    if {$inst eq "NULL"} {
        error "change: no instance $name in the released database"
    }
    return $inst
}

proc find_port {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "change: no port $name"
    }
    return $bterm
}

# spares and the tie nets of their sets
set ties {}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_(.+)$} [$inst getName] -> set_name rest]} {
        continue
    }
    if {$rest eq "tiehi"} {
        dict set ties $set_name 1 [[$inst findITerm [lindex $tie_high 1]] getNet]
    } elseif {$rest eq "tielo"} {
        dict set ties $set_name 0 [[$inst findITerm [lindex $tie_low 1]] getNet]
    } elseif {[regexp {^([a-z0-9]+)_[0-9]+$} $rest -> function]} {
        lappend spares [list $inst $set_name $function]
    }
}

proc is_tie {net set_name} {
    global ties
    foreach value {0 1} {
        if {[dict exists $ties $set_name $value] && [dict get $ties $set_name $value] eq $net} {
            return 1
        }
    }
    return 0
}

# A free gate has every input on its set's tie nets and its output open. A free flop has D on its set's
# tie-low net, while its QN stays in the scan chain.
proc is_free {inst set_name function} {
    global ties
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$function in {dff dffc}} {
            if {$pin eq "D" && (![dict exists $ties $set_name 0] || $net ne [dict get $ties $set_name 0])} {
                return 0
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![is_tie $net $set_name]} {
            return 0
        }
    }
    return 1
}

set free {}
foreach spare $spares {
    lassign $spare inst set_name function
    if {[is_free $inst $set_name $function]} {
        dict lappend free $function [list $inst $set_name {*}[centre $inst]]
    }
}
puts "change $change at $level: [llength $spares] spare cells, free by function:\
    [join [lmap {function list} $free { format "%s %d" $function [llength $list] }] {, }]"

proc nearest_free {function point taken} {
    global free
    set best {}
    set best_distance 1e9
    foreach spare [field $free $function] {
        lassign $spare inst set_name x y
        if {[dict exists $taken [$inst getName]]} {
            continue
        }
        set d [distance $point [list $x $y]]
        if {$d < $best_distance} {
            set best $spare
            set best_distance $d
        }
    }
    return [list $best $best_distance]
}

# spare function of each patch cell; a flop takes a spare flop of its clock domain
set cell_function {}
set cell_output {}
foreach cell $patch_cells {
    set id [dict get $cell id]
    set function [dict get $cell function]
    if {$function eq "dff" && [field $cell clock clk] eq "ctrl_clk"} {
        set function dffc
    }
    dict set cell_function $id $function
}

# the driver of each patch net and the points that it serves
dict for {key driver} $patch_nets {
    if {[dict exists $driver cell]} {
        dict set cell_output [dict get $driver cell] $key
    }
}
proc driver_point {key} {
    global patch_nets positions
    set driver [dict get $patch_nets $key]
    if {[dict exists $driver inst]} {
        return [list [centre [find_instance [dict get $driver inst]]]]
    } elseif {[dict exists $driver port]} {
        return [list [port_centre [find_port [dict get $driver port]]]]
    } elseif {[dict exists $driver cell] && [dict exists $positions [dict get $driver cell]]} {
        return [list [lrange [dict get $positions [dict get $driver cell]] 2 3]]
    }
    return {}
}
proc load_points {key} {
    global patch_loads patch_cells patch_nets positions
    set points {}
    foreach load $patch_loads {
        if {[dict get $load net] ne $key} {
            continue
        }
        if {[dict exists $load inst]} {
            lappend points [centre [find_instance [dict get $load inst]]]
        } else {
            lappend points [port_centre [find_port [dict get $load port]]]
        }
    }
    foreach cell $patch_cells {
        set id [dict get $cell id]
        dict for {pin net_key} [dict get $cell pins] {
            if {$net_key eq $key && [field [dict get $patch_nets $key] cell] ne $id &&
                [dict exists $positions $id]} {
                lappend points [lrange [dict get $positions $id] 2 3]
            }
        }
    }
    return $points
}
proc cell_points {cell} {
    global patch_nets
    set id [dict get $cell id]
    set points {}
    dict for {pin key} [dict get $cell pins] {
        if {![dict exists $patch_nets $key]} {
            error "change: net $key of $id has no driver in the patch"
        }
        if {[field [dict get $patch_nets $key] cell] eq $id} {
            lappend points {*}[load_points $key]
        } else {
            lappend points {*}[driver_point $key]
        }
    }
    return $points
}

# Each patch cell takes the nearest free spare of its function to the centroid of its pins. The first round
# knows only the released pins, and two more rounds also count the spares chosen in the round before.
set positions {}
for {set round 0} {$round < 3} {incr round} {
    set assigned {}
    set taken {}
    foreach cell $patch_cells {
        set id [dict get $cell id]
        set points [cell_points $cell]
        if {[llength $points] == 0} {
            set points [lmap {other spare} $assigned { lrange $spare 2 3 }]
        }
        if {[llength $points] == 0} {
            error "change: $id has no placed pin to be near"
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set function [dict get $cell_function $id]
        lassign [nearest_free $function [list $x $y] $taken] spare reach
        if {$spare eq "" || $reach > $spare_limit} {
            error [format "change: no free %s spare within %.0f um of (%.1f, %.1f) for %s" $function \
                $spare_limit $x $y $id]
        }
        dict set taken [[lindex $spare 0] getName] 1
        dict set assigned $id [list {*}$spare $reach]
    }
    set positions $assigned
}

# distances of each chosen spare to the pins that it serves
set spare_lines {}
set worst_distance 0.0
set change_cells {}
foreach cell $patch_cells {
    set id [dict get $cell id]
    lassign [dict get $assigned $id] inst set_name x y reach
    set distances [lmap point [cell_points $cell] { distance $point [list $x $y] }]
    set far [tcl::mathfunc::max 0.0 {*}$distances]
    set worst_distance [expr {max($worst_distance, $far)}]
    lappend change_cells [$inst getName]
    lappend spare_lines [format "%-28s %-6s %-8s %8.1f %8.1f %5d" [$inst getName] [dict get $cell_function $id] $id \
        $reach $far [llength $distances]]
}
puts [format "change: %d spares chosen, worst distance to a served pin %.1f um" [llength $patch_cells] $worst_distance]

# rewiring
set timing_before {}
set changed_nets {}
set change_pins {}
set net_count 0

proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

# Spare gates and tie nets carry the do-not-touch flag, which stops any connection change (ODB-0370), so
# the flag is lifted around each change and set again.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set held_nets {}
    foreach item [list $old $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend held_nets $item
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        mark_changed $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        mark_changed $net
    }
    foreach item $held_nets {
        $item setDoNotTouch 1
    }
    $inst setDoNotTouch $held
    # a spare output's own empty net goes with it
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        global changed_nets
        dict unset changed_nets [$old getName]
        odb::dbNet_destroy $old
    }
    return $old
}

proc new_net {} {
    global block change net_count
    incr net_count
    set net [odb::dbNet_create $block eco_${change}_$net_count]
    mark_changed $net
    return $net
}

proc sta_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc nearest_tie {point value} {
    global ties block
    set best ""
    set best_distance 1e9
    dict for {set_name nets} $ties {
        if {![dict exists $nets $value]} {
            continue
        }
        set tie [$block findInst spare_${set_name}_[expr {$value ? "tiehi" : "tielo"}]]
        set d [distance $point [centre $tie]]
        if {$d < $best_distance} {
            set best [dict get $nets $value]
            set best_distance $d
        }
    }
    return $best
}

# the net of a patch net key, as seen from a pin at point in set set_name
set key_nets {}
proc patch_net {key point set_name} {
    global patch_nets key_nets ties
    set driver [dict get $patch_nets $key]
    if {[dict exists $driver const]} {
        set value [expr {[dict get $driver const] ? 1 : 0}]
        if {$set_name ne "" && [dict exists $ties $set_name $value]} {
            return [dict get $ties $set_name $value]
        }
        return [nearest_tie $point $value]
    }
    if {[dict exists $key_nets $key]} {
        return [dict get $key_nets $key]
    }
    if {[dict exists $driver inst]} {
        set iterm [[find_instance [dict get $driver inst]] findITerm [dict get $driver pin]]
        if {$iterm eq "NULL"} {
            error "change: no pin [dict get $driver inst]/[dict get $driver pin]"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [new_net]
            reconnect $iterm $net
        }
    } elseif {[dict exists $driver port]} {
        set net [[find_port [dict get $driver port]] getNet]
    } else {
        error "change: patch net $key is driven by [dict get $driver cell], which is not placed yet"
    }
    dict set key_nets $key $net
    return $net
}

# endpoints that the change reaches, and their slack, worst of both corners for hold
proc find_endpoints {through to} {
    set found {}
    foreach delay {min max} {
        # the paths of one search are freed by the next, so each is read at once
        foreach option {-through -to} pins [list $through $to] {
            if {[llength $pins] == 0} {
                continue
            }
            foreach path [find_timing_paths $option $pins -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
                set pin [get_property $path endpoint]
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return $found
}

proc slack_at {pin scene delay {through {}}} {
    set options [list -to $pin -scenes $scene -path_delay $delay]
    if {[llength $through]} {
        lappend options -through $through
    }
    set slacks [lmap path [find_timing_paths {*}$options] { $path slack }]
    if {[llength $slacks] == 0} {
        return ""
    }
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}

proc least {args} {
    set values [lsearch -all -inline -not $args ""]
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc endpoint_timing {pin} {
    return [list [slack_at $pin SS min] [slack_at $pin FF min] [slack_at $pin SS max]]
}

# pins whose paths the change alters: moved loads, and for the boundary repair the slices' pins
set through_pins {}
set to_pins {}
if {$boundary_only} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mlse_slice"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend through_pins [sta_pin $iterm]
            } else {
                lappend to_pins [sta_pin $iterm]
            }
        }
    }
    puts "change: boundary repair over [llength $to_pins] slice inputs and [llength $through_pins] slice outputs"
} else {
    foreach load $patch_loads {
        if {[dict exists $load port]} {
            lappend to_pins [get_ports [dict get $load port]]
        } else {
            lappend through_pins [sta_pin [[find_instance [dict get $load inst]] findITerm [dict get $load pin]]]
        }
    }
}
set endpoints_before [find_endpoints $through_pins $to_pins]
dict for {name pin} $endpoints_before {
    dict set timing_before $name [endpoint_timing $pin]
}
puts "change: [dict size $endpoints_before] endpoints reached before the change"

# the router follows every connection change from here on
global_route -start_incremental

# patch cell outputs: a new net for a gate, the flop's own QN net that its chain already reads
foreach cell $patch_cells {
    set id [dict get $cell id]
    lassign [dict get $assigned $id] inst set_name
    if {![dict exists $cell_output $id]} {
        continue
    }
    set key [dict get $cell_output $id]
    set pin [dict get [dict get $patch_nets $key] pin]
    set iterm [$inst findITerm $pin]
    if {[dict get $cell_function $id] in {dff dffc}} {
        set net [$iterm getNet]
        mark_changed $net
    } else {
        set net [new_net]
        reconnect $iterm $net
    }
    dict set key_nets $key $net
}

# patch cell inputs
foreach cell $patch_cells {
    set id [dict get $cell id]
    lassign [dict get $assigned $id] inst set_name x y
    dict for {pin key} [dict get $cell pins] {
        if {[field [dict get $patch_nets $key] cell] eq $id} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "change: [$inst getName] has no pin $pin"
        }
        set net [patch_net $key [list $x $y] $set_name]
        if {[$iterm getNet] ne $net} {
            reconnect $iterm $net
            lappend change_pins [sta_pin $iterm]
        }
    }
}

# loads leave their nets; an ENA load takes every clone of its clock gate along
set moved_loads 0
foreach load $patch_loads {
    if {[dict exists $load port]} {
        set bterm [find_port [dict get $load port]]
        set net [patch_net [dict get $load net] [port_centre $bterm] ""]
        mark_changed [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        mark_changed $net
        lappend change_pins [get_ports [dict get $load port]]
        incr moved_loads
        continue
    }
    set inst [find_instance [dict get $load inst]]
    set iterm [$inst findITerm [dict get $load pin]]
    set iterms [list $iterm]
    if {[dict get $load pin] eq "ENA" && [string match ICG* [[$inst getMaster] getName]] && [$iterm getNet] ne "NULL"} {
        set iterms {}
        foreach other [[$iterm getNet] getITerms] {
            if {[[$other getMTerm] getName] eq "ENA" && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                lappend iterms $other
            }
        }
    }
    set net [patch_net [dict get $load net] [centre $inst] ""]
    foreach item $iterms {
        reconnect $item $net
        lappend change_pins [sta_pin $item]
        incr moved_loads
    }
}
if {!$boundary_only} {
    set through_pins $change_pins
    set to_pins {}
}

proc estimate_changed {} {
    global changed_nets block
    foreach name [dict keys $changed_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [sta::find_net $name] ne "NULL"} {
            est::estimate_parasitic_net [sta::find_net $name]
        }
    }
}
estimate_changed
puts "change: $moved_loads loads moved, [dict size $changed_nets] nets changed"

# Hold is repaired with spare delay cells in series in front of the endpoint, nearest first, on the paths
# through the change. A delay cell that would take setup at SS below zero is taken out again.
set endpoints [find_endpoints $through_pins $to_pins]
dict for {name pin} $endpoints_before {
    dict set endpoints $name $pin
}
set delay_cells {}
set delay_taken $taken
set repair_notes {}
proc endpoint_term {name} {
    global block
    set slash [string last / $name]
    if {$slash < 0} {
        return [find_port $name]
    }
    set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
proc via_change {name} {
    global boundary_only through_pins to_pins
    if {$boundary_only && [lsearch -exact [lmap pin $to_pins { get_full_name $pin }] $name] >= 0} {
        return {}
    }
    return $through_pins
}
proc change_hold {pin name} {
    set via [via_change $name]
    return [least [slack_at $pin SS min $via] [slack_at $pin FF min $via]]
}

foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set term [endpoint_term $name]
    set is_port [string match *BTerm* $term]
    set point [expr {$is_port ? [port_centre $term] : [centre [$term getInst]]}]
    while {1} {
        set hold [change_hold $pin $name]
        if {$hold eq "" || $hold >= $hold_goal} {
            break
        }
        lassign [nearest_free delay $point $delay_taken] spare reach
        if {$spare eq "" || $reach > $spare_limit} {
            dict lappend repair_notes $name [format "no delay cell within %.0f um" $spare_limit]
            break
        }
        lassign $spare delay set_name
        dict set delay_taken [$delay getName] 1

        set old [$term getNet]
        set net [new_net]
        if {$is_port} {
            mark_changed $old
            $term disconnect
            $term connect $net
        } else {
            reconnect $term $net
        }
        reconnect [$delay findITerm A] $old
        reconnect [$delay findITerm Y] $net
        estimate_changed

        set setup [slack_at $pin SS max]
        if {$setup ne "" && $setup < 0} {
            if {$is_port} {
                $term disconnect
                $term connect $old
            } else {
                reconnect $term $old
            }
            reconnect [$delay findITerm A] [dict get $ties $set_name 0]
            reconnect [$delay findITerm Y] "NULL"
            estimate_changed
            dict lappend repair_notes $name [format "a further delay cell would leave setup at %.1f ps" $setup]
            break
        }
        lappend delay_cells [list [$delay getName] $name $reach]
        lappend change_cells [$delay getName]
    }
}
puts "change: [llength $delay_cells] delay cells for hold"

set timing_estimated {}
dict for {name pin} $endpoints {
    dict set timing_estimated $name [list {*}[endpoint_timing $pin] [change_hold $pin $name]]
}

# Routing of the changed nets only, in one router pass a session: a second detailed_route in the same
# session started from the first one's markers and reported more with each pass (75, 133, 367 in the
# trial). Where the pass leaves violations on the changed nets, the stage runs again from the released
# database with the kept nets that those violations name routed as well.
set attempt [expr {[info exists ::env(CHANGE_ATTEMPT)] ? $::env(CHANGE_ATTEMPT) : 1}]
set route_also {}
if {$attempt > 1} {
    set route_also [split [string trim [exec cat $out/route_also.txt]] "\n"]
} else {
    file delete -force $out/route_passes.txt
}
set changed [lsort [dict keys $changed_nets]]
if {[llength $changed]} {
    lassign [route_changed_nets [lsort -unique [concat $changed $route_also]] $change_cells \
        $out/route_drc_$attempt.rpt] counted kept again
    set file [open $out/route_passes.txt a]
    puts $file [format "session %d: %s on the changed nets and cells, %d beside kept nets only, %d kept nets routed along" \
        $attempt $counted $kept [llength $route_also]]
    close $file
    if {$counted ne "0"} {
        set again [lsearch -all -inline -not -exact $again ""]
        if {$attempt < 3 && [llength $again]} {
            set file [open $out/route_also.txt w]
            puts $file [join [lsort -unique [concat $route_also $again]] "\n"]
            close $file
            puts "change: $counted violations left, running again with [llength $again] more kept nets routed"
            set ::env(CHANGE_ATTEMPT) [expr {$attempt + 1}]
            exec openroad -no_init -threads [ord::thread_count] -exit flow/change/apply.tcl >@ stdout 2>@ stderr
            exit
        }
        error "change: routing left $counted violations on the changed nets"
    }
}

# no cell was created, removed, moved or resized
set moved 0
dict for {name state} [cell_states] {
    if {![dict exists $released_cells $name] || [dict get $released_cells $name] ne $state} {
        incr moved
    }
}
if {$moved || [dict size $released_cells] != [llength [$block getInsts]]} {
    error "change: $moved cells differ from the released layout"
}

set net_lines {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend net_lines [format "%-40s %4d %8.1f" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
            [wire_length $net]]
    }
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# extraction drops the router's patches from the database in memory, so it comes after the database is
# written; the same parasitics serve both corners, as in the flow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $out/6_final_$corner.spef
    read_spef -corner $corner $out/6_final_$corner.spef
}
set timing_after {}
dict for {name pin} $endpoints {
    dict set timing_after $name [list {*}[endpoint_timing $pin] [change_hold $pin $name]]
}

# report
proc slack_text {value} {
    return [expr {$value eq "" ? "      -" : [format "%7.1f" $value]}]
}
set report [open $out/change.rpt w]
puts $report "change $change at $level, base $::env(BASE)"
puts $report [format "hold target %.1f ps, spare reach %.0f um, run time %d s" $hold_goal $spare_limit \
    [expr {[clock seconds] - $started}]]
puts $report ""
puts $report "spares used (distances in um, Manhattan between cell centres)"
puts $report [format "%-28s %-6s %-8s %8s %8s %5s" spare function cell centroid worst pins]
foreach line $spare_lines {
    puts $report $line
}
foreach item $delay_cells {
    lassign $item delay name reach
    puts $report [format "%-28s %-6s %-8s %8.1f %8.1f %5d" $delay delay hold $reach $reach 1]
}
puts $report ""
puts $report "nets changed"
puts $report [format "%-40s %4s %8s" net pins wire_um]
foreach line $net_lines {
    puts $report $line
}
puts $report ""
puts $report "changed endpoints, slack in ps: released / estimated after repair / extracted after routing"
puts $report "hold SS, hold FF and setup SS at the endpoint over all paths, change = worst hold through the change"
puts $report [format "%-50s %23s %31s %31s" endpoint "released hSS hFF sSS" "estimated hSS hFF sSS change" \
    "extracted hSS hFF sSS change"]
set failures 0
foreach name [lsort [dict keys $endpoints]] {
    set before [expr {[dict exists $timing_before $name] ? [dict get $timing_before $name] : {{} {} {}}}]
    set line [format "%-50s" $name]
    foreach value $before {
        append line " [slack_text $value]"
    }
    append line "  "
    foreach value [dict get $timing_estimated $name] {
        append line " [slack_text $value]"
    }
    append line "  "
    foreach value [dict get $timing_after $name] {
        append line " [slack_text $value]"
    }
    lassign [dict get $timing_after $name] hold_ss hold_ff setup_ss hold_change
    if {$hold_change ne "" && $hold_change < 5.0 || $setup_ss ne "" && $setup_ss < 0} {
        append line "  FAIL"
        incr failures
    }
    if {[dict exists $repair_notes $name]} {
        append line "  ([join [dict get $repair_notes $name] {, }])"
    }
    puts $report $line
}
puts $report ""
puts $report "router violations, one pass a session"
if {[llength $changed] == 0} {
    puts $report "no net changed, nothing routed"
} else {
    puts $report [exec cat $out/route_passes.txt]
}
close $report
puts "change: report in $out/change.rpt"
if {$failures} {
    error "change: $failures changed endpoints miss hold or setup after extraction"
}
