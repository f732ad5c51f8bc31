read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
if {[$slice_block getDbUnitsPerMicron] != [$block getDbUnitsPerMicron]} {
    error "the slice has [$slice_block getDbUnitsPerMicron] units a micron, the top [$block getDbUnitsPerMicron]"
}

# mirror signs of the orientations in use. A slice or cell turned by 90 degrees stops the model.
set signs {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}}
proc signs_of {orient} {
    if {![dict exists $::signs $orient]} {
        error "orientation $orient is not handled"
    }
    return [dict get $::signs $orient]
}

proc box_list {boxes} {
    lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

proc mirrored {boxes sx sy} {
    lsort [lmap box $boxes {
        lassign $box layer x1 y1 x2 y2
        list $layer [expr {min($sx * $x1, $sx * $x2)}] [expr {min($sy * $y1, $sy * $y2)}] \
            [expr {max($sx * $x1, $sx * $x2)}] [expr {max($sy * $y1, $sy * $y2)}]
    }]
}

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {![llength $slices]} {
    error "the top has no instance of $::env(SLICE_MASTER)"
}
set used_signs {}
foreach slice $slices {
    lappend used_signs [signs_of [$slice getOrient]]
}

# masters of the slice's cells, which must match the top's libraries
set masters {}
foreach inst [$slice_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $masters $name]} {
        continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "master $name of the slice is in no library of the top"
    }
    set slice_master [$inst getMaster]
    if {[$master getWidth] != [$slice_master getWidth] || [$master getHeight] != [$slice_master getHeight]} {
        error "master $name differs in size between the slice and the top"
    }
    foreach net {VDD VSS} {
        set mine [$master findMTerm $net]
        set theirs [$slice_master findMTerm $net]
        if {($mine eq "NULL") != ($theirs eq "NULL")} {
            error "master $name has a $net pin at one level only"
        }
        if {$mine ne "NULL"} {
            set shapes [lmap term [list $mine $theirs] {
                box_list [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
            }]
            if {[lindex $shapes 0] ne [lindex $shapes 1]} {
                error "master $name has other $net pin shapes in the slice than in the top"
            }
        }
    }
    dict set masters $name $master
}

# vias of the slice's wiring, reused where the top has the same one
set vias {}
foreach via [$slice_block getVias] {
    set shapes [box_list [$via getBoxes]]
    foreach pair $used_signs {
        if {[mirrored $shapes {*}$pair] ne $shapes} {
            error "via [$via getName] is not symmetric under the slices' orientations"
        }
    }
    set mine [$block findVia [$via getName]]
    if {$mine eq "NULL" || [box_list [$mine getBoxes]] ne $shapes} {
        set mine [odb::dbVia_create $block "slice_[$via getName]"]
        if {[$via hasParams]} {
            $mine setViaParams [$via getViaParams]
        } else {
            foreach box $shapes {
                lassign $box layer x1 y1 x2 y2
                odb::dbBox_create $mine [$tech findLayer $layer] $x1 $y1 $x2 $y2
            }
        }
        if {[box_list [$mine getBoxes]] ne $shapes} {
            error "via [$via getName] could not be copied"
        }
    }
    dict set vias [$via getName] $mine
}
set tech_vias {}

foreach slice $slices {
    set prefix "[$slice getName]/"
    lassign [$slice getOrigin] ox oy
    lassign [signs_of [$slice getOrient]] sx sy
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            error "top instance [$inst getName] already carries the prefix $prefix"
        }
    }

    # cells
    set copies {}
    set count 0
    foreach inst [$slice_block getInsts] {
        set copy [odb::dbInst_create $block [dict get $masters [[$inst getMaster] getName]] "$prefix[$inst getName]"]
        if {$copy eq "NULL"} {
            error "cannot create $prefix[$inst getName]"
        }
        lassign [signs_of [$inst getOrient]] cx cy
        lassign [$inst getOrigin] x y
        set turned [list [expr {$sx * $cx}] [expr {$sy * $cy}]]
        $copy setOrient [dict get {{1 1} R0 {1 -1} MX {-1 1} MY {-1 -1} R180} $turned]
        $copy setOrigin [expr {$ox + $sx * $x}] [expr {$oy + $sy * $y}]
        $copy setPlacementStatus FIRM
        dict set copies [$inst getId] $copy
        incr count
    }

    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set own [$slice_block findNet $name]
        if {$net eq "NULL" || $own eq "NULL"} {
            error "net $name is missing at the top or in the slice"
        }

        # supply pins of the cells
        set pins 0
        foreach iterm [$own getITerms] {
            set copy [[dict get $copies [[$iterm getInst] getId]] findITerm [[$iterm getMTerm] getName]]
            $copy connect $net
            incr pins
        }

        # special wiring, and the pin shapes that no wire covers
        set wire [odb::dbSWire_create $net ROUTED]
        set wires 0
        set cuts 0
        set covered {}
        foreach swire [$own getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set x [expr {$ox + $sx * $x}]
                    set y [expr {$oy + $sy * $y}]
                    if {[$box getTechVia] ne "NULL"} {
                        set via [$box getTechVia]
                        if {![dict exists $tech_vias [$via getName]]} {
                            set shapes [box_list [$via getBoxes]]
                            foreach pair $used_signs {
                                if {[mirrored $shapes {*}$pair] ne $shapes} {
                                    error "via [$via getName] is not symmetric under the slices' orientations"
                                }
                            }
                            dict set tech_vias [$via getName] [$tech findVia [$via getName]]
                        }
                        odb::dbSBox_create $wire [dict get $tech_vias [$via getName]] $x $y [$box getWireShapeType]
                    } else {
                        set via [dict get $vias [[$box getBlockVia] getName]]
                        odb::dbSBox_create $wire $via $x $y [$box getWireShapeType]
                    }
                    incr cuts
                } else {
                    set layer [$box getTechLayer]
                    set x1 [expr {$ox + $sx * [$box xMin]}]
                    set x2 [expr {$ox + $sx * [$box xMax]}]
                    set y1 [expr {$oy + $sy * [$box yMin]}]
                    set y2 [expr {$oy + $sy * [$box yMax]}]
                    odb::dbSBox_create $wire [$tech findLayer [$layer getName]] \
                        [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] \
                        [$box getWireShapeType]
                    dict set covered [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
                    incr wires
                }
            }
        }
        set pin_shapes 0
        foreach port [$own getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [box_list [$pin getBoxes]] {
                    incr pin_shapes
                    if {[dict exists $covered $box]} {
                        continue
                    }
                    lassign $box layer x1 y1 x2 y2
                    set x1 [expr {$ox + $sx * $x1}]
                    set x2 [expr {$ox + $sx * $x2}]
                    set y1 [expr {$oy + $sy * $y1}]
                    set y2 [expr {$oy + $sy * $y2}]
                    odb::dbSBox_create $wire [$tech findLayer $layer] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] STRIPE
                    incr wires
                }
            }
        }
        puts "INSERTED [$slice getName] $name cells $count pins $pins wires $wires vias $cuts pin_shapes $pin_shapes"
    }

    set box [$slice getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    puts "SLICE [$slice getName] [$slice getOrient] $corners cells $count of [llength [$slice_block getInsts]]"
    odb::dbInst_destroy $slice
}

write_db $::env(FLAT_ODB)
puts "FLAT [llength [$block getInsts]] instances"
