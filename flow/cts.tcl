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
puts "ports given a buffer: [buffer_ports]"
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

# the tree's buffers keep their sizes, since hold repair in shift mode would size them down to hold
# cells, and design repair skips a net under case analysis, which left 426 ps of slew at SE pins
# (sign-off's limit 320 ps) on the first layout with spares
proc scan_enable_buffers {} {
    set nets [list [get_nets -of_objects [get_ports scan_en]]]
    set buffers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend buffers $cell
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $buffers
}
set scan_buffers [scan_enable_buffers]
foreach cell $scan_buffers { set_dont_touch $cell }
puts "scan_en tree: [llength $scan_buffers] buffers kept at their sizes"

# spare clock gates
# the tree leaves the spare clock gates out of its balancing, and each hangs on the leaf of its
# nearest flip-flop once the tree stands; with the 80 gates of amberjack_meq in the balancing, setup
# after the repair of this stage fell from -2.1 ps to -9.3 ps (run 013); the spare flops are sinks
# of the tree like any other flop, since hung on far leaves they gave 186 ps of clock slew (run 013)
set block [ord::get_db_block]
set spare_gates {}
foreach inst [$block getInsts] {
    if {[string match spare_*_gate [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        lappend spare_gates $inst
    }
}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_buffer BUFx4_ASAP7_75t_L
# the root cell serves every tree, the gated ones too, so it is a leaf's size; a BUFx24 there drove
# about 15 sinks behind each of 222 clock gates (run 018); the ports' own roots are then sized up
clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    {*}[flow_setting CTS_TOOL_ARGS ""]
foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_buffer]} { replace_cell $cell BUFx24_ASAP7_75t_L }
    }
}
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

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves {}
foreach pin [register_clock_pins clk] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    lappend leaves [list {*}[inst_center $inst] [[$inst findITerm CLK] getNet]]
}
foreach gate $spare_gates {
    lassign [inst_center $gate] x y
    set best ""
    set nearest 1e30
    foreach leaf $leaves {
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [lindex $leaf 2]
        }
    }
    [$gate findITerm CLK] connect $best
}
puts "spare clock gates hung on their nearest leaves: [llength $spare_gates]"
estimate_parasitics -placement

# aclk against clk
# the two clocks meet at synchronous crossings, so the earlier tree gets a buffer at its root
# as long as that brings the means nearer
set axi_window 12.0
set clk_pins [register_clock_pins clk]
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

# scan chains by clock arrival
source flow/scan_restitch.tcl
restitch_chains $flow_dir/scan_chains.tsv $backend_dir/scan_chains.tsv \
    $scan_leaf_band $scan_flop_band ff
estimate_parasitics -placement
timing_summary "chains stitched again"

# memory clocks against their drivers
# a memory asks for 50 ps of hold on every input, where a flop asks for about 5, so with its clock
# at the registers' arrival nearly every input path from a register takes hold cells; each memory's
# own clock gate is moved up its branch of the tree, one buffer stage at a time, while the hold
# slack into the memory is under its target, and a step is taken back where it would bring the
# setup slack into the memory or into the gate's enable under the setup floor, or the hold slack
# of the read paths out of the memory under the read floor
proc worst_slack_at {pins side scene} {
    set paths [find_timing_paths -to $pins -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return 1e30 }
    return [get_property [lindex $paths 0] slack]
}

proc worst_slack_from {pins side scene} {
    set paths [find_timing_paths -from $pins -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return 1e30 }
    return [get_property [lindex $paths 0] slack]
}

proc macro_clock_gate {macro} {
    set pin [lindex [get_pins -of_objects $macro -filter "is_clock"] 0]
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} { error "clock of [get_full_name $macro] has no gate" }
        set cell [get_property $driver instance]
        if {[get_property $cell is_clock_gate]} { return $cell }
        if {![get_property $cell is_buffer]} { error "clock of [get_full_name $macro] passes [get_full_name $cell]" }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
}

