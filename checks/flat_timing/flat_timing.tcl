set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC)
set netlists $::env(NETLISTS)
set parasitics $::env(PARASITICS)
set report_file $::env(REPORT)
set block_clocks [expr {[info exists ::env(BLOCK_CLOCKS)] ? $::env(BLOCK_CLOCKS) : ""}]
set setup_floor [expr {[info exists ::env(SETUP_FLOOR)] ? $::env(SETUP_FLOOR) : 0.0}]
set name "flat $design $corner $mode"

set ::env(LEVEL) $design
source flow/settings.tcl

source checks/sta_session.tcl

proc ps {seconds} {
    if {$seconds eq ""} {
        return none
    }
    return [format %+.1f [sta::time_sta_ui $seconds]]
}

# inputs
set liberty [concat [liberty_files $corner] [lmap macro [concat $slice_macros $top_macros] {
    string cat $platform/lib/NLDM/$macro.lib
}]]
set spef_pairs [spef_pairs $parasitics]
require_files [concat $liberty $netlists [lmap pair $spef_pairs {lindex $pair 1}] $sdc_file]

# The kit's clock gates have a conditional clock-to-GCLK arc (ENA + !ENA*SE) for the falling edge
# only. With scan_en held at 1 the timer takes that arc in place of the unconditional pair, so no
# gated clock rises and every register behind a gate goes unclocked in scan_shift. The condition is
# dropped from a copy of each SEQ library, which is read in place of the kit's.
proc without_gate_condition {path} {
    set file [open $path rb]
    if {[file extension $path] eq ".gz"} {
        zlib push gunzip $file
    }
    set text [read $file]
    close $file
    set gates [regexp -all {\n\s*cell \(ICG} $text]
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {$count != $gates} {
        stop 1 "[file tail $path]: $count clock gate arcs changed for $gates clock gates"
    }
    set copy [file rootname $::report_file].[file rootname [file tail [regsub {\.gz$} $path {}]]].lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    return $copy
}

# libraries
# the kit's SIMPLE libraries carry timing groups on output pins, which the flow ignores as well
suppress_msg 1212
foreach path $liberty {
    if {[string match *_SEQ_* [file tail $path]]} {
        set copy [without_gate_condition $path]
        checked {read_liberty $copy}
        file delete $copy
    } else {
        checked {read_liberty $path}
    }
}

set physical [read_netlists $design $netlists]
set top_instance [sta::top_instance]
set blocks [get_cells -quiet -filter is_hierarchical==1 *]
# parasitics
read_parasitics $spef_pairs

# constraints
# The SDC places the port budgets at the mean clock arrival of the registers. Sign-off counts only
# the top's own registers there, because a block is a macro to it. Each block's clock is therefore
# held at 0 inside the block while the SDC is read, and so is the clock pin of every SRAM. A
# set_disable_timing would do the same, but sta then doubles the wire load of some nets when the
# parasitics are read again.
set cut {}
foreach block $blocks {
    foreach port $block_clocks {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $block]/$port]] {
            if {[get_property $pin direction] eq "input"} {
                lappend cut $pin
            }
        }
    }
}
if {[llength $blocks] && ![llength $cut]} {
    stop 1 "no clock pin named $block_clocks inside the blocks"
}
set macros [concat $slice_macros $top_macros]
foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
        lappend cut $pin
    }
}
if {[llength $cut]} {
    set_case_analysis 0 $cut
}
set ::clock_tree_built 1
checked {read_sdc $sdc_file}
if {[llength $cut]} {
    unset_case_analysis $cut
}
foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    if {[[$pin instance] parent] ne $top_instance} {
        problem "port budgets count from [get_full_name $pin], a register inside a block"
    }
}
set_propagated_clock [all_clocks]

# the SRAM views are typical only. The top's SDC derates its own SRAMs by 10% but leaves the slice's
# survivor SRAMs to the slice's SDC, which the flat run does not read.
foreach macro $macros {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
        set_timing_derate -early -cell_delay 0.90 $cells
        set_timing_derate -late -cell_delay 1.10 $cells
    }
}

# loads set by the SDC after the parasitics are timed wrongly until these are read again
read_parasitics $spef_pairs

