# units ps and fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]

# the tester drives both clock ports from one 10 ns clock, so ctrl_clk is clk undivided
create_generated_clock -name ctrl_clk -divide_by 1 -source [get_ports clk] [get_ports ctrl_clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ctrl_clk}]

# The chip puts each ctrl_clk edge up to 30 ps either side of its clk edge. A source latency on the
# generated clock would replace its measured latency and also widen every ctrl_clk-to-ctrl_clk path by
# 60 ps, so the offset is added to the uncertainty of the paths between the two clocks instead, both ways.
set_clock_uncertainty -setup 105 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 65 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 38 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays get 10% either way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# the tester holds both test pins high for the whole shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# core domain ports, scan chains 0 to 20
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready rst_n}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid}]
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# control domain ports, scan chain 21
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready ctrl_rst_n scan_in[21]}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[21]}]
set_input_delay {*}$control -max 2000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 2000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# resets
# Both reset pins are asynchronous. In shift they reach the flops and clock gates only through the D and
# enable inputs, which scan_en overrides, so they have no hold check, and they are bounded by one
# tester period as in func by one period of their clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
