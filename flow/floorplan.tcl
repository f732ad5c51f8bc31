source flow/settings.tcl
set_thread_count $threads

read_lefs
read_libraries SS
read_verilog $netlist
link_design $level
read_sdc $sdc

set block [ord::get_db_block]
proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

# area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist: %d instances, cells %.1f um2, macros %.1f um2" [llength [$block getInsts]] $cell_area $macro_area]

# outline
if {$level eq "mlse_slice"} {
    # the slice's aspect ratio follows from the block outline: four slices in a row with their channels and
    # margins must be twice as wide as the strip, a slice and the north margin are high.
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set inset $slice_core_margin
    set b [expr {4 * $inset + 3 * $channel_target - 2 * $strip_target}]
    set core_width [expr {(-$b + sqrt($b * $b + 32 * $core_area)) / 8}]
    set core_width [snap $core_width $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]
    set width [expr {$core_width + 2 * $inset}]
    set height [expr {$core_height + 2 * $inset}]

    # the outline is frozen with the RTL, so a later netlist changes the utilization and not the outline
    puts [format "slice outline at %.0f%%: %.3f x %.3f um, frozen at %.3f x %.3f um" [expr {100 * $utilization}] \
        $width $height {*}$frozen_slice_outline]
    lassign $frozen_slice_outline width height
} else {
    set slice_master [[ord::get_db] findMaster mlse_slice]
    set slice_width [um [$slice_master getWidth]]
    set slice_height [um [$slice_master getHeight]]
    set pitch [slice_pitch $slice_width]
    set width [expr {2 * $outline_margin + 3 * $pitch + $slice_width}]
    set height [expr {$width / 2}]
    if {abs($width - [lindex $frozen_block_outline 0]) > 1e-6 || abs($height - [lindex $frozen_block_outline 1]) > 1e-6} {
        error "block outline $width x $height um differs from the frozen [join $frozen_block_outline { x }] um"
    }
    set strip [expr {$height - $slice_height - $outline_margin}]
    set inset $top_core_margin
    puts [format "slices: %.3f x %.3f um, pitch %.3f um, channels %.3f um, strip %.3f um" \
        $slice_width $slice_height $pitch [expr {$pitch - $slice_width}] $strip]
    if {$strip < $strip_target} {
        error "strip of $strip um is below $strip_target um"
    }
}
set core [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "outline: %.3f x %.3f um, core %.3f x %.3f um" $width $height \
    [expr {$width - 2 * $inset}] [expr {$height - 2 * $inset}]]

# pins
# every pin is on the south edge in the order of the pins file. The clock pin is placed first, and the
# pins listed before and after it are spread evenly to its west and east.
set order {}
set file [open $pins]
foreach line [split [read $file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend order [string trim $line]
    }
}
close $file
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
foreach name $order {
    if {$name ni $ports} {
        error "$pins names $name, which is not a port of $level"
    }
}
foreach name $ports {
    if {$name ni $order} {
        error "port $name is missing from $pins"
    }
}

set track_offset 0.012
set track_pitch 0.048
proc place_pin_row {names from to} {
    global pin_layer pin_width pin_depth track_offset track_pitch
    set count [llength $names]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / max(1, $count - 1)}]
    if {$count > 1 && $step < 2 * $track_pitch} {
        error "no room for $count pins between $from and $to um"
    }
    set index 0
    foreach name $names {
        set x [expr {$from + $index * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
        incr index
    }
}

set clock_index [lsearch -exact $order clk]
set edge_margin [expr {$inset + 1.0}]
if {$level eq "mlse_slice"} {
    set clock_x [expr {$width / 2}]
} else {
    set clock_x [expr {$outline_margin + 2 * $pitch + $slice_width / 2}]
}
place_pin_row [list clk] $clock_x $clock_x
place_pin_row [lrange $order 0 [expr {$clock_index - 1}]] $edge_margin [expr {$clock_x - 1.0}]
place_pin_row [lrange $order [expr {$clock_index + 1}] end] [expr {$clock_x + 1.0}] [expr {$width - $edge_margin}]

# macros
proc place_instance {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %s (%s) %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        $orientation [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set core_box [$::block getCoreArea]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "[$inst getName] lies outside the core"
    }
}

if {$level eq "mlse_slice"} {
    # survivor memories sit in the north corners, the west one mirrored, so that both pin edges face the
    # traceback logic between them.
    set memories [instances_of fakeram7_256x32]
    if {[llength $memories] != 2} {
        error "expected two survivor memories, found [llength $memories]"
    }
    set memory_master [[lindex $memories 0] getMaster]
    set memory_width [um [$memory_master getWidth]]
    set memory_height [um [$memory_master getHeight]]
    # place_macro moves a macro by up to half an M4 track to put its pins on track, so aim one track lower
    set top_y [expr {$height - $inset - $memory_height - 0.048}]
    place_instance [lindex $memories 0] $inset $top_y MY
    place_instance [lindex $memories 1] [expr {$width - $inset - $memory_width}] $top_y R0
} else {
    set slices [instances_of mlse_slice]
    if {[llength $slices] != 4} {
        error "expected four slices, found [llength $slices]"
    }
    set index 0
    foreach slice $slices {
        place_instance $slice [expr {$outline_margin + $index * $pitch}] $strip R0
        incr index
    }

    # the sample memories stand side by side under slice 1, unrotated, with their pins facing east towards
    # the dealer. The gap between them takes the west memory's pin escape.
    set samples [instances_of fakeram_256x64]
    if {[llength $samples] != 2} {
        error "expected two sample memories, found [llength $samples]"
    }
    set sample_master [[lindex $samples 0] getMaster]
    set sample_width [um [$sample_master getWidth]]
    set sample_height [um [$sample_master getHeight]]
    set sample_gap 10.0
    set pair_width [expr {2 * $sample_width + $sample_gap}]
    set sample_x [snap [expr {$outline_margin + $pitch + ($slice_width - $pair_width) / 2}] $site_width]
    set sample_y [snap [expr {($strip - $sample_height) / 2}] $row_height]
    place_instance [lindex $samples 0] $sample_x $sample_y MY
    place_instance [lindex $samples 1] [expr {$sample_x + $sample_width + $sample_gap}] $sample_y MY

    # the decision memory sits under the west half of slice 2, next to the decision pins, pins facing west.
    set decisions [instances_of fakeram7_128x64]
    if {[llength $decisions] != 1} {
        error "expected one decision memory, found [llength $decisions]"
    }
    set decision_master [[lindex $decisions 0] getMaster]
    set decision_height [um [$decision_master getHeight]]
    set decision_x [snap [expr {$outline_margin + 2 * $pitch + 4.0}] $site_width]
    set decision_y [snap [expr {$strip - $macro_halo - 2.0 - $decision_height}] $row_height]
    place_instance [lindex $decisions 0] $decision_x $decision_y R0
}

# keep-outs, rows and taps
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# utilization at the floorplan, before taps and scan
set core_box [$block getCoreArea]
set core_area [expr {[um [$core_box dx]] * [um [$core_box dy]]}]
puts [format "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $floorplan_db
