source flow/settings.tcl
set corner $::env(CORNER)
set flat_design [info exists ::env(FLAT_DESIGN)]

if {!$flat_design} {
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
    set derates [lsearch -all -inline -regexp [split $text \n] {^\s*set_timing_derate }]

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
    # before any report, as the views of runs D to F were written: after one, the slice's
    # clock-to-output arcs came out up to 9 ps longer
    if {$level ne "parakeet_mlse"} {
        write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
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

    # The block's view is written from the block and its four slices as netlists with their own
    # parasitics, in a session of its own. Built on the slice's views instead, the view of run F's
    # databases read the scan inputs' setup up to 9.7 ps better than flat timing: the slice's checks are
    # single values taken at the edge of its budget's driver, and the top's net gives u_slice0's
    # scan_in[1] a 51 ps edge.
    if {$level eq "parakeet_mlse"} {
        set ::env(FLAT_DESIGN) 1
        exec sta -no_init -no_splash -threads $late_threads -exit flow/final_views.tcl >@ stdout 2>@ stderr
        exit
    }
} else {
    set slice_level mlse_slice

    # libraries, with the slice's SRAM
    foreach path [concat [liberty_files $corner] [lmap macro [concat $slice_macros $top_macros] {
        string cat $platform/lib/NLDM/$macro.lib
    }]] {
        read_liberty $path
    }
    read_verilog build/$slice_level/6_final.v
    read_verilog $build/6_final.v
    link_design $level
    set slices [get_cells -filter is_hierarchical==1 *]
    if {![llength $slices]} {
        error "no slice instance in $build/6_final.v"
    }

    # The top's parasitics come first, because a slice's SPEF is joined to them at its pins.
    proc read_parasitics {} {
        global build corner slices slice_level
        read_spef $build/6_final_$corner.spef
        foreach slice $slices {
            read_spef -path [get_full_name $slice] build/$slice_level/6_final_$corner.spef
        }
    }
    read_parasitics

    # The SDC places the port budgets at a register of the top itself, as the block's sign-off does, so
    # the slices' clock pins and the SRAMs' are held at 0 while it is read.
    set model_sdc $build/views_$corner.sdc
    set file [open $model_sdc]
    set text [read $file]
    close $file
    set cut {}
    foreach pin [all_registers -clock_pins] {
        if {[[[$pin instance] cell] name] in [concat $slice_macros $top_macros]} {
            lappend cut $pin
        }
    }
    foreach slice $slices {
        foreach pin [get_pins -of_objects [get_nets [get_full_name $slice]/clk]] {
            if {[get_property $pin direction] eq "input"} {
                lappend cut $pin
            }
        }
    }
    set_case_analysis 0 $cut
    set ::clock_tree_built 1
    read_sdc $model_sdc
    unset_case_analysis $cut
    foreach key [array names ::clock_arrival::chosen] {
        if {[[$::clock_arrival::chosen($key) instance] parent] ne [sta::top_instance]} {
            error "port budgets count from [get_full_name $::clock_arrival::chosen($key)], inside a slice"
        }
    }
    set_propagated_clock [all_clocks]

    # the slice's own derate of its SRAMs, kept with the SDC's for the early outputs below
    set file [open constraints/$slice_level.func.sdc]
    set slice_derates [lsearch -all -inline -regexp [split [read $file] \n] {^set_timing_derate .*get_lib_cells}]
    close $file
    if {![llength $slice_derates]} {
        error "constraints/$slice_level.func.sdc: no derate of the slice's SRAMs"
    }
    foreach line $slice_derates {
        eval $line
    }
    set derates [concat [lsearch -all -inline -regexp [split $text \n] {^\s*set_timing_derate }] $slice_derates]
    read_parasitics
    write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
}
if {![llength $derates]} {
    error "$model_sdc: no set_timing_derate"
}

# write_timing_model leaves out the SDC's derate, so run F's views read the scan inputs' setup 17 ps better
# than flat timing. Each input check is taken again from the derated paths. The block's clock insertion
# also spans every sink of the tree, so its input holds read up to 250 ps off the flat run. Each clock pin
# of the block therefore carries the early and late arrival at the register that its port budgets count
# from. The slice's clock pin keeps the tool's figures, since the top's tree builder balances the slices
# by the span of their sinks.
set values {}
set drivers {}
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
                # The arrival at the port comes before the driving cell, whose delay into the extracted
                # net is part of the data delay here. The chip's own driver sees the model's pin as a
                # lumped capacitance, so the driving cell's delay into that lumped load is taken off
                # below. Counted from the first driven pin instead, run F's views left out the wire's
                # share and read the hold of scan_in[16] 12.6 ps worse than flat timing.
                set port_arrival [sta::time_ui_sta [get_property [lindex [get_property $end points] 0] arrival]]
                set data [expr {[[$end path] arrival] - $port_arrival}]
                set latency [$end target_clk_delay]
                set check [expr {$delay eq "max" ? $data - $latency : $latency - $data}]
                dict set values [get_full_name $port] $related $type ${edge}_constraint [expr {$check + [$end margin]}]
                dict set drivers [get_full_name $port] $related $type ${edge}_constraint [list $edge $delay]
            }
        }
    }
}
if {![dict size $values]} {
    error "no input check found to take again"
}

