# Procedures shared by the checks that time the design in sta. The script that sources this sets name,
# the label of its log lines.

set problems {}

proc problem {text} {
    lappend ::problems $text
    puts "$::name: $text"
}

proc stop {status text} {
    puts "$::name: $text"
    puts "$::name: FAIL"
    exit $status
}

# ctrl_clk is divided from clk outside the block and enters on a port of its own, so no path joins
# the two ports. sta reports that for a generated clock on an input port, whose edges then count
# from that port.
proc expected {line} {
    if {[regexp {^Warning 1062: .*generated clock \S+ source pin (\S+) missing paths} $line -> pin]} {
        return [llength [get_ports -quiet -filter direction==input $pin]]
    }
    return 0
}

# Runs a command with its messages captured, so that every warning or error that it gives
# counts as a problem. The messages are echoed to the log.
proc checked {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result options]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        stop 1 "[lindex [split $result \n] 0]"
    }
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line] && ![expected $line]} {
            problem $line
        }
    }
    return $result
}

# Parasitics are given as PATH for the top or INSTANCE=PATH for a block. A block's SPEF is joined to the
# top's at the block's pins, and only if the top's comes first: read after a block's, the top's SPEF
# takes back every net that crosses the block's boundary.
proc spef_pairs {entries} {
    set pairs {}
    foreach entry $entries {
        if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
            lappend pairs [list $instance $path]
        } else {
            lappend pairs [list {} $entry]
        }
    }
    if {![llength $pairs]} {
        stop 2 "no parasitics given"
    }
    return [lsort -index 0 $pairs]
}

proc require_files {paths} {
    foreach path $paths {
        if {![file readable $path]} {
            stop 2 "missing $path"
        }
    }
}

proc read_parasitics {pairs} {
    foreach pair $pairs {
        lassign $pair instance path
        if {$instance eq ""} {
            checked {read_spef $path}
        } else {
            checked {read_spef -path $instance $path}
        }
    }
}

# Physical cells (taps and fillers) have no Liberty and link as black boxes, which is harmless only where
# the black box has no pins. Returns the count of such cells.
proc read_netlists {design netlists} {
    foreach path $netlists {
        checked {read_verilog $path}
    }
    sta::redirect_string_begin
    set linked [link_design $design]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line] && ![regexp {^Warning 198: .* module \S+ not found} $line]} {
            problem $line
        }
    }
    if {!$linked} {
        stop 1 "$design does not link"
    }
    set unlinked {}
    set physical 0
    foreach instance [get_cells -quiet -hierarchical -filter is_hierarchical==0 *] {
        if {[$instance liberty_cell] ne "NULL"} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $instance]]} {
            lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
        } else {
            incr physical
        }
    }
    if {[llength $unlinked]} {
        stop 1 "[llength $unlinked] instances with pins are neither a Liberty cell nor a module, e.g. [lindex $unlinked 0]"
    }
    return $physical
}
