yosys -import
source flow/settings.tcl

set out $::env(SYNTH_OUT)
file mkdir $out

# abc reads no compressed Liberty, so the slow-corner views are unpacked into the build folder.
# Each synthesis unpacks into a file of its own first, since both levels can run at once.
proc plain_liberty {lib} {
    if {[file extension $lib] ne ".gz"} {
        return $lib
    }
    set plain build/lib/[file rootname [file tail $lib]]
    if {![file exists $plain]} {
        file mkdir build/lib
        exec gzip -dc $lib > $plain.[pid]
        file rename -force $plain.[pid] $plain
    }
    return $plain
}

# liberty views as black boxes, every SRAM's too, since the wrappers of both levels share a folder
set libraries [lmap lib [liberty_files SS] { plain_liberty $lib }]
foreach lib $libraries {
    read_liberty -lib -overwrite $lib
}
foreach macro [concat $slice_macros $top_macros] {
    read_liberty -lib -overwrite $platform/lib/NLDM/$macro.lib
}

# sources
# a trellis size other than the RTL's default comes from a configuration header that shadows rtl/mlse_config.vh.
set include_dirs {}
if {[info exists ::env(STATES)] && $::env(STATES) ne ""} {
    set override $out/config
    file mkdir $override
    set header [open $override/mlse_config.vh w]
    puts $header "`define MLSE_STATES $::env(STATES)"
    close $header
    lappend include_dirs -I $override
}
lappend include_dirs -I rtl
set slang_args [list -D SYNTHESIS --top $level {*}$include_dirs --ignore-assertions]
foreach blackbox $blackboxes {
    lappend slang_args --blackboxed-module $blackbox
}

# UNIT_STATS=1 keeps the hierarchy from elaboration on, so that stat counts the cells of every module.
# Logic is then not optimized across module boundaries, so the totals come out above the flat netlist's.
set flatten -flatten
if {[info exists ::env(UNIT_STATS)] && $::env(UNIT_STATS) eq "1"} {
    lappend slang_args --keep-hierarchy
    set flatten {}
}
read_slang {*}$slang_args {*}[lsort $rtl_files]
hierarchy -check -top $level

# generic synthesis
synth {*}$flatten -top $level -noabc -run :fine -extra-map $adder_map
synth -top $level -noabc -run fine:check
opt -purge

# keep register names: each flop takes the name of the wire it drives
yosys rename -wire {t:$_*DFF*}

# flops from the first Vt only
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
set flop_library [lsearch -inline [liberty_files SS [lindex $vts 0]] *_SEQ_*]
dfflibmap -liberty [plain_liberty $flop_library] {*}$dont_use_args
opt

# logic mapped for delay against the clock
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $libraries {
    lappend liberty_args -liberty $lib
}
setundef -zero

# the change stage compares designs on their netlists before technology mapping, which follow the RTL
# closely, where the mapped ones differ wherever abc's mapping shifted
if {[info exists ::env(GENERIC_OUT)]} {
    write_verilog -noexpr -noattr -nohex -nodec $::env(GENERIC_OUT)
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $clock_period -constr $out/abc.constr

# netlist clean-up
# the slices are instantiated with their default trellis size, which slang writes out as a parameter
foreach blackbox $blackboxes {
    setparam -unset STATES t:$blackbox
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
