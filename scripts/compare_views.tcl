# port timing of the block against its Liberty model, one corner and one side a session
# COMPARE_SIDE=block: the finished layout with the view's parasitics and propagated clocks
# COMPARE_SIDE=model: the Liberty model alone, in a wrapper with the block's ports
# both take the same plain constraints: the two clocks on their ports, the port budgets of the
# functional mode against the clock ports, 5 fF on every output, scan_en held at 0, the timing
# derates of the functional constraints, and no uncertainty and no driving cell, as the model was
# written without them; each line gives a port and its worst setup and hold slack in ps
source flow/corners.tcl
set corner [flow_setting COMPARE_CORNER ss]
set side [flow_setting COMPARE_SIDE block]
set view_dir [flow_setting VIEW_DIR $backend_dir/views]
set ports [flow_setting COMPARE_PORTS {smp_data[0] smp_data[79] smp_data[159] smp_valid smp_en
    sym_data[0] sym_data[67] sym_data[135] sym_valid
    s_axi_awaddr[2] s_axi_wdata[0] s_axi_wdata[12] s_axi_wstrb[3] s_axi_arvalid s_axi_rready
    s_axi_awready s_axi_bvalid s_axi_rdata[0] s_axi_rdata[31] s_axi_rvalid}]

if {$side eq "block"} {
    load_design [flow_setting REPORT_ODB $backend_dir/final.odb] [list $corner]
    read_spef $view_dir/$design.$corner.spef
} elseif {$side eq "model"} {
    set_thread_count $threads
    read_liberty $view_dir/$design.$corner.lib
    # a wrapper with the ports of the netlist view
    set source [open $view_dir/$design.v]
    set declarations {}
    set names {}
    set in_module 0
    while {[gets $source line] >= 0} {
        if {[regexp "^module $design\\y" $line]} { set in_module 1 }
        if {!$in_module} continue
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend names $name
        }
        if {[regexp {^\s*endmodule} $line]} break
    }
    close $source
    if {![llength $names]} { error "no ports found in $view_dir/$design.v" }
    set wrapper $view_dir/compare_wrapper.$corner.v
    set sink [open $wrapper w]
    puts $sink "module compare_top ([join $names {, }]);"
    puts $sink [join $declarations "\n"]
    puts $sink "  $design u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $sink "endmodule"
    close $sink
    read_verilog $wrapper
    link_design compare_top
} else {
    error "COMPARE_SIDE is block or model, not $side"
}

create_clock -name clk -period 666.65 [get_ports clk]
create_clock -name aclk -period 1333.3 [get_ports aclk]
# propagated on both sides: the model gives the block's insertion delay as its clock tree arcs
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 300 [get_ports {smp_valid smp_en smp_data[*]}]
set_input_delay -clock clk -min 0 [get_ports {smp_valid smp_en smp_data[*]}]
set_output_delay -clock clk -max 270 [get_ports {sym_valid sym_data[*]}]
set_output_delay -clock clk -min 0 [get_ports {sym_valid sym_data[*]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay -clock aclk -max 650 $axi_inputs
set_input_delay -clock aclk -min 0 $axi_inputs
set_output_delay -clock aclk -max 650 $axi_outputs
set_output_delay -clock aclk -min 0 $axi_outputs

proc port_slack {port side} {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
        set paths [find_timing_paths -from $object -path_delay $side -sort_by_slack -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $object -path_delay $side -sort_by_slack -group_path_count 1]
    }
    if {![llength $paths]} { return "none" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

puts "compare $side $corner"
foreach port $ports {
    puts [format "port %-16s %-6s setup %8s hold %8s" $port [get_property [get_ports $port] direction] \
        [port_slack $port max] [port_slack $port min]]
}
