# units ps and fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM view is typical only, so its delays get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# test pins are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every slice port is registered next to its pin, and the register at the other end sits in the strip just
# south of the slice, so 40% of the period (500 ps) is left outside for its clock-to-output, the wire and
# the skew between the two trees.
set data_inputs [get_ports {rst_n smp_* tap_* bist_start scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$core -max 500 $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_output_delay {*}$core -max 500 $data_outputs
set_output_delay {*}$core -min 0 $data_outputs
