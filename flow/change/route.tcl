# wires of the named nets are taken up, so that the router lays them anew along their new guides
proc take_up {names} {
    set block [ord::get_db_block]
    set taken 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    return $taken
}

proc set_guides_aside {net} {
    global kept_guides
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

proc restore_guides {name} {
    global kept_guides
    set block [ord::get_db_block]
    if {![dict exists $kept_guides $name]} {
        return 0
    }
    foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer x_min y_min x_max y_max congested
        odb::dbGuide_create [$block findNet $name] $layer $via_layer \
            [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
    }
    dict unset kept_guides $name
    return 1
}

# Routes the changed nets of a metal-only change, inside an incremental global route that the caller
# started before its edits. Every net keeps the guides of its global route, and the router lays a route
# along the guides of every net that has them, so the kept nets lose their guides for the routing and get
# them back afterwards.
#
# The router also reports the clock tree's non-default spacing beside kept clock wires, which the released
# design already has and sign-off does not count. Only violations that name a routed net or a changed cell
# count against the change; the kept nets that they name, or that the router stops on (DRT-1231), are
# returned so that a new session can route them with the changed ones. The router stops after iteration 3,
# where the guide tiles end: the stubborn tiles iteration after it worked on the whole slice for the kept
# markers and took 31 GB. Returns the counted and kept violations and those kept nets.
proc route_changed_nets {changed cells drc_report} {
    global kept_guides signal_layers clock_layers
    set block [ord::get_db_block]
    set kept_guides {}

    take_up $changed
    global_route -end_incremental

    set routed [dict create]
    foreach name $changed {
        dict set routed $name 1
    }
    foreach net [$block getNets] {
        if {![dict exists $routed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            set_guides_aside $net
        }
    }
    puts "change: [dict size $routed] nets to route, guides of [dict size $kept_guides] kept nets set aside"

    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch {
        detailed_route -droute_end_iter 3 -output_drc $drc_report -save_guide_updates -verbose 1
    } message]
    set route_log [utl::teeStringEnd]

    set again {}
    set counted 0
    set kept 0
    if {$failed} {
        foreach line [split $route_log "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $line -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" &&
                    [[$inst findITerm $pin_name] getNet] ne "NULL"} {
                    lappend again [[[$inst findITerm $pin_name] getNet] getName]
                }
            }
        }
        if {[llength $again] == 0} {
            error "change: routing failed: $message"
        }
        set counted stopped
        puts "change: router stopped on [llength $again] kept nets without access"
    } else {
        set lines {}
        if {[file exists $drc_report]} {
            set lines [split [exec cat $drc_report] "\n"]
        }
        foreach line [lsearch -all -inline $lines "*srcs:*"] {
            set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] { set name }]
            set insts [lmap {match name} [regexp -all -inline {inst:(\S+)} $line] { set name }]
            set ours 0
            foreach name $nets {
                if {[dict exists $routed $name]} {
                    set ours 1
                }
            }
            foreach name $insts {
                if {$name in $cells} {
                    set ours 1
                }
            }
            if {$ours} {
                incr counted
                lappend again {*}$nets
            } else {
                incr kept
            }
        }
        puts "change: $counted violations on the changed nets and cells, $kept beside kept nets only"
    }

    set kept_nets [lsort -unique [lmap name $again {
        expr {[dict exists $kept_guides $name] ? $name : [continue]}
    }]]
    foreach name [dict keys $kept_guides] {
        restore_guides $name
    }
    return [list $counted $kept $kept_nets]
}

# the wire's own length comes back from odb as an unconverted pointer, so the router's report is read
proc wire_length {net} {
    if {[$net getWire] eq "NULL"} {
        return 0.0
    }
    utl::teeStringBegin
    report_wire_length -net [$net getName] -detailed_route
    set text [utl::teeStringEnd]
    if {[regexp {wire length: ([0-9.]+)um} $text -> length]} {
        return $length
    }
    return 0.0
}
