set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set netlists $::env(NETLISTS)
set parasitics $::env(PARASITICS)
set sinks_file $::env(SINKS)
set block_clocks [expr {[info exists ::env(BLOCK_CLOCKS)] ? $::env(BLOCK_CLOCKS) : ""}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : ""}]
set slews_file [expr {[info exists ::env(SIGNAL_SLEWS)] ? $::env(SIGNAL_SLEWS) : ""}]
set name "clock tree $design $corner"

set ::env(LEVEL) $design
source flow/settings.tcl

source checks/sta_session.tcl

# inputs
set macros [concat $slice_macros $top_macros]
set liberty [concat [liberty_files $corner] [lmap macro $macros {string cat $platform/lib/NLDM/$macro.lib}] $views]
set spef_pairs [spef_pairs $parasitics]
require_files [concat $liberty $netlists [lmap pair $spef_pairs {lindex $pair 1}] $sdc_file]

# libraries and netlists
suppress_msg 1212
foreach path $liberty {
    checked {read_liberty $path}
}
read_netlists $design $netlists

# constraints and parasitics
# The SDC is read before the parasitics, because sta times a load set after them wrongly until they are read
# again. Without clock_tree_built the port budgets count from the ideal clock edge, which moves no arrival.
checked {read_sdc $sdc_file}
set_propagated_clock [all_clocks]
read_parasitics $spef_pairs

# annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    problem "no parasitic annotation report"
}
set unannotated 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        # a port's net has the port's name
        if {[llength [get_ports -quiet $driver]]} {
            set net [get_nets -quiet $driver]
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        }
        set loads 0
        if {[llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]]
                + [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
        }
        if {$section eq "partial" || $loads} {
            incr unannotated
            if {$unannotated <= 5} {
                problem "$driver: net without full parasitics"
            }
        }
    }
}
if {$unannotated} {
    problem "$unannotated drivers with loads lack parasitics"
}

# units
set time_unit [sta::unit_scale_abbrev_suffix time]
if {$time_unit ne "ps"} {
    stop 1 "times are reported in $time_unit, the sink and slew files take ps"
}

# sinks
sta::find_timing 1

proc block_of {pin} {
    set parent [[$pin instance] parent]
    if {$parent eq [sta::top_instance]} {
        return $::design
    }
    while {[$parent parent] ne [sta::top_instance]} {
        set parent [$parent parent]
    }
    return [get_full_name $parent]
}

# The rising edge at the pin is taken, with its latency from the clock's rising edge at the port. A falling
# arrival past half the period would mean an inverted branch, which the tree must not have.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return {}
    }
    return [list $early $late]
}

# port registers
# Ports without a delay and ports held by case analysis start or end no timed path. The reset pins' paths
# stand under set_max_delay -ignore_clock_latency, which leaves the clock latency out, so they are passed over.
set port_cells {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000] {
    if {[$end is_check] && ![$end is_path_delay]} {
        dict set port_cells [get_full_name [[[$end target_clk_path] pin] instance]] 1
    }
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay]} {
        lappend outputs [$end pin]
    }
}
if {![dict size $port_cells] || ![llength $outputs]} {
    stop 1 "[dict size $port_cells] registers end a path from an input port, [llength $outputs] output ports have a delay"
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set port_cells [get_full_name [$pin instance]] 1
}

# all_registers leaves out the clock gates, and a block read as its timing view may have no register
set rows {}
set unclocked {}
set extra {}
foreach gate [get_cells -quiet -hierarchical -filter ref_name=~ICG* *] {
    lappend extra {*}[get_pins -quiet -of_objects $gate -filter lib_pin_name==CLK]
}
foreach block [get_cells -quiet -filter is_hierarchical==0 *] {
    if {[get_property $block ref_name] in $blackboxes} {
        foreach port $block_clocks {
            lappend extra {*}[get_pins -quiet -of_objects $block -filter lib_pin_name==$port]
        }
    }
}
foreach pin [lsort -unique [concat [all_registers -clock_pins] $extra]] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macros} {
        set kind sram
    } elseif {[string match ICG* $cell]} {
        set kind clock_gate
    } elseif {$cell in $blackboxes} {
        set kind block_pin
    } else {
        set kind register
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    set times [arrival $pin]
    if {![llength $times]} {
        lappend unclocked "[get_full_name $pin] (no arrival)"
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        lappend unclocked "[get_full_name $pin] (no slew)"
        continue
    }
    set port [expr {$kind eq "register" && [dict exists $port_cells [get_full_name [$pin instance]]]}]
    lappend rows [list $kind [get_full_name $clocks] [block_of $pin] [get_full_name $pin] $cell {*}$times $slew $port]
}
if {[llength $unclocked]} {
    problem "[llength $unclocked] clock pins without exactly one clock, e.g. [lindex $unclocked 0]"
}