set shifts {}
if {$level eq "parakeet_mlse"} {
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
        if {![dict exists $values $pin "" min_clock_tree_path] || ![dict exists $values $pin "" max_clock_tree_path]} {
            error "$pin: no clock arrival found at [get_full_name $::clock_arrival::chosen($key)]"
        }
    }

    # Each output has one clock-to-output arc, which the tool fills from the late path without derate, and
    # the chip's derate then applies to it. The early path to a pin is shorter than the late one also
    # without derate (12.8 ps at FF to m_axis_tdata[15] in run D), so the chip's hold check read the
    # decision outputs of run D 11.6 ps (FF) to 25.6 ps (SS) later than the flat run did. A second
    # library, read with read_liberty -min, carries the same arcs moved by the difference between the
    # early and the late path to the pin without derate, edge by edge.
    unset_timing_derate
    foreach port [get_ports -filter direction==output *] {
        foreach clock [all_clocks] {
            set related [get_full_name [lindex [$clock sources] 0]]
            foreach edge {rise fall} {
                set delays {}
                foreach delay {max min} {
                    set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay] 0]
                    if {$end eq "" || ![$end is_output_delay]} {
                        break
                    }
                    # both clocks launch at their first rising edge, at 0, so the arrival is the arc's delay
                    lappend delays [$end data_arrival_time]
                }
                if {[llength $delays] == 2} {
                    set shift [sta::time_sta_ui [expr {[lindex $delays 1] - [lindex $delays 0]}]]
                    # a path launched at another edge would show as a shift far off the clock's slews
                    if {$shift > 0 || $shift < -100} {
                        error "[get_full_name $port] $edge from $related: early path [format %.1f $shift] ps from the late one"
                    }
                    dict set shifts [get_full_name $port] $related rising_edge cell_$edge $shift
                }
            }
        }
    }
    if {![dict size $shifts]} {
        error "no output path found for the early arcs"
    }
    foreach line $derates {
        eval $line
    }
}

# Driving cell into the lumped pin load, as the chip's timer sees the model's pin. This comes after the
# clock insertion above, which reads arrivals from the graph: they stay stale after a change of delay
# calculator until a path search brings them up to date.
set_delay_calculator lumped_cap
dict for {port by_clock} $drivers {
    dict for {related by_type} $by_clock {
        dict for {type by_table} $by_type {
            dict for {table key} $by_table {
                lassign $key edge delay
                set end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay] 0]
                set points [get_property $end points]
                if {[llength $points] < 2} {
                    error "$port: no driven pin on the path from it"
                }
                set driver [expr {[get_property [lindex $points 1] arrival] - [get_property [lindex $points 0] arrival]}]
                set check [sta::time_sta_ui [dict get $values $port $related $type $table]]
                dict set values $port $related $type $table [expr {$delay eq "max" ? $check - $driver : $check + $driver}]
            }
        }
    }
}
# back to the timer's default
set_delay_calculator dmp_ceff_elmore

set model $build/${level}_$corner.lib
set min_model $build/${level}_${corner}_min.lib
set file [open $model]
set lines [split [read $file] \n]
close $file
set output {}
set early {}
set edited 0
set moved 0
set pin ""
set related ""
set type ""
set table ""
set kind ""
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    regexp {^\s*(\w+)\((scalar|template_\d+)\)} $line -> table kind
    if {$kind eq "scalar" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]
            && [dict exists $values $pin $related $type $table]} {
        set line $head[format %.5f [dict get $values $pin $related $type $table]]$tail
        incr edited
    }
    lappend output $line
    if {$kind ne "scalar" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]
            && [dict exists $shifts $pin $related $type $table]} {
        set shift [dict get $shifts $pin $related $type $table]
        set line $head[join [lmap value [split $numbers ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
        incr moved
    }
    regsub {^(\s*library\s*\()([^)]+)(\))} $line {\1\2_min\3} line
    lappend early $line
}
if {$edited == 0} {
    error "$model: no check or clock tree path found to take again"
}
set file [open $model w]
puts -nonewline $file [join $output \n]
close $file
puts "$model: $edited values taken from the derated paths and the budget reference"
if {$level eq "parakeet_mlse"} {
    if {$moved == 0} {
        error "$model: no output arc found to move to the early paths"
    }
    set file [open $min_model w]
    puts -nonewline $file [join $early \n]
    close $file
    puts "$min_model: $moved output tables moved to the early paths"
}

