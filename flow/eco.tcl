source flow/corners.tcl
load_design $backend_dir/route.odb {ss ff}
set ::clock_tree_built 1
read_constraints
set_flow_cell_rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# parasitics of the routed design, extracted in a session of their own
foreach scene [get_scenes] {
    set name [get_name $scene]
    read_spef -corner $name $backend_dir/route.[scene_corner $name].spef
}
timing_summary "routed, extracted"

# cells as they stand before the edits
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
}

global_route -start_incremental

# aclk against clk on extracted wires
# the tree stage evens the two means with whole delay buffers on estimated wires, and after
# routing they stood 16.3 ps apart at SS on amberjack_meq's first layout with the early resets;
# the delay buffers are resized one at a time while that brings the means nearer. A trial keeps
# the routed wires of the old cell, so the gap after rerouting is printed at the end
set offset_target [flow_setting CLOCK_OFFSET_TARGET 5.0]
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
foreach clock {clk aclk} {
    set clock_pins($clock) [register_clock_pins $clock]
    set mean($clock) [mean_arrival $clock_pins($clock) ss]
}
set gap [expr {$mean(aclk) - $mean(clk)}]
puts [format "eco: aclk against clk %+.1f ps at ss" $gap]
while {abs($gap) > $offset_target} {
    set best {}
    foreach clock {clk aclk} {
        set other [expr {$clock eq "clk" ? "aclk" : "clk"}]
        foreach cell [get_cells -quiet ${clock}_delay*] {
            set old [get_property $cell ref_name]
            foreach size $delay_sizes {
                if {$size eq $old} continue
                replace_cell $cell $size
                set trial [expr {[mean_arrival $clock_pins($clock) ss] - $mean($other)}]
                if {$clock eq "clk"} { set trial [expr {-$trial}] }
                if {abs($trial) < abs($gap) - 0.5 && ($best eq {} || abs($trial) < abs([lindex $best 3]))} {
                    set best [list $cell $size $clock $trial]
                }
                replace_cell $cell $old
            }
        }
    }
    if {$best eq {}} break
    lassign $best cell size clock gap
    replace_cell $cell $size
    set mean($clock) [mean_arrival $clock_pins($clock) ss]
    puts [format "eco: %s as %s, aclk against clk %+.1f ps at ss" [get_full_name $cell] $size $gap]
}

# sizing and buffering only
# pin swaps, clones and rebuilt logic would move cells that the router has wired; threshold
# swaps are allowed here, as this repair takes on the failing paths alone
repair_design -slew_margin 10 -cap_margin 10
set_opt_config -keep_sizing_vt 0
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5] -skip_pin_swap -skip_gate_cloning
# the last hold repair aims further than the earlier ones: sign-off read the worst hold 1.1 ps under
# this timer on the layout of 74d95f3 (+3.9 ps against +5.0), 3.2 ps under it on the first layout
# of amberjack_meq_t12 for release 1.4 (+4.8 ps against +8.0, run 019) and 2.3 ps under it at a tap
# memory of amberjack_meq (+7.7 ps against +10.0, run 021); flat timing at the chip reads hold inside
# a block a few ps worse than the block alone
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 12] {*}[flow_setting HOLD_TOOL_ARGS ""]

# hold at the input ports
# sign-off times port paths from a reference register with no credit for the clock path that it
# shares with the capturing register, and read them up to 20 ps worse than this timer; a port
# path under the port margin gets a hold cell at its register, where setup has room for it
set port_margin [flow_setting PORT_HOLD_MARGIN 30]
set hold_cell HB1xp67_ASAP7_75t_L
set padded {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $port_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[dict exists $padded [get_full_name $pin]]} continue
    dict set padded [get_full_name $pin] 1
    set setup [find_timing_paths -to $pin -path_delay max]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < 4 * $port_margin} continue
    insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name port_hold
}
puts "eco: [dict size $padded] input port paths under $port_margin ps of hold"

# ports that meet logic again, where a repair removed the buffers that were their only loads
puts "eco: [buffer_ports] ports given a buffer"

# only new and resized cells may move in legalization
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $changed] cells new or resized"

# distance of each new cell from the cells on its nets, which grows where the rows near them are full
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set distances {}
foreach inst $changed {
    if {[info exists before([$inst getName])]} continue
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [inst_center [$other getInst]] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr count
        }
    }
    if {!$count} continue
    lassign [inst_center $inst] x y
    lappend distances [expr {(abs($x - $sx / $count) + abs($y - $sy / $count)) / [$block getDbUnitsPerMicron]}]
}
set far [llength [lmap distance $distances { if {$distance > 5.0} { set distance } else continue }]]
set total [tcl::mathop::+ 0.0 {*}$distances]
puts [format "eco: %d new cells, %.2f um from their nets' cells on average, %.2f um at most, %d over 5 um" \
    [llength $distances] [expr {$total / max(1, [llength $distances])}] [tcl::mathfunc::max 0.0 {*}$distances] $far]

# wires of every net at a changed cell are routed again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $backend_dir/eco_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $backend_dir/eco_antenna.rpt
write_db $backend_dir/eco.odb

# timing after the edits, extracted once the database is written
load_parasitics
timing_summary "after the ECO"
foreach scene {ss ff} {
    puts [format "eco: aclk against clk %+.1f ps at %s after rerouting" \
        [expr {[mean_arrival [register_clock_pins aclk] $scene] - [mean_arrival [register_clock_pins clk] $scene]}] $scene]
}
