source flow/settings.tcl
set_thread_count $threads

read_db $flow_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the M7 straps go where the reserved bands leave room, in pairs spread evenly over each gap
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend bands [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set bands [lsort -real -index 0 $bands]
set band_pitch [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set gap_left [lindex $bands 0 1]
set gap [expr {[lindex $bands 1 0] - $gap_left}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# core grid, pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
for {set pair 0} {$pair < $m7_strap_pairs} {incr pair} {
    set center [expr {$gap_left + ($pair + 0.5) * $gap / $m7_strap_pairs}]
    set offset [expr {$center - $core_x0 - $m7_strap_width - $m7_strap_spacing / 2}]
    while {$offset - $band_pitch > 0} { set offset [expr {$offset - $band_pitch}] }
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $band_pitch \
        -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# memories: their M4 supply stripes meet M5 straps of their own
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_32x46 fakeregfile_32x46} \
    -halo 0.5 -starts_with POWER
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 1.536 -offset 0.552
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# rows that end beside a memory run past their last M5 strap, and the clock gates and pin buffers
# that crowd there draw enough to drop 20 mV, so such rail ends get straps of their own
pdngen -feed_rail_ends

# report
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $flow_dir/3_pdn.odb
