source flow/settings.tcl
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/handoff/sdc/$level.$mode.sdc"}]

# the SDC places the port delays at the tree's mean arrival, here at the slow and the fast corner together, so
# the parasitics of both come first
load_checkpoint_corners $final_db
foreach corner {SS FF} {
    read_spef -corner $corner $build/6_final_$corner.spef
}
set ::clock_tree_built 1
if {[catch {read_constraints $sdc} warnings]} {
    puts "FAIL sdc: $sdc: $warnings"
    exit 1
}
# ctrl_clk is divided from clk in the chip, outside the block, so no path leads from clk to that port (STA-1062)
set warnings [lsearch -all -inline -not $warnings {*STA-1062*}]
if {[llength $warnings]} {
    puts "FAIL sdc: $sdc gave [llength $warnings] warnings"
    puts [join $warnings "\n"]
    exit 1
}

# reference pins that the port delays were resolved to
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] - - means
    foreach key [array names ::clock_arrival::chosen $name,*] {
        set pin $::clock_arrival::chosen($key)
        set offsets {}
        dict for {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name] {
            lappend offsets [format "%+.1f ps at %s" [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]] $corner]
        }
        puts "$name port delays refer to [get_full_name $pin], [join $offsets {, }] from the mean arrival"
    }
}

# write_sdc gives no units, and the values are in the session's units (ps, fF)
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out
set file [open $out]
set text [read $file]
close $file
set units "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
regsub -line {^current_design .*$} $text "&\n$units" text
set file [open $out w]
puts -nonewline $file $text
close $file
puts "sdc: $sdc written to $out"