# checks
# A driver whose net has no load (an unused input port, a dummy load of the clock tree) has no
# parasitics and needs none.
proc loads {name} {
    # a port's net has the port's name
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin] || [$pin net] eq "NULL"} {
            return 0
        }
        set net [$pin net]
    }
    if {![llength $net]} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]]
        + [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    problem "no parasitic annotation report"
}
set unannotated {}
set partial {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
        set section [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {$section eq "none" && [regexp {^ (\S+)$} $line -> driver]} {
        if {[loads $driver]} {
            lappend unannotated $driver
        } else {
            incr unloaded
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
        lappend partial $driver
    }
}
if {[llength $unannotated]} {
    problem "[llength $unannotated] drivers with loads but no parasitics, e.g. [lindex $unannotated 0]"
}
if {[llength $partial]} {
    problem "[llength $partial] drivers with partially annotated nets, e.g. [lindex $partial 0]"
}

sta::redirect_string_begin
set clean [check_setup -verbose]
set setup_text [sta::redirect_string_end]
foreach line [split $setup_text \n] {
    if {[regexp {^\S} $line] && ![expected $line]} {
        problem "check_setup: [regsub {^Warning: } $line {}]"
    }
}
if {!$clean && ![string length [string trim $setup_text]]} {
    problem "check_setup is not clean"
}

# slack by path group: the clocks, then recovery and removal, clock gates and set_max_delay
set rows {}
set worst [dict create max {} min {}]
set total [dict create max 0.0 min 0.0]
set failing [dict create max 0 min 0]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set row [list $group]
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -path_group [list $group]]
        if {![llength $ends]} {
            lappend row - - -
            continue
        }
        set slack [[lindex $ends 0] slack]
        set tns 0.0
        set count 0
        foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0] {
            if {[$end slack] < 0} {
                set tns [expr {$tns + [$end slack]}]
                incr count
            }
        }
        lappend row [ps $slack] [format %.1f [sta::time_sta_ui $tns]] $count
        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
            dict set worst $delay $slack
        }
        dict set total $delay [expr {[dict get $total $delay] + $tns}]
        dict incr failing $delay $count
    }
    lappend rows $row
}
foreach delay {max min} {
    if {[dict get $worst $delay] eq ""} {
        problem "no [expr {$delay eq "max" ? "setup" : "hold"}] path is timed"
    } elseif {[dict get $failing $delay]} {
        problem "[dict get $failing $delay] [expr {$delay eq "max" ? "setup" : "hold"}] endpoints fail"
    }
}
if {[dict get $worst max] ne "" && [sta::time_sta_ui [dict get $worst max]] < $setup_floor} {
    problem "setup WNS [ps [dict get $worst max]] ps is under the floor of $setup_floor ps"
}

# slack by port group, from its input ports and to its output ports. The figures are reported only and
# take no part in the verdict. Scan ports are timed in scan_shift, the other groups in func.
proc port_worst {inputs outputs delay} {
    set worst {}
    set port -
    foreach {key ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} {
            continue
        }
        foreach end [find_timing_paths $key $ports -path_delay $delay] {
            if {$worst eq "" || [$end slack] < $worst} {
                set worst [$end slack]
                set pin [get_property $end [expr {$key eq "-from" ? "startpoint" : "endpoint"}]]
                set port [get_full_name $pin]
            }
        }
    }
    return [list [ps $worst] $port]
}

set groups $port_groups
if {$mode eq "scan_shift"} {
    set groups {scan {scan_in* scan_out*}}
}
set port_rows {}
foreach {group patterns} $groups {
    set inputs [get_ports -quiet -filter direction==input $patterns]
    set outputs [get_ports -quiet -filter direction==output $patterns]
    lappend port_rows [list $group [llength $inputs] [llength $outputs] \
        {*}[port_worst $inputs $outputs max] {*}[port_worst $inputs $outputs min]]
}

# report
set report [open $report_file w]
puts $report "$name"
puts $report ""
puts $report "sdc        $sdc_file"
foreach path $netlists {
    puts $report "netlist    $path"
}
foreach pair $spef_pairs {
    puts $report [format "spef       %s%s" [lindex $pair 1] [expr {[lindex $pair 0] eq "" ? "" : " at [lindex $pair 0]"}]]
}
puts $report "libraries  [llength $liberty] for $corner"
puts $report "blocks     [llength $blocks] linked as netlists"
puts $report "physical   $physical cells without pins or Liberty (taps, fillers)"
puts $report "cut        [llength $cut] clock pins of blocks and SRAMs held at 0 while the SDC was read"
puts $report ""
puts $report [format "%-14s %10s %10s %7s %10s %10s %7s" "path group" "setup WNS" "TNS" "failing" "hold WNS" "TNS" "failing"]
foreach row $rows {
    puts $report [format "%-14s %10s %10s %7s %10s %10s %7s" {*}$row]
}
puts $report ""
puts $report "parasitics: [llength $unannotated] unannotated and [llength $partial] partially annotated nets, $unloaded drivers without load"
foreach driver [lrange [concat $unannotated $partial] 0 19] {
    puts $report "  $driver"
}
puts $report ""
puts $report "check_setup: [expr {$clean ? "clean" : "not clean"}]"
if {!$clean} {
    puts $report [string trim $setup_text]
}
puts $report ""
puts $report "port groups in $mode at $corner, worst slack from the inputs and to the outputs"
puts $report [format "%-12s %7s %7s %10s %-20s %10s %-20s" "group" "inputs" "outputs" "setup WNS" "at" "hold WNS" "at"]
foreach row $port_rows {
    puts $report [format "%-12s %7s %7s %10s %-20s %10s %-20s" {*}$row]
}
puts $report ""
close $report

sta::redirect_file_append_begin $report_file
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set latency {}
    foreach side {min max} {
        set time {}
        dict for {path_key seconds} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $path_key 0] eq $clock && [lindex $path_key 2] eq "rise"} {
                set time $seconds
            }
        }
        lappend latency [ps $time]
    }
    sta::report_line "port budgets of $clock against $pin, latency early [lindex $latency 0] late [lindex $latency 1] ps"
}
sta::report_line ""
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1
sta::redirect_file_end

set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
set summary [format "%s setup WNS %s ps TNS %s ps %d failing, hold WNS %s ps TNS %s ps %d failing: %s" $name \
    [ps [dict get $worst max]] [format %.1f [sta::time_sta_ui [dict get $total max]]] [dict get $failing max] \
    [ps [dict get $worst min]] [format %.1f [sta::time_sta_ui [dict get $total min]]] [dict get $failing min] $verdict]
puts $summary
set report [open $report_file a]
puts $report ""
puts $report $summary
close $report
if {[llength $problems]} {
    exit 1
}
