# units ps and fF

# clocks
create_clock -name clk -period 1250 [get_ports clk]

# ctrl_clk is divided from clk in the chip's clock generator, which places each edge up to 30 ps either side of the clk edge it comes from
create_generated_clock -name ctrl_clk -divide_by 2 -source [get_ports clk] [get_ports ctrl_clk]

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

# test pins are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_load 10 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_load 5 [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# samples
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -max 500 $sample_inputs
set_input_delay {*}$core -min 0 $sample_inputs
set_output_delay {*}$core -max 500 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# decisions
set_output_delay {*}$core -max 625 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_input_delay {*}$core -max 625 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# AXI4-Lite
set control_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 1100 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 1100 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# scan ports, chain 21 in the control domain
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$control -max 500 [get_ports {scan_in[21]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$control -max 500 [get_ports {scan_out[21]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[21]}]

# resets
# both reset pins are asynchronous and enter two-flop synchronizers, so the pin-to-synchronizer path is bounded
# by one period of its clock instead of a port budget, and has no hold check. The input delays only tie each
# pin to its domain.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$control 0 [get_ports ctrl_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