# hold into the memory, the smallest setup slack (into the memory, into its gate), the smallest
# hold slack of the read paths
proc memory_slacks {macro gate} {
    set inputs [get_pins -of_objects $macro -filter "direction == input && !is_clock"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set enables [get_pins -of_objects $gate -filter "direction == input && !is_clock"]
    set hold [worst_slack_at $inputs min ff]
    set setup [expr {min([worst_slack_at $inputs max ss], [worst_slack_at $enables max ss])}]
    set read [expr {min([worst_slack_from $outputs min ff], [worst_slack_from $outputs min ss])}]
    return [list $hold $setup $read]
}

# a moved gate loads the upper net and shifts every branch below it, so a step is also taken back
# where the design's worst setup or hold slack at either corner falls by over a picosecond, or its
# total hold slack at the fast corner grows
proc design_slacks {} {
    return [list [sta::worst_slack -max -scene ss] [sta::worst_slack -max -scene ff] \
        [sta::worst_slack -min -scene ss] [sta::worst_slack -min -scene ff] [sta::total_negative_slack -min -scene ff]]
}

proc worse_design {before after} {
    foreach old [lrange $before 0 3] new [lrange $after 0 3] {
        if {$new < min($old, 0.0) - 1.0} { return 1 }
    }
    return [expr {[lindex $after 4] < [lindex $before 4]}]
}

set memory_hold_target 10.0
set memory_setup_floor 30.0
set memory_read_floor 15.0
foreach macro [macro_instances] {
    set clock_pin [lindex [get_pins -of_objects $macro -filter "is_clock"] 0]
    set gate [macro_clock_gate $macro]
    lassign [memory_slacks $macro $gate] hold setup read
    set start [pin_arrival $clock_pin ff]
    set start_hold $hold
    set gate_clock [[sta::sta_to_db_inst $gate] findITerm CLK]
    set design [design_slacks]
    set steps 0
    while {$hold < $memory_hold_target} {
        set net [$gate_clock getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set upper [[$driver findITerm A] getNet]
        if {[llength [$upper getBTerms]]} break
        $gate_clock disconnect
        $gate_clock connect $upper
        estimate_parasitics -placement
        lassign [memory_slacks $macro $gate] new_hold new_setup new_read
        set new_design [design_slacks]
        if {$new_setup < min($setup, $memory_setup_floor) || $new_read < min($read, $memory_read_floor) ||
                [worse_design $design $new_design]} {
            $gate_clock disconnect
            $gate_clock connect $net
            estimate_parasitics -placement
            break
        }
        lassign [list $new_hold $new_setup $new_read $new_design] hold setup read design
        incr steps
    }
    puts [format "%-36s clock %6.1f -> %6.1f ps at ff, %d stages up, hold %6.1f -> %6.1f, setup %6.1f, read hold %6.1f ps" \
        [get_full_name $macro] $start [pin_arrival $clock_pin ff] $steps $start_hold $hold $setup $read]
}
timing_summary "memory clocks moved"

# repair at both corners, in both modes
# the limits keep a tenth in hand, as sign-off's extraction reads slews a little higher
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5] -skip_vt_swap
# thresholds only where sizing falls short; the repair swaps freely, also on paths that meet, so the
# cells with most slack go back to LVT down to the placement's SLVT target
if {[sta::worst_slack -max] < [flow_setting SETUP_MARGIN 5]} {
    set_opt_config -keep_sizing_vt 0
    repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5]
    set_opt_config -keep_sizing_vt 1
    recover_lvt $slvt_share_target $slvt_recovery_margin
}
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 5] {*}[flow_setting HOLD_TOOL_ARGS ""]
detailed_placement
check_placement
estimate_parasitics -placement
timing_summary "repaired"
report_clock_latency
report_cell_usage

write_db $backend_dir/cts.odb
