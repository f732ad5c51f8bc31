source flow/settings.tcl
load_checkpoint $scan_db
set block [ord::get_db_block]

set sdc_warnings [read_constraints $sdc]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# global placement
global_placement -timing_driven -routability_driven -density $place_density
write_db $global_place_db

# spare sets for metal-only changes, legalized with the rest below
source flow/spares.tcl

# the top's ports meet logic right behind the pins, so each gets a buffer there. The slice's ports go
# straight to its port registers.
if {$level eq "parakeet_mlse"} {
    buffer_ports -inputs -outputs
}

# repair at placement, against ideal clocks
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
optimize_mirroring
estimate_parasitics -placement
write_db $place_db
write_def $build/3_place.def

# reports
proc clock_slack {clock} {
    set worst [[lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
        incr count
    }
    return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
}

set report [open $build/3_place.rpt w]
puts $report "placed $level at the slow corner, ideal clocks with uncertainty, 5% derate, scan flops in place"
puts $report ""
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    lassign [clock_slack $clock] worst total count
    puts $report [format "%-10s WNS %8.1f ps   TNS %10.1f ps   failing endpoints %d" $clock $worst $total $count]
}
set timing_errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
puts $report ""
puts $report "check_setup: [expr {[llength $timing_errors] ? [lmap error $timing_errors { lindex $error 0 }] : "clean"}]"
puts $report "constraints that gave warnings: [expr {[llength $sdc_warnings] ? [join $sdc_warnings "; "] : "none"}]"

set cells 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
puts $report [format "cells: %d, area %.1f um2, SLVT %d (%.1f%%, limit %.0f%%)" $cells $cell_area $slvt \
    [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_max}]]
close $report

utl::redirectFileAppendBegin $build/3_place.rpt
report_design_area
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -format full -fields {fanout cap slew} -digits 1
}
check_placement
utl::redirectFileEnd
puts [exec head -12 $build/3_place.rpt]

if {$slvt > $slvt_share_max * $cells} {
    error "SLVT share is above [expr {100 * $slvt_share_max}]%"
}
