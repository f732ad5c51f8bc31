source flow/settings.tcl
load_checkpoint $floorplan_db

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [um [$core xMin]]

proc strap {grid layer settings args} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset] -starts_with POWER {*}$args
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "mlse_slice"} {
    # the slice's M6 straps are its supply pins. M5 straps cross the survivor memories' M4 pins.
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
    strap core M5 $m5_strap
    strap core M6 $m6_strap
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $slice_macros \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}
} else {
    set slice_master [[ord::get_db] findMaster mlse_slice]
    set slice_width [um [$slice_master getWidth]]
    set slice_height [um [$slice_master getHeight]]
    set slice_pitch [slice_pitch $slice_width]
    set slices [instances_of mlse_slice]
    set slice_x [um [[[lindex $slices 0] getBBox] xMin]]
    set slice_y [um [[[lindex $slices 0] getBBox] yMin]]

    # M7 straps keep the same offsets from every slice's origin, so each slice is fed at the same points
    set m7_pitch [expr {$slice_pitch / [dict get $m7_strap per_slice]}]
    # pdngen's offset places the centre of the first strap
    set m7_offset [expr {fmod($slice_x + [dict get $m7_strap offset] + [dict get $m7_strap width] / 2 - $core_x, $m7_pitch)}]
    dict set m7_strap pitch $m7_pitch
    dict set m7_strap offset $m7_offset

    # bumps stand on a 50 um checkerboard whose rows are centred on the slices, so that two rows of whole pads,
    # one of each rail in every column, lie over each slice. A column passes through the middle of the block.
    set bump_y0 [expr {fmod($slice_y + $slice_height / 2 - $bump_pitch / 2, $bump_pitch)}]
    set bump_x0 [expr {fmod([um [$die xMax]] / 2, $bump_pitch)}]

    # M9 pairs line up with the bump columns, so that a pad covers straps of its own rail
    set m9_pitch [dict get $m9_strap pitch]
    set m9_width [dict get $m9_strap width]
    set m9_pair [expr {$m9_width + [dict get $m9_strap spacing]}]
    dict set m9_strap offset [expr {fmod($bump_x0 - $m9_pair / 2 - $core_x + 10 * $m9_pitch, $m9_pitch)}]

    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
    strap core M5 $m5_strap
    strap core M6 $m6_strap
    strap core M7 $m7_strap
    strap core M8 $m8_strap
    strap core M9 $m9_strap
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    # the stock via arrays break the V6 and V8 spacing rules, so the cuts are spread out
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

    define_pdn_grid -name memories -voltage_domains CORE -macro -cells $top_macros \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}

    define_pdn_grid -name slices -voltage_domains CORE -macro -cells mlse_slice
    add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

pdngen

# every supply pin on its net, every net without a floating piece
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

