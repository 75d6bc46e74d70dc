source flow/settings.tcl
set_thread_count $threads

foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $flow_dir/4_spares.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
# tool hooks, such as power priced by the workload's activity
if {[info exists ::env(STEP_HOOKS)]} {
    foreach hook $::env(STEP_HOOKS) { source $hook }
}
file mkdir $flow_dir/reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# planned regions as a start
# the placer holds every region as a fence, so the suggested ones only seed the placement: each
# member starts at a random spot of its region, the region goes, and global placement carries on
expr {srand(1)}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {[$region getRegionType] ne "SUGGESTED"} continue
    set box [lindex [$region getBoundaries] 0]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach inst [$group getInsts] {
        $inst setLocation [expr {[$box xMin] + int(rand() * $width)}] [expr {[$box yMin] + int(rand() * $height)}]
        $inst setPlacementStatus PLACED
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# global placement
global_placement -timing_driven -incremental -density $place_density

# scan chains
# a flop's clock is found by walking back from its clock pin through buffers and clock gates to a port
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { error "clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [$iterm getName] passes $master [$inst getName]"
        }
    }
}

set clk_flops {}
set aclk_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend clk_flops $entry }
        aclk { lappend aclk_flops $entry }
        default { error "[$inst getName] is on neither clk nor aclk" }
    }
}

# order one chain: north in the west half of its stripe and back south in the east half,
# snaking through bins of eight rows, so that both ends lie near the scan pins on the south edge
proc chain_order {flops bin} {
    set flops [lsort -integer -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
        set bins {}
        foreach entry $part { dict lappend bins [expr {[lindex $entry 2] / $bin}] $entry }
        set keys [lsort -integer [dict keys $bins]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $bins $key]]
            if {$flip} { set row [lreverse $row] }
            lappend order {*}$row
            set flip [expr {!$flip}]
        }
    }
    return $order
}

# a chain must not end on a synchronizer stage, so such a flop trades places with one before it
proc unsync_tail {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp {_sync\.} [string map {\\ ""} [[lindex $order $index 0] getName]]]} break
    }
    if {$index < 0} { error "a chain holds only synchronizer stages" }
    if {$index != $last} {
        set entry [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $entry
    }
    return $order
}

set clk_chains [expr {$scan_chains - 1}]
set clk_flops [lsort -integer -index 1 $clk_flops]
set count [llength $clk_flops]
set bin [expr {round(8 * $row_height * $dbu)}]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $count / $clk_chains}]
    set last [expr {($chain + 1) * $count / $clk_chains - 1}]
    lappend chains [list clk [unsync_tail [chain_order [lrange $clk_flops $first $last] $bin]]]
}
lappend chains [list aclk [unsync_tail [chain_order $aclk_flops $bin]]]

proc drives_nothing {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return 0 }
    }
    return 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_output_gate]
set record [open $flow_dir/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tinstance\tinverts"
set chain 0
foreach entry $chains {
    lassign $entry clock order
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${chain}_$position"]
            $output connect $previous
        }
        puts $record "$chain\t$position\t$clock\t[string map {\\ ""} [$inst getName]]\t1"
        incr position
    }

    # scan_out reads 0 while scan_en is low, as the RTL ties it, so functional mode stays equal to the RTL
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
        set tie [$driver getInst]
        $driver disconnect
        if {[drives_nothing $tie]} { odb::dbInst_destroy $tie }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $port_net
    set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin]}]
    $gate setPlacementStatus PLACED
    puts "scan chain $chain: [llength $order] flops on $clock"
    incr chain
}
close $record
global_connect

# legalize and repair
detailed_placement
estimate_parasitics -placement
# scan_en is held by case analysis and would keep every scan flop as a load without -case_ports
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
# sizing and buffering first, thresholds only where they fall short
repair_timing -setup -skip_vt_swap
if {[worst_slack -max] < 0} {
    repair_timing -setup
}
detailed_placement

# threshold mix
source flow/vt_mix.tcl
estimate_parasitics -placement
recover_lvt $slvt_share_target $slvt_recovery_margin
check_placement

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $flow_dir/reports/5_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $flow_dir/reports/5_place_paths.rpt
report_design_area

write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