# A block's clock pin in the flat design is a hierarchical pin, which has no arrival of its own, so the
# first cells behind it are taken. The pin itself is timed with the block's view.
set roots {}
foreach block [get_cells -quiet -filter is_hierarchical==1 *] {
    foreach port $block_clocks {
        set net [get_nets -quiet [get_full_name $block]/$port]
        foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
            if {[[$pin instance] is_leaf]} {
                lappend roots $pin
            }
        }
    }
}
foreach pin $roots {
    set clocks [get_property $pin clocks]
    set times [arrival $pin]
    set slew [get_property $pin slew_max]
    if {[llength $clocks] != 1 || ![llength $times] || $slew eq ""} {
        problem "[get_full_name $pin]: no clock arrival"
        continue
    }
    lappend rows [list root [get_full_name $clocks] [block_of $pin] [get_full_name $pin] \
        [get_property [$pin instance] ref_name] {*}$times $slew 0]
}

set half_period {}
foreach clock [all_clocks] {
    dict set half_period [get_full_name $clock] [expr {[get_property $clock period] / 2.0}]
}
set inverted 0
foreach row $rows {
    if {[lindex $row 6] >= [dict get $half_period [lindex $row 1]]} {
        incr inverted
    }
}
if {$inverted} {
    problem "$inverted sinks rise more than half a period after their clock, as if on an inverted branch"
}

set file [open $sinks_file w]
puts $file "kind,clock,block,pin,cell,early_ps,late_ps,slew_ps,port"
foreach row [lsort -dictionary -index 3 $rows] {
    lassign $row kind clock block pin cell early late slew port
    set pin [string map {\\ {}} $pin]
    puts $file [join [list $kind $clock $block $pin $cell [format %.2f $early] [format %.2f $late] \
        [format %.3f $slew] $port] ,]
}
close $file

set counts {}
foreach row $rows {
    dict incr counts "[lindex $row 2] [lindex $row 0] [lindex $row 1]"
}
dict for {key count} $counts {
    puts "$name: $key $count"
}
set port_registers [llength [lsearch -all -exact -index 8 $rows 1]]
puts "$name: [llength $outputs] output ports with a delay, $port_registers port registers"

# signal slews
# Pins without a max_transition limit, such as those of the slice's timing view, are not checked and are
# left out, as the slew check leaves them out.
if {$slews_file ne ""} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 10000000 -no_line_splits
    set text [sta::redirect_string_end]
    set slews {}
    set unparsed {}
    set table 0
    foreach line [split $text \n] {
        if {[regexp {^-+$} $line]} {
            set table 1
        } elseif {!$table || $line eq ""} {
            continue
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit slew]} {
            lappend slews [list [string map {\\ {}} $pin] $limit $slew]
        } else {
            lappend unparsed $line
        }
    }
    if {[llength $unparsed]} {
        problem "[llength $unparsed] unparsed lines in the slew report, e.g. [lindex $unparsed 0]"
    }
    if {![llength $slews]} {
        problem "no pin with a slew limit"
    }
    set slews [lsort -real -decreasing -index 2 $slews]
    set file [open $slews_file w]
    puts $file "pin,limit_ps,slew_ps"
    foreach row $slews {
        puts $file [join $row ,]
    }
    close $file
    puts "$name: [llength $slews] pins with a slew limit, worst [lindex $slews 0 0] [lindex $slews 0 2] ps"
}

if {[llength $problems]} {
    stop 1 [lindex $problems end]
}
puts "$name: [llength $rows] sinks written"
