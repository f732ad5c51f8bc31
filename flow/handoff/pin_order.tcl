source flow/settings.tcl
if {[info exists ::env(PINS)]} {
    set pins $::env(PINS)
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff/pin_order.tsv"}]
read_db $final_db
set block [ord::get_db_block]
set die [$block getDieArea]

# interface groups, one a section of the pins file
set groups {samples samples samples samples samples samples samples samples handshakes decisions
    {clocks and resets} control test}
set order {}
set group_of [dict create]
set section 0
set in_section 0
set file [open $pins]
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
        if {$in_section} {
            incr section
        }
        set in_section 0
        continue
    }
    set in_section 1
    lappend order $name
    dict set group_of $name [lindex $groups $section]
}
close $file
set sections [expr {$section + $in_section}]
if {$sections != [llength $groups]} {
    puts "FAIL pin order: $pins has $sections sections, expected [llength $groups] (eight sample lanes, then\
        handshakes, decisions, clocks and resets, control, test)"
    exit 1
}

# pins of the routed block, west to east
set failures 0
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        puts "FAIL pin order: $name has [llength $boxes] shapes, expected one"
        incr failures
        continue
    }
    set box [lindex $boxes 0]
    if {[$box yMin] != [$die yMin]} {
        puts [format "FAIL pin order: %s is off the south edge, at y %.3f um" $name [um [$box yMin]]]
        incr failures
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend placed [list $x $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
}
set placed [lsort -integer -index 0 $placed]

file mkdir [file dirname $out]
set file [open $out w]
puts $file "pin\tdirection\tlayer\tx_um\tgroup"
foreach entry $placed {
    lassign $entry x name direction layer
    set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : ""}]
    puts $file [format "%s\t%s\t%s\t%.3f\t%s" $name $direction $layer [um $x] $group]
}
close $file
puts "pin order: [llength $placed] pins written to $out"

# comparison with the pins file
set actual [lmap entry $placed { lindex $entry 1 }]
foreach name $order {
    if {$name ni $actual} {
        puts "FAIL pin order: $name ([dict get $group_of $name]) is in $pins but not a pin of the routed block"
        incr failures
    }
}
foreach name $actual {
    if {$name ni $order} {
        puts "FAIL pin order: $name is a pin of the routed block but not in $pins"
        incr failures
    }
}
set routed_common [lmap name $actual { expr {$name in $order ? $name : [continue]} }]
set listed_common [lmap name $order { expr {$name in $actual ? $name : [continue]} }]
for {set position 0} {$position < [llength $routed_common]} {incr position} {
    if {[lindex $routed_common $position] ne [lindex $listed_common $position]} {
        puts "FAIL pin order: position $position from the west holds [lindex $routed_common $position],\
            $pins names [lindex $listed_common $position]"
        incr failures
    }
}

if {$failures} {
    puts "pin order: FAIL, $failures differences from $pins"
    exit 1
}
puts "pin order: PASS, [llength $actual] pins in the order of $pins"
