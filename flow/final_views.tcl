source flow/settings.tcl
set corner $::env(CORNER)
load_checkpoint $final_db $corner
set_thread_count $late_threads

# write_timing_model counts the clock port's driving cell into every arc, so the view is written from a
# copy of the SDC whose driving cell leaves the clock ports out. The data inputs keep theirs: without it
# run D's views read their setup about 8 ps better than flat timing.
set file [open $sdc]
set text [read $file]
close $file
if {[regsub -all -line {^(set_driving_cell .*)\[all_inputs\]$} $text {\1[all_inputs -no_clocks]} text] == 0} {
    error "$sdc: no set_driving_cell on all_inputs to keep off the clock ports"
}

# The scan outputs are ANDed with scan_en, so with scan_en held low the view would have no arc to them and
# the top would find them unconstrained in both modes (16 slice scan outputs in run C). The view
# is written with the test pins free, so that it carries the shift paths too.
regsub -all -line {^set_case_analysis .*$} $text {} text
set model_sdc $build/views_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

# The SDC places the port delays at the register nearest the tree's mean arrival, so the parasitics come
# first. The timer does not see the extractor's parasitics until they are read back: without them the
# views of run D counted from a register 28 ps later than sign-off's. They are read again after the SDC,
# because a load set after the parasitics is timed wrongly until then.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_$corner.spef
read_spef $build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
read_spef $build/6_final_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# The block's view is for the chip. write_timing_model leaves out the SDC's derate, and its clock insertion
# spans every sink of the tree, the slices' clock pins among them, so its input holds read up to 250 ps
# off the flat run. Each input check is taken again from the derated paths, and each clock pin carries the
# early and late arrival at the register that its port budgets count from. The slice's view keeps the
# tool's figures, since the top's tree builder balances the slices by the span of their sinks.
if {$level eq "parakeet_mlse"} {
    set values {}
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
    foreach port [get_ports -filter direction==input *] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        foreach clock [all_clocks] {
            set related [get_full_name [lindex [$clock sources] 0]]
            foreach edge {rise fall} {
                foreach {delay type} {max setup_rising min hold_rising} {
                    set end [lindex [find_timing_paths -${edge}_from $port -path_delay $delay -path_group [get_name $clock]] 0]
                    if {$end eq "" || ![$end is_check]} {
                        continue
                    }
                    set data [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
                    set latency [$end target_clk_delay]
                    set check [expr {$delay eq "max" ? $data - $latency : $latency - $data}]
                    dict set values [get_full_name $port] $related $type ${edge}_constraint \
                        [sta::time_sta_ui [expr {$check + [$end margin]}]]
                }
            }
        }
    }
    foreach key [array names ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
        set pin [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
        foreach edge {rise fall} {
            foreach side {min max} {
                dict for {path_key time} [::clock_arrival::edges $vertex $edge $side] {
                    if {[lindex $path_key 0] eq $clock} {
                        dict set values $pin "" ${side}_clock_tree_path cell_$edge [sta::time_sta_ui $time]
                    }
                }
            }
        }
    }

    set model $build/${level}_$corner.lib
    set file [open $model]
    set lines [split [read $file] \n]
    close $file
    set output {}
    set edited 0
    set pin ""
    set related ""
    set type ""
    set table ""
    foreach line $lines {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
        regexp {^\s*(\w+)\(scalar\)} $line -> table
        if {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] && [dict exists $values $pin $related $type $table]} {
            set line $head[format %.5f [dict get $values $pin $related $type $table]]$tail
            incr edited
        }
        lappend output $line
    }
    if {$edited == 0} {
        error "$model: no check or clock tree path found to take again"
    }
    set file [open $model w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "$model: $edited values taken from the derated paths and the budget reference"
}

set report [open $build/6_final_$corner.rpt w]
puts $report "$level routed, extracted at $corner, functional constraints, no driving cell on the clock ports"
foreach delay {max min} {
    set worst [[lindex [find_timing_paths -path_delay $delay] 0] slack]
    puts $report [format "%s WNS %.1f ps" [expr {$delay eq "max" ? "setup" : "hold "}] [sta::time_sta_ui $worst]]
}

# clock arrival at the registers alone, by the same measure as the port budgets
set times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict for {scene time} $corners {
        lappend times [sta::time_sta_ui $time]
    }
}
puts $report [format "registers latency min %.1f mean %.1f max %.1f ps, spread %.1f ps over %d pins" \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [llength $times]]
close $report
utl::redirectFileAppendBegin $build/6_final_$corner.rpt
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
report_checks -path_delay max -format full -digits 1
report_checks -path_delay min -format full -digits 1
utl::redirectFileEnd

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
