source flow/corners.tcl
load_design $::env(PLACE_ODB) {ss ff}
read_constraints
set_flow_cell_rules
# the kit estimates clock wires at about three times the resistance of M5, where the trunks run
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
timing_summary "placed"

# port buffers
# a buffer must stand between every switching port and its logic; the placement leaves some
# ports wired straight to gates, and those get one here, kept from later repairs by dont_touch
# the buffer names take the port's bit index without brackets, because parasitics written with
# escaped brackets in instance names are not found again when the sign-off tools read them back
proc port_buffer_name {port suffix} {
    return [string map {\[ _ \] _} [get_name $port]]_$suffix
}
set port_buffer BUFx4_ASAP7_75t_L
set port_buffers 0
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    if {$net eq ""} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set logic [lsearch -all -inline -not -regexp [lmap pin $loads { get_property [get_property $pin instance] ref_name }] {^(BUF|HB)}]
    if {[llength $logic] > 0} {
        set_dont_touch [insert_buffer -net $net -buffer_cell $port_buffer -buffer_name [port_buffer_name $port input]]
        incr port_buffers
    }
}
foreach port [all_outputs] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_property $driver instance]
    if {![get_property $cell is_sequential] && ![get_property $cell is_buffer]} {
        set_dont_touch [insert_buffer -net $net -buffer_cell $port_buffer -buffer_name [port_buffer_name $port output]]
        incr port_buffers
    }
}
puts "ports given a buffer: $port_buffers"
detailed_placement

# scan enable tree
# the functional constraints hold scan_en at 0, and a net under case analysis keeps all its
# loads through design repair; where no tree stands (a net of over 100 loads), the case is
# lifted while the enable is buffered
proc scan_enable_fanout {} {
    set nets [list [get_nets -of_objects [get_ports scan_en]]]
    set largest 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set largest [expr {max($largest, [llength $loads])}]
        foreach pin $loads {
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $largest
}
set scan_fanout [scan_enable_fanout]
puts "scan_en tree: largest fanout $scan_fanout"
if {$scan_fanout > 100} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 10 -cap_margin 10
    read_constraints
    puts "scan_en tree: largest fanout [scan_enable_fanout] after buffering"
}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    {*}[flow_setting CTS_TOOL_ARGS ""]
estimate_parasitics -placement

# clocks without a tree
# a clock of a few registers can be left on the port net, which counts as no tree at sign-off
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set net [get_nets -of_objects $port]
    set direct [get_pins -of_objects $net -filter "is_register_clock"]
    if {[llength $direct] > 0} {
        puts "[get_name $clock] drives [llength $direct] register clock pins from its port: buffered"
        insert_buffer -net $net -buffer_cell [lindex $clock_buffers 1] -buffer_name [get_name $clock]_root
    }
}

# memory clocks on the register tree
# a memory's own gate drives nothing but the memory, so the tree builder may leave it early;
# buffers ahead of its clock pins then bring it near the registers' mean arrival
set memory_window 25.0
set clk_pins [register_clock_pins clk]
set clk_mean [mean_arrival $clk_pins ss]
foreach macro [macro_instances] {
    set pins [get_pins -of_objects $macro -filter "is_clock"]
    set net [get_nets -of_objects [lindex $pins 0]]
    set loads {}
    foreach pin $pins {
        if {[get_nets -of_objects $pin] eq $net} {
            lappend loads $pin
        }
    }
    set arrival [pin_arrival [lindex $pins 0] ss]
    set added 0
    while {$arrival < $clk_mean - $memory_window && $added < 8} {
        insert_buffer -load_pins $loads -buffer_cell $delay_buffer -buffer_name [get_name $macro]_clock
        estimate_parasitics -placement
        set arrival [pin_arrival [lindex $pins 0] ss]
        incr added
    }
    puts [format "%-48s %7.1f ps against %7.1f, %d buffers" [get_full_name [lindex $pins 0]] $arrival $clk_mean $added]
}

# aclk against clk
# the two clocks meet at synchronous crossings, so the earlier tree gets a buffer at its root
# as long as that brings the means nearer
set axi_window 12.0
set aclk_pins [register_clock_pins aclk]
set gap [expr {[mean_arrival $clk_pins ss] - [mean_arrival $aclk_pins ss]}]
while {abs($gap) > $axi_window} {
    set early [expr {$gap > 0 ? "aclk" : "clk"}]
    set root [get_nets -of_objects [get_ports $early]]
    set buffer [insert_buffer -net $root -buffer_cell $delay_buffer -buffer_name ${early}_delay]
    estimate_parasitics -placement
    set closer [expr {[mean_arrival $clk_pins ss] - [mean_arrival $aclk_pins ss]}]
    if {abs($closer) >= abs($gap)} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
    }
    set gap $closer
}
puts [format "mean arrival clk %.1f ps, aclk %.1f ps" [mean_arrival $clk_pins ss] [mean_arrival $aclk_pins ss]]

# constraints against the built tree
# the port budgets count from a register near the mean arrival, which exists only now
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
timing_summary "tree built"

# repair at both corners, in both modes
# the limits keep a tenth in hand, as sign-off's extraction reads slews a little higher
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5] -skip_vt_swap
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 5]
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary "repaired"
report_clock_latency
report_cell_usage

write_db $backend_dir/cts.odb
