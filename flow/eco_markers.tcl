source flow/settings.tcl
load_checkpoint $eco_db
set_thread_count $late_threads
set block [ord::get_db_block]
set drc_report $build/reports/5_3_eco_drc.rpt

# markers of the last round
set boxes {}
foreach line [split [exec cat $drc_report] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
}
if {![llength $boxes]} {
    error "eco markers: no marker in $drc_report"
}

# every signal net of the cells within reach of a marker
set reach [dbu $eco_marker_reach]
set chosen {}
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    foreach inst [$block getInsts] {
        set bounds [$inst getBBox]
        if {[$bounds xMin] > $x2 + $reach || [$bounds xMax] < $x1 - $reach ||
            [$bounds yMin] > $y2 + $reach || [$bounds yMax] < $y1 - $reach} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set chosen [$net getName] 1
            }
        }
    }
}

# Only the chosen nets are routed. Every other net keeps its wires and loses its guides until the routing
# is done. Within the ECO's rounds, where the nets that the repair touched were routed as well, run K's
# three markers stayed through two rounds of such a take-up.
set kept_guides {}
set taken 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $chosen [$net getName]]} {
        if {![llength [$net getGuides]]} {
            error "eco markers: [$net getName] has no guides"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
        continue
    }
    set saved {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax] [$guide isCongested]]
        odb::dbGuide_destroy $guide
    }
    if {[llength $saved]} {
        dict set kept_guides [$net getName] $saved
    }
}
puts "eco markers: [llength $boxes] markers, wires of $taken of the [dict size $chosen] nets within\
    $eco_marker_reach um taken up"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -droute_end_iter $eco_marker_iterations -output_drc $drc_report -verbose 1
set markers [llength [lsearch -all [split [exec cat $drc_report] "\n"] "violation type:*"]]
puts "router violations after the marker round: $markers"

# guides back, and no net left open
dict for {name guides} $kept_guides {
    foreach guide $guides {
        lassign $guide layer via_layer x_min y_min x_max y_max congested
        odb::dbGuide_create [$block findNet $name] $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] \
            $congested
    }
}
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] +
        [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "eco markers: [llength $open_nets] nets left without wires: [join [lrange $open_nets 0 9] {, }]"
}
write_db $eco_db

# extraction drops the router's patches from the database in memory, so it comes after the checkpoint
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_after.spef
set report [open $build/5_3_eco.rpt a]
puts $report "marker round: [llength $boxes] markers before, $markers after, $taken nets within $eco_marker_reach um\
    routed again"
close $report