proc strap_centres {net layer direction} {
    set found {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            if {$direction eq "horizontal"} {
                lappend found [list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]]
            } else {
                lappend found [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
    return $found
}

proc write_sources {path comment points} {
    set file [open $path w]
    puts $file "# $comment"
    puts $file {[power]}
    foreach net {VDD VSS} {
        set entries [lmap point [dict get $points $net] { format {["%s", %.3f, %.3f]} {*}$point }]
        puts $file "sources.$net = \[\n    [join $entries ",\n    "]\n\]"
    }
    close $file
}

if {$level eq "mlse_slice"} {
    # feed points for the slice's own IR run: where the top's M7 straps cross the slice's M6 straps, in slice
    # coordinates. The top places its M7 straps at these offsets over every slice.
    set width [um [$die xMax]]
    set m7_pitch [expr {[slice_pitch $width] / [dict get $m7_strap per_slice]}]
    set m7_width [dict get $m7_strap width]
    set m7_step [expr {$m7_width + [dict get $m7_strap spacing]}]
    set points {VDD {} VSS {}}
    foreach net {VDD VSS} shift [list 0 $m7_step] {
        set columns {}
        for {set x [expr {[dict get $m7_strap offset] + $shift + $m7_width / 2}]} {$x < $width} {set x [expr {$x + $m7_pitch}]} {
            lappend columns $x
        }
        foreach strap [strap_centres $net M6 horizontal] {
            lassign $strap low high left right
            foreach x $columns {
                if {$x > $left && $x < $right} {
                    dict lappend points $net [list M6 $x [expr {($low + $high) / 2}]]
                }
            }
        }
    }
    write_sources $build/ir_sources.toml \
        "slice feed points, where the top's M7 straps cross the slice's M6 straps (um, slice origin)" $points
    puts "feed points: [llength [dict get $points VDD]] VDD, [llength [dict get $points VSS]] VSS"
} else {
    # the M7 straps over every slice must stand at the offsets that the slice's IR run is fed at
    set reference {}
    foreach slice $slices {
        set origin [um [[$slice getBBox] xMin]]
        set left $origin
        set right [expr {$origin + $slice_width}]
        set offsets {}
        foreach net {VDD VSS} {
            foreach strap [strap_centres $net M7 vertical] {
                lassign $strap low high
                set centre [expr {($low + $high) / 2}]
                if {$centre > $left && $centre < $right} {
                    lappend offsets [list $net [format %.3f [expr {$centre - $origin}]]]
                }
            }
        }
        set offsets [lsort -unique $offsets]
        if {$reference eq ""} {
            set reference $offsets
        } elseif {$offsets ne $reference} {
            error "M7 straps over [$slice getName] stand at other offsets than over [[lindex $slices 0] getName]"
        }
    }
    set file [open build/mlse_slice/ir_sources.toml]
    set fed {}
    foreach line [split [read $file] "\n"] {
        regexp {^sources\.(\w+) =} $line -> net
        if {[regexp {^\s*\["M6", ([0-9.]+),} $line -> x]} {
            lappend fed [list $net [format %.3f $x]]
        }
    }
    close $file
    if {[lsort -unique $fed] ne $reference} {
        error "M7 straps over the slices are not where the slice's IR run is fed (build/mlse_slice/ir_sources.toml)"
    }
    puts "M7 straps over each slice: [llength $reference], at the slice's feed points"

    # bump pads and the M9 points under them
    set width [um [$die xMax]]
    set height [um [$die yMax]]
    set half [expr {$bump_pad / 2}]
    set m9_straps {}
    foreach net {VDD VSS} {
        dict set m9_straps $net [strap_centres $net M9 vertical]
    }
    set pads {}
    set points {VDD {} VSS {}}
    for {set i 0} {$bump_x0 + $i * $bump_pitch + $half <= $width} {incr i} {
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        if {$x - $half < 0} {
            continue
        }
        for {set j 0} {$bump_y0 + $j * $bump_pitch + $half <= $height} {incr j} {
            set y [expr {$bump_y0 + $j * $bump_pitch}]
            if {$y - $half < 0} {
                continue
            }
            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend pads [list $net $x $y]
            foreach strap [dict get $m9_straps $net] {
                lassign $strap low high bottom top
                set centre [expr {($low + $high) / 2}]
                if {$centre < $x - $half || $centre > $x + $half} {
                    continue
                }
                foreach dy {-6 -2 2 6} {
                    dict lappend points $net [list M9 $centre [expr {$y + $dy}]]
                }
            }
        }
    }
    write_sources $build/bumps.toml \
        [format "bump pads of %.0f um on a %.0f um checkerboard, first column at x = %.3f um, first row at y = %.3f um; points on the M9 straps under each pad" \
            $bump_pad $bump_pitch $bump_x0 $bump_y0] $points
    set file [open $build/bumps.csv w]
    puts $file "net,x_um,y_um"
    foreach pad $pads {
        puts $file [format "%s,%.3f,%.3f" {*}$pad]
    }
    close $file

    # every slice needs a whole pad of each rail over it
    foreach slice $slices {
        set box [$slice getBBox]
        foreach net {VDD VSS} {
            set whole 0
            foreach pad $pads {
                lassign $pad pad_net x y
                if {$pad_net eq $net && $x - $half >= [um [$box xMin]] && $x + $half <= [um [$box xMax]] &&
                    $y - $half >= [um [$box yMin]] && $y + $half <= [um [$box yMax]]} {
                    incr whole
                }
            }
            puts "[$slice getName]: $whole whole $net pads"
            if {$whole == 0} {
                error "[$slice getName] has no whole $net pad over it"
            }
        }
    }
}

write_db $pdn_db
