source flow/settings.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$build/${level}_$corner.lib"}]
set min_model [expr {[info exists ::env(MIN_MODEL)] ? $::env(MIN_MODEL) : "[file rootname $model]_min.lib"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : $sdc}]
set out $::env(OUT)
file mkdir $out
foreach path [list $model $min_model $sdc_file] {
    if {![file readable $path]} {
        puts "model $level $corner: missing $path"
        exit 1
    }
}

# libraries
# the standard cells only give the SDC its driving cell
foreach path [lsearch -all -inline [liberty_files $corner] *INVBUF*] {
    read_liberty $path
}
# the model for late paths and its early twin for the early ones, as the chip reads them
read_liberty -max $model
read_liberty -min $min_model

# the model's cell alone, each pin on a top port of its own name
set ports {}
set declarations {}
set pins [[get_lib_cells [file rootname [file tail $model]]/$level] liberty_port_iterator]
while {[$pins has_next]} {
    set port [$pins next]
    set range ""
    if {[$port is_bus]} {
        regexp {\[\d+:\d+\]$} [$port bus_name] range
    }
    lappend ports [get_name $port]
    lappend declarations "    [get_property $port direction] $range [get_name $port];"
}
$pins finish
set wrapper $out/${level}_model.v
set file [open $wrapper w]
puts $file "module ${level}_model ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "    $level u_model ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design ${level}_model

# clock insertion carried by the model, in ps, as {pin {min|max {rise fall}}}
proc clock_tree_paths {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set found {}
    set pin ""
    set type ""
    set table ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        }
        regexp {timing_type : (\w+)} $line -> type
        regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> table
        if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value]} {
            dict set found $pin $side $table $value
        }
    }
    return $found
}
set insertion [clock_tree_paths $model]

# constraints
# Port delays count from the arrival at the model's clock pin plus its clock insertion, the min clock tree
# path for -min and the max for -max, as the flat run's count from the early and late arrival at the register
# nearest the mean. The model's clock pins are its only registers, so at_mean_arrival refers to them.
foreach clock {clk ctrl_clk} {
    if {![dict exists $insertion $clock min rise] || ![dict exists $insertion $clock max rise]} {
        puts "model $level $corner: $clock carries no clock tree path in $model"
        exit 1
    }
}
namespace eval ::model_ports {}
foreach {command sign} {set_input_delay_cmd 1 set_output_delay_cmd -1} {
    rename ::sta::$command ::model_ports::$command
    proc ::sta::$command {pin edge clock clock_edge reference source network side add delay} [string map \
            [list COMMAND $command SIGN $sign] {
        set name [expr {$clock eq "NULL" ? "" : [::sta::get_full_name [lindex [$clock sources] 0]]}]
        if {![dict exists $::insertion $name]} {
            ::model_ports::COMMAND $pin $edge $clock $clock_edge $reference $source $network $side $add $delay
            return
        }
        foreach part [expr {$side eq "min_max" ? {min max} : $side}] {
            set shift [::sta::time_ui_sta [dict get $::insertion $name $part rise]]
            ::model_ports::COMMAND $pin $edge $clock $clock_edge $reference $source $network $part $add \
                [expr {$delay + SIGN * $shift}]
        }
    }]
}
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^(Warning|Error)}]
set_propagated_clock [all_clocks]

# slack by port group
proc ps {seconds} {
    if {$seconds eq ""} {
        return none
    }
    return [format %+.1f [sta::time_sta_ui $seconds]]
}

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
                set port [get_full_name [get_property $end [expr {$key eq "-from" ? "startpoint" : "endpoint"}]]]
            }
        }
    }
    return [list [ps $worst] $port]
}

# scan ports are timed in scan_shift, the other groups in func, as in the flat run
set groups $port_groups
if {$mode eq "scan_shift"} {
    set groups {scan {scan_in* scan_out*}}
}
set rows {}
foreach {group patterns} $groups {
    set inputs [get_ports -quiet -filter direction==input $patterns]
    set outputs [get_ports -quiet -filter direction==output $patterns]
    lappend rows [list $group [llength $inputs] [llength $outputs] \
        {*}[port_worst $inputs $outputs max] {*}[port_worst $inputs $outputs min]]
}

# report
set report [open $out/${corner}_$mode.rpt w]
puts $report "model $level $corner $mode"
puts $report ""
puts $report "model      $model"
puts $report "early      $min_model"
puts $report "sdc        $sdc_file"
foreach line $sdc_messages {
    puts $report "           $line"
}
puts $report ""
puts $report "clock insertion in the model, ps"
puts $report [format "%-10s %-5s %10s %10s" "pin" "edge" "min" "max"]
foreach clock {clk ctrl_clk} {
    foreach edge {rise fall} {
        puts $report [format "%-10s %-5s %10.1f %10.1f" $clock $edge \
            [dict get $insertion $clock min $edge] [dict get $insertion $clock max $edge]]
    }
}
puts $report ""
puts $report "port groups at the model's pins in $mode at $corner, worst slack from the inputs and to the outputs"
puts $report [format "%-12s %7s %7s %10s %-20s %10s %-20s" "group" "inputs" "outputs" "setup WNS" "at" "hold WNS" "at"]
foreach row $rows {
    puts $report [format "%-12s %7s %7s %10s %-20s %10s %-20s" {*}$row]
}
puts $report ""
close $report

sta::redirect_file_begin $out/${corner}_${mode}_paths.rpt
report_clock_latency -include_internal_latency -digits 1
foreach {group patterns} $groups {
    foreach {key direction} {-from input -to output} {
        set ports [get_ports -quiet -filter direction==$direction $patterns]
        if {[llength $ports]} {
            report_checks $key $ports -path_delay min_max -format full_clock_expanded -fields {slew cap} -digits 1
        }
    }
}
sta::redirect_file_end
puts "model $level $corner $mode: report in $out/${corner}_$mode.rpt, paths in $out/${corner}_${mode}_paths.rpt"
