source flow/settings.tcl
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff/lef/$level.lef"}]
read_db $final_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# the level occupies every metal layer up to its supply layer, and its parent may route on the ones above. Pad
# is the bump layer above M9.
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set occupied {}
set free {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![string match M* [$layer getName]]} {
        continue
    }
    if {[$layer getRoutingLevel] <= $supply_level} {
        lappend occupied [$layer getName]
    } else {
        lappend free [$layer getName]
    }
}

set source_lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$build/$level.lef"}]
set file [open $source_lef]
set text [read $file]
close $file

# The block's obstructions are widened to its outline, because the chip must not route over the block at all,
# and write_abstract_lef stops them at the shapes, which leaves the margins open on every layer. The slice's
# stay as written, because the top routes through the slices' margins.
if {$level eq "parakeet_mlse"} {
    set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
        puts "FAIL abstract: no OBS section in $source_lef"
        exit 1
    }
    set section [string range $text $start $end]
    regsub -all {RECT +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ +[-0-9.]+ ;} $section $outline section
    set text [string replace $text $start $end $section]
}

set note "# $level is obstructed on [lindex $occupied 0] to [lindex $occupied end]"
if {[llength $free]} {
    append note ", and its parent may route on [lindex $free 0] to [lindex $free end] over it"
} else {
    append note ", so no chip signal may cross it. Bumps land on its $supply_layer supply pins."
}
regsub "\nMACRO $level\n" $text "\n$note\nMACRO $level\n" text
file mkdir [file dirname $out]
set file [open $out w]
puts -nonewline $file $text
close $file

# the written abstract, read back
set failures 0
proc verdict {ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] abstract: $detail"
    if {!$ok} {
        incr ::failures
    }
}
read_lef -library $out
set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[$lib getName] eq [file rootname [file tail $out]]} {
        set master [$lib findMaster $level]
    }
}
if {$master eq "" || $master eq "NULL"} {
    puts "FAIL abstract: $out holds no macro $level"
    exit 1
}
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "size %.3f x %.3f um" [um [$master getWidth]] [um [$master getHeight]]]

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports [$bterm getName]
    } else {
        lappend signal_ports [$bterm getName]
    }
}
set signal_pins {}
set supply_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    } else {
        lappend signal_pins [$mterm getName]
    }
}
verdict [expr {[lsort $signal_pins] eq [lsort $signal_ports]}] \
    "[llength $signal_pins] signal pins for the [llength $signal_ports] signal ports of the routed $level"
verdict [expr {[lsort $supply_pins] eq [lsort $supply_ports] && [lsort -unique $supply_layers] eq [list $supply_layer]}] \
    "supply pins [lsort $supply_pins] on [lsort -unique $supply_layers]"

set obstructed {}
set outside 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
        lappend obstructed [$layer getName]
    }
    if {$level eq "parakeet_mlse" && ([$box xMin] != [$die xMin] || [$box yMin] != [$die yMin] ||
        [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax])} {
        incr outside
    }
}
set obstructed [lsort -unique $obstructed]
verdict [expr {$obstructed eq [lsort $occupied]}] "obstructions on [lsort -dictionary $obstructed], expected\
    [lindex $occupied 0] to [lindex $occupied end]"
if {$level eq "parakeet_mlse"} {
    verdict [expr {$outside == 0}] "every obstruction covers the outline"
}

if {$failures} {
    puts "abstract: FAIL, $failures checks"
    exit 1
}
puts "abstract: PASS, $out"
