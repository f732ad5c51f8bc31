set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8
set level $::env(LEVEL)
set build build/$level

# libraries
# LVT comes first, so flops, ties and clock buffers are LVT
set vts {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

proc liberty_files {corner {vt_list ""}} {
    global platform vts
    if {$vt_list eq ""} {
        set vt_list $vts
    }
    set files {}
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        }
    }
    return [lsort [lsearch -all -inline -not $files *250407*]]
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICGx*DC*}
set synth_dont_use [concat $dont_use {SDF* ICG*}]
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set scan_out_gate {AND2x2_ASAP7_75t_L A B Y}
set tap_cell TAPCELL_ASAP7_75t_L

# levels
set slice_macros {fakeram7_256x32}
set top_macros {fakeram_256x64 fakeram7_128x64}
switch $level {
    mlse_slice {
        set macros $slice_macros
        set rtl_files [concat [glob rtl/common/*.v] [glob rtl/slice/*.v]]
        set blackboxes {}
        set signal_layers {M2 M5}
        set clock_layers {M4 M5}
        set supply_layer M6
        set scan_chains {0 clk 1 clk 2 clk 3 clk}
        set clock_tree_args {}
        set clock_wire_max {}
        set routing_hold_margin 10
        # the flow and sign-off agreed within 0.1 ps at the slice's 200 worst hold endpoints in release 1.0.2
        set eco_hold_margin 5
        set setup_margin 0.0
        set port_trim_threshold {}
        set repair_design_args {}
        set eco_repair_design_args {}
        set port_groups {samples smp_* taps tap_* decisions dec_* bist bist_*}
    }
    parakeet_mlse {
        set macros $top_macros
        set rtl_files [concat [glob rtl/common/*.v] [glob rtl/slice/*.v] [glob rtl/top/*.v]]
        set blackboxes {mlse_slice}
        set signal_layers {M2 M7}
        set clock_layers {M4 M7}
        set supply_layer M9
        set scan_chains {16 clk 17 clk 18 clk 19 clk 20 clk 21 ctrl_clk}
        # the slices' clock pins stand 86 um apart, so each gets a macro cluster of its own, and the long
        # wires of the macro tree along the strip get buffers
        set clock_tree_args {-macro_clustering_max_diameter 40}
        set clock_wire_max 60
        # Detailed routing cost the first pass up to 17 ps of hold against the global route's estimate, on a
        # few paths. The eco repairs those on the extracted wires, so the margin here covers the usual loss.
        set routing_hold_margin 10
        # Sign-off's hold target is 5 ps. With SS and FF in one session the flow drops the FF arc of the RVT
        # XOR2, XNOR2 and HAxp5 cells that the SS view lacks, and reads their paths up to 5.8 ps better than
        # sign-off at FF, so the eco repairs to 5 ps plus that.
        set eco_hold_margin 11
        # setup at SS that every repair after the clock tree keeps in the functional mode, the release's target
        set setup_margin 60.0
        # The ECO sizes the leaves whose port registers are further than this from their clock's mean, and
        # moves a register still further to a leaf close by.
        set port_trim_threshold 5.0
        set port_trim_reach 12.0
        set port_trim_leaf_moves 3
        # The tap buses cross three slices from the LMS on a single buffer, and some select nets drive 40
        # loads; both read under the slew limit on the placement estimate and over it once routed.
        set repair_design_args {-slew_margin 20 -max_wire_length 160}
        # On the extracted wires the ECO holds every signal to 240 ps at SS. A slice output that drives a
        # 62 um top wire unbuffered read 247 ps at sign-off with the 20% margin.
        set eco_repair_design_args {-slew_margin 25 -max_wire_length 160}
        set port_groups {
            samples s_axis_tdata*
            handshakes {s_axis_tvalid s_axis_tready m_axis_tvalid m_axis_tready}
            decisions m_axis_tdata*
            control s_axil_*
        }
    }
    default {
        error "unknown level $level"
    }
}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs $platform/lef/$macro.lef
    lappend macro_libs $platform/lib/NLDM/$macro.lib
}
set sdc constraints/$level.func.sdc
set pins flow/$level.pins

# synthesis
set clock_period 1250
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# floorplan
# the outlines were derived at 52% utilization from the netlist of the RTL freeze and are fixed since
set utilization 0.52
set frozen_slice_outline {75.816 116.640}
set frozen_block_outline {341.928 170.964}
set row_height 0.270
set site_width 0.054
set slice_core_margin 1.08
set top_core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set outline_margin 4.032
set channel_target 10.0
set channel_max 12.0
set strip_target 50.0
set pin_layer M5
set pin_width 0.024
set pin_depth 0.24

# the slice pitch holds a whole number of M7 strap pairs on the M5 and M7 tracks, so that the top's M7 straps
# cross every slice at the same offsets from its origin.
proc slice_pitch {slice_width} {
    global channel_target channel_max m7_strap
    set grid [expr {[dict get $m7_strap per_slice] * 0.192}]
    set pitch [expr {ceil(($slice_width + $channel_target) / $grid - 1e-9) * $grid}]
    if {$pitch - $slice_width > $channel_max} {
        error "channel of [expr {$pitch - $slice_width}] um is above $channel_max um"
    }
    return $pitch
}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set m7_strap {width 0.544 spacing 1.0 per_slice 8 offset 2.0}
set m8_strap {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
set m9_strap {width 1.6 spacing 3.4 pitch 10.0 offset 2.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_pad 16.0

# placement
set place_density 0.62
set slvt_share_max 0.25

# spare sets, on a staggered grid: rows a pitch apart, sets two pitches apart in a row and shifted by one
# pitch from row to row. That puts every point within one pitch (Manhattan) of a set's centre, and the
# rest of the 25 um reach covers the set's own width and its legalization.
set spare_reach 25.0
set spare_pitch 19.0
set spare_centre_reach 21.0
set spare_row_width 4.5
set spare_gates {
    inv   2 INVx1_ASAP7_75t_R   {A}        Y tie_low
    nand2 2 NAND2x1_ASAP7_75t_R {A B}      Y tie_high
    nor2  2 NOR2x1_ASAP7_75t_R  {A B}      Y tie_low
    and2  1 AND2x2_ASAP7_75t_R  {A B}      Y tie_high
    or2   1 OR2x2_ASAP7_75t_R   {A B}      Y tie_low
    aoi21 1 AOI21x1_ASAP7_75t_R {A1 A2 B}  Y tie_high
    oai21 1 OAI21x1_ASAP7_75t_R {A1 A2 B}  Y tie_low
    xor2  1 XOR2x2_ASAP7_75t_L  {A B}      Y tie_low
    xnor2 1 XNOR2x2_ASAP7_75t_L {A B}      Y tie_low
}
set spare_delay_cell BUFx2_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_L

# Delay cells a set, by region. Release 1.1 (run H) placed its hold buffers mostly at the slice's port
# registers along the south edge (192 of 423) and beside the survivor SRAMs in the north-east (138), and
# at the top beside the decision and sample SRAMs (200 of 538 between x 150 and 190 um) and at the
# register file and BIST (167 between x 230 and 280 um). Sets there carry twice the rest's. Sets within
# reach of a clk register that a ctrl_clk register feeds carry eight, for a new control field across the
# 38 ps hold uncertainty between the clocks.
set spare_delays 3
set spare_crossing_delays 8
switch $level {
    mlse_slice {
        set spare_delay_regions {
            {0 0 76 22 6}
            {40 80 76 117 6}
        }
    }
    parakeet_mlse {
        set spare_delay_regions {
            {150 0 190 60 6}
            {230 0 280 60 6}
        }
    }
}

# scan chains, each given above as its port index and the clock of its flops. The longest slice chain holds
# 761 flops with the slice's 17 spare flops and sets the shift time, so the layout check holds every chain
# to that.
set scan_strip_width 3.0
set scan_chain_max 761

# clock tree
set late_threads 6
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 10
set hold_target 5.0
set clock_delay_buffer {BUFx4_ASAP7_75t_L A Y}
set clock_balance_tolerance 5.0
set clock_balance_stages 40
set clock_leaf_slew 45.0
set clock_leaf_tolerance 8.0
set clock_leaf_rounds 4
set scan_leaf_strip 20.0

# the top's clk distribution: regions along the strip, branches of up to ten leaves, leaves of up to 20
# registers within 24 um, sized from these lists
set strip_regions 16
set branch_max_loads 10
set leaf_max_sinks 20
set leaf_max_span 24.0
set feed_spacing 60.0
set node_buffer BUFx12f_ASAP7_75t_L
set tap_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_buffers {}
set leaf_gates {}
foreach vt {L R} {
    foreach size {2 3 4 5 6f 8 10 12f} {
        lappend leaf_buffers BUFx${size}_ASAP7_75t_$vt
    }
    foreach size {1 2 3 4 5} {
        lappend leaf_gates ICGx${size}_ASAP7_75t_$vt
    }
}
set clock_sizing_rounds 3
# about half the delay of a clock delay buffer at SS
set clock_leaf_early 12.0
# setup at SS that the slices' feeds keep on the paths to and from the slices
set slice_setup_floor 60.0
set scan_head_window 16

# routing
set routing_adjustment 0.25
set route_iterations 64
# the first routing converged in four iterations; an ECO round that has not is helped by rerouting the
# kept nets beside its violations, not by more iterations
set eco_route_iterations 5
# Release 1.1's top kept two short markers after five iterations, which sign-off's routing check did not
# report; twenty more iterations on the crowded nets cleared them. Markers left after the last round are
# reported in the ECO's report and by the layout check.
set eco_route_last_iterations 10
set eco_route_attempts 4
# Markers left after the last round are routed again in a session of their own, with every net of the cells
# within this reach of them.
set eco_marker_reach 2.0
set eco_marker_iterations 20
# Markers left in the final database are held to release 1.2's one marker at the top. The target is none.
set router_marker_max 1
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# checkpoints
set netlist $build/synth.v
set floorplan_db $build/2_1_floorplan.odb
set pdn_db $build/2_2_pdn.odb
set scan_db $build/2_3_scan.odb
set global_place_db $build/3_1_global_place.odb
set place_db $build/3_place.odb
set stitch_db $build/3_stitch.odb
set scan_chain_file $build/scan_chains.txt
set cts_db $build/4_cts.odb
set global_route_db $build/5_1_grt.odb
set route_db $build/5_2_route.odb
set eco_db $build/5_3_eco.odb
set final_db $build/6_final.odb
set final_def $build/6_final.def

# the top is built on the routed slice's views, which are also its hand-off views. CI places the top on the
# placed slice's views, which are kept in a folder of their own.
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/mlse_slice"}]
set slice_lef $slice_views/mlse_slice.lef
set slice_lib_prefix $slice_views/mlse_slice

# a synchronizer's first stage may not end a chain, since its output would then leave the block
proc ends_on_synchronizer {order} {
    return [string match *u_sync.capture* [[lindex $order end] getName]]
}

# chain order for the flush simulation and the layout check, each chain given as its flops in order
proc write_scan_chains {chains} {
    global scan_chain_file
    set file [open $scan_chain_file w]
    puts $file "# chain position flop inversions, flop names as in the netlist without the escape"
    puts $file "# SI takes the previous QN, so the flop at position p holds scan_in inverted p times, and scan_out"
    puts $file "# (the last flop's QN, gated by scan_en) gives scan_in after N clocks inverted N times for a chain of N."
    dict for {chain order} $chains {
        puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
        set position 0
        foreach inst $order {
            puts $file "$chain $position [string map {\\ {}} [$inst getName]] [expr {$position % 2}]"
            incr position
        }
    }
    close $file

    set wire 0.0
    foreach order [dict values $chains] {
        for {set i 1} {$i < [llength $order]} {incr i} {
            set a [[lindex $order [expr {$i - 1}]] getLocation]
            set b [[lindex $order $i] getLocation]
            set wire [expr {$wire + [um [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]}]
        }
    }
    puts [format "scan chains: %d chains of %s flops, %.0f um between flops" [dict size $chains] \
        [join [lmap order [dict values $chains] { llength $order }] /] $wire]
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs level slice_lef
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {$level eq "parakeet_mlse"} {
        read_lef $slice_lef
    }
}

proc read_libraries {corner} {
    global macro_libs level slice_lib_prefix platform
    source $platform/liberty_suppressions.tcl
    # standard cells first, so that the SDC units are theirs (ps, fF) and not the SRAM views' (ns, pF)
    foreach lib [concat [liberty_files $corner] $macro_libs] {
        read_liberty $lib
    }
    if {$level eq "parakeet_mlse"} {
        read_liberty ${slice_lib_prefix}_$corner.lib
    }
}

# reads the SDC and returns the warnings that it gave, such as a name that matches nothing
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc $path
    set text [utl::teeStringEnd]
    return [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
}

# the slow and the fast corner in one session, for the repairs after the clock tree. Reports name the corner.
proc load_checkpoint_corners {db} {
    global dont_use platform macro_libs level slice_lib_prefix
    define_corners SS FF
    source $platform/liberty_suppressions.tcl
    foreach corner {SS FF} {
        foreach lib [concat [liberty_files $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        if {$level eq "parakeet_mlse"} {
            read_liberty -corner $corner ${slice_lib_prefix}_$corner.lib
        }
    }
    read_db $db
    set_dont_use $dont_use
    source $platform/setRC.tcl
}

# clock latency of every register at the slow corner, in ps, by clock and flat pin name
proc register_latencies {} {
    set result {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict set result $clock [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners SS]]
        }
    }
    return $result
}

proc clock_means {latencies} {
    set means {}
    dict for {clock pins} $latencies {
        set times [dict values $pins]
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# the clock pins of the registers behind each group's input ports and ahead of its output ports
proc port_register_pins {patterns} {
    global block
    set pins {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -endpoints_only -flat]
        } else {
            set found [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $found {
            set name [string map {\\ {}} [get_full_name $pin]]
            set inst_name [file dirname $name]
            set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
            if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
                dict set pins $inst_name/CLK 1
            }
        }
    }
    return [dict keys $pins]
}

# Setup is repaired in the functional mode, as sign-off times it. The flow keeps scan_en and test_mode free
# for hold, and the test paths that this adds are never timed at 800 MHz.
proc functional_setup {} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set slacks [lmap end [find_timing_paths -scenes SS -path_delay max] { $end slack }]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    return [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
}

proc repair_setup {margin} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    repair_timing -setup -setup_margin $margin -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# A hold buffer between a top port and the buffer behind its pin delays every path of the port. Release
# 1.3 had one on m_axis_tready, ahead of the decision buffer's clock-gate enables. The nets between a port
# and its buffer are kept out of the repair, so that hold is repaired behind the buffer, on the loads that
# need it. Scan ports meet their chain's flop or gate directly and are repaired as before.
proc repair_hold {margin} {
    global level
    set port_nets {}
    if {$level eq "parakeet_mlse"} {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set net [$bterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
            if {[llength $cells] && [llength [lsearch -all -inline -not -glob $cells BUF*]] == 0} {
                lappend port_nets [get_nets [$net getName]]
            }
        }
        set_dont_touch $port_nets
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $port_nets]} {
        unset_dont_touch $port_nets
    }
}

proc load_checkpoint {db {corner SS}} {
    global threads dont_use platform
    set_thread_count $threads
    read_libraries $corner
    read_db $db
    set_dont_use $dont_use
    source $platform/setRC.tcl
}
