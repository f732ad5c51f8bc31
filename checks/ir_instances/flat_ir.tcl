read_db $::env(FLAT_ODB)
source $::env(INPUTS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    error "no net $net_name in the flat model"
}

# layer resistances and supplies as in the top's sign-off run
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}
foreach supply [$block getNets] {
    switch [$supply getSigType] {
        POWER { set_pdnsim_net_voltage -net [$supply getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$supply getName] -voltage 0 }
    }
}

# instance power, summed by slice instance and for the top's own cells
set given {}
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        continue
    }
    set power [dict get $watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set slash [string first / $name]
    set group [expr {$slash > 0 ? [string range $name 0 [expr {$slash - 1}]] : "strip"}]
    dict set given $group [expr {[dict exists $given $group] ? [dict get $given $group] + $power : $power}]
    incr found
}
dict for {group power} $given {
    puts [format "POWER %s %.9e" $group $power]
}
puts "POWERED $found of [dict size $watts]"

# The solver holds every pin shape of the net at the supply. The top's pins (its M9 straps) are turned
# into plain wires, so that the net is fed only at the bump boxes of the top's sign-off run.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net bump_feed]
}
set pin [odb::dbBPin_create $port]
foreach source $sources {
    lassign $source layer x1 y1 x2 y2
    odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
$pin setPlacementStatus FIRM
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            puts "SOURCE [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}

analyze_power_grid -net $net_name -voltage_file $::env(STEM).voltage.csv
puts "SOLVED $net_name"
