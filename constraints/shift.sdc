# times in ps, loads in fF (units of the ASAP7 libraries)

# clocks
set shift_period 4000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the chip delivers the two clock pins up to 30 ps apart, so paths between them carry that much more
foreach {launch capture} {clk aclk aclk clk} {
    set_clock_uncertainty -from $launch -to $capture -setup 50
    set_clock_uncertainty -from $launch -to $capture -hold 40
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only
foreach macro {fakeram_32x46 fakeregfile_32x46} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
    set_timing_derate -cell_check -late 1.10 [get_lib_cells */$macro]
}

# shift mode
# scan_en selects the scan input of every flip-flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port gets half of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set aclk_ports [at_mean_arrival aclk]
set port_delay [expr {0.5 * $shift_period}]

# clk side
set clk_inputs [get_ports {smp_valid smp_en smp_data[*]
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {sym_valid sym_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_ports -max $port_delay $clk_inputs
set_input_delay {*}$clk_ports -min 0 $clk_inputs
set_output_delay {*}$clk_ports -max $port_delay $clk_outputs
set_output_delay {*}$clk_ports -min 0 $clk_outputs

# aclk side
set aclk_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready scan_in[7]}]
set aclk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]
set_input_delay {*}$aclk_ports -max $port_delay $aclk_inputs
set_input_delay {*}$aclk_ports -min 0 $aclk_inputs
set_output_delay {*}$aclk_ports -max $port_delay $aclk_outputs
set_output_delay {*}$aclk_ports -min 0 $aclk_outputs

# resets
# rst_n and aresetn are asynchronous and reach only the clear pins of the first two stages of their
# synchronizers, so they carry a bound of one shift period and no hold check
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
