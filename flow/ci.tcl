source flow/settings.tcl
load_checkpoint $scan_db
set block [ord::get_db_block]
set failures {}

# constraints: every name must match
foreach warning [read_constraints $sdc] {
    lappend failures "constraint: $warning"
}

# every endpoint constrained, every input and output with a delay
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    lappend failures "check_setup: [lindex $error 0] [lrange $error 1 5]"
}

# macros fixed, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [dbu 0.001]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# supplies: every supply pin on its net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 5} {
    lappend failures "[expr {$open_pins - 5}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CI FAIL: $failure"
    }
    error "[llength $failures] CI checks failed before placement"
}

# global placement
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -routability_driven -density $place_density
write_db $build/ci_global_place.odb

estimate_parasitics -placement
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    lappend failures "after placement: [lindex $error 0]"
}
report_worst_slack -max -digits 1
report_tns -digits 1
if {[llength $failures]} {
    foreach failure $failures {
        puts "CI FAIL: $failure"
    }
    error "[llength $failures] CI checks failed after global placement"
}
puts "CI PASS: constraints, endpoints, macros and supplies clean; $level globally placed"
