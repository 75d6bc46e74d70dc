set design amberjack_meq
# instance names of the block's units start with this (a derivative's wrapper adds its instance)
set hier_prefix ""
# an instance name inside the block, without the prefix of a derivative's wrapper
proc block_name {name} {
    set length [string length $::hier_prefix]
    if {$length && [string equal -length $length $::hier_prefix $name]} { return [string range $name $length end] }
    return $name
}
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram_32x46.lef $platform_dir/lef/fakeregfile_32x46.lef]
set slow_libs {}
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
set macro_libs [list $platform_dir/lib/NLDM/fakeram_32x46.lib $platform_dir/lib/NLDM/fakeregfile_32x46.lib]
# the scan flops stay free so that repair can size them once the flops are swapped
set dont_use {DFFHQx4_* DFFLQx4_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# the outline is fixed: the frozen netlist at the specification's starting utilization of 62%
# and an aspect of 1.5 gave 420 rows of 3,150 sites (Floorplan, section Outline); a later
# synthesis or ECO fits into it and never moves it
set core_width 170.100
set core_height 113.400
set core_margin 2.16
# the unit bands are sized at the starting utilization
set core_utilization 0.62
set macro_halo 2.16
set min_row_width 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# the lane array is laid out in rows of this many lanes
set lane_columns 2

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set m7_pitch 0.064
set m7_offset 0.016
# a third of the M7 tracks stay free for the chip's buses, in vertical bands
set m7_band_period_tracks 300
set m7_reserved_share [expr {1.0 / 3}]

# power grid
set m5_strap_width 0.120
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_pitch 5.400
set m7_strap_width 0.544
set m7_strap_spacing 0.576
# pairs of M7 straps in each gap between reserved bands
set m7_strap_pairs 2

# scan
set scan_chains 8
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_output_gate AND2x2_ASAP7_75t_L
# after the clock tree the chains are stitched again leaf by leaf: leaves snake through bands of
# this height, and the flops of a leaf through bands of two rows
set scan_leaf_band 8.64
set scan_flop_band 0.54

# spare cells
# clusters on a grid of columns and rows over the core, about 1.5% of the placed cells, the first
# column inside the input band and the first row inside the register strip; a grid point on a
# memory or a tap takes the nearest free place within the search distance
set spare_columns 10
set spare_rows 8
set spare_edge_x 3.3
set spare_edge_y 1.62
set spare_search 12.0
# no logic cell lies farther than this from the centre of a cluster (Manhattan, um)
set spare_reach_max 20.0
set spare_mix {
    inv_small INVx1_ASAP7_75t_L
    inv_large INVx4_ASAP7_75t_SL
    buf_small BUFx2_ASAP7_75t_L
    buf_large BUFx4f_ASAP7_75t_SL
    nand2 NAND2x1_ASAP7_75t_SL
    nor2 NOR2x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_SL
    oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_SL
    hold HB1xp67_ASAP7_75t_L
    flop0 SDFHx1_ASAP7_75t_L
    flop1 SDFHx1_ASAP7_75t_L
    gate ICGx2_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}

# placement
set place_density 0.70
# SLVT stays under 32% of the cells, with room for the tree and hold buffers
set slvt_share_max 0.32
set slvt_share_target 0.29
set slvt_recovery_margin 15
set threads 8

# decap
# kit decap cells go in after the repair on global routes, on this share of the free area, with
# free sites kept beside every flip-flop and clock gate and free strips beside the memories
# (Floorplan, section Decap)
set decap_share 0.5
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L}
set decap_keep_sites 4
set decap_memory_keep 3.0

# a derivative level reads its own settings last (LEVEL_SETTINGS), over those above
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
