source flow/settings.tcl
set_thread_count $threads

read_db $flow_dir/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
array set twin $scan_cells

# every flip-flop takes its scan twin, but the first two stages of the reset synchronizers,
# which clear asynchronously and have no twin
# the twin has more pins than the plain cell, so the cell is made anew under the old name
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        if {[regexp {^DFFASRHQNx1_} [$master getName]] && [regexp {_sync\.released\[[01]\]} $name]} {
            lappend kept $name
            continue
        }
        if {[regexp {^ICG} [$master getName]]} continue
        # spare flops are scan flops already
        if {[regexp {^SDFH} [$master getName]] && [string match spare_* $name]} continue
        error "no scan twin for $name ([$master getName])"
    }
    set scan_master [$db findMaster $twin($size)_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master "scan_swap_$swapped"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $scan_inst }
    set old_name [$inst getName]
    odb::dbInst_destroy $inst
    $scan_inst rename $old_name
    incr swapped
}
global_connect

puts "scan: $swapped flip-flops swapped, [llength $kept] kept plain: [join $kept {, }]"
if {[llength $kept] != 4} { error "expected the first two stages of two reset synchronizers, found [llength $kept]" }

write_db $flow_dir/4_scan.odb
