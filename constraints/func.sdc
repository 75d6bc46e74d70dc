# times in ps, loads in fF (units of the ASAP7 libraries)

# clocks
# aclk is exactly twice the clk period, so that the timer aligns every second clk edge with aclk
set clk_period 666.65
set aclk_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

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

# scan_en is held low in functional mode, where every flip-flop loads its D input
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ports [at_mean_arrival clk]
set aclk_ports [at_mean_arrival aclk]

# sample input
set sample_inputs [get_ports {smp_valid smp_en smp_data[*]}]
set_input_delay {*}$clk_ports -max 300 $sample_inputs
set_input_delay {*}$clk_ports -min 0 $sample_inputs

# symbol output
set symbol_outputs [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$clk_ports -max 270 $symbol_outputs
set_output_delay {*}$clk_ports -min 0 $symbol_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$aclk_ports -max 650 $axi_inputs
set_input_delay {*}$aclk_ports -min 0 $axi_inputs
set_output_delay {*}$aclk_ports -max 650 $axi_outputs
set_output_delay {*}$aclk_ports -min 0 $axi_outputs

# scan inputs
# scan_en holds every flip-flop on its D input in this mode, so the chain inputs carry no data
# and only get a bound of half a period, with no hold check
set_max_delay [expr {0.5 * $clk_period}] -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# resets
# rst_n and aresetn are asynchronous and reach only the clear pins of the first two stages of their
# synchronizers, so they carry a bound of one period of their own clock and no hold check
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
