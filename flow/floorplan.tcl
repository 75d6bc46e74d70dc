source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_verilog $flow_dir/synth/$design.v
link_design $design
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {inst} { string map {\\ ""} [$inst getName] }

proc snap {value step} { expr {round($value / $step) * $step} }

proc unit_of {name} {
    set name [block_name $name]
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
    if {[regexp {^g_pll\[(\d+)\]\.} $name -> stream]} { return pll$stream }
    if {[regexp {^u_input\.} $name]} { return input }
    if {[regexp {^u_sum\.} $name]} { return sum }
    if {[regexp {^u_output\.} $name]} { return output }
    if {[regexp {^(u_regs|u_axi_sync)\.} $name]} { return registers }
    return other
}

# area by unit
# synthesis names only registers, gates and macros after their module, so every other cell takes
# the unit that most of its neighbours on shared nets belong to
set sample_rams {}
set tap_rams {}
set unnamed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    set unit [unit_of $name]
    if {[$master isBlock]} {
        if {[regexp {g_stream\[(\d+)\]\.u_samples\.u_ram$} $name -> stream]} {
            lappend sample_rams [list $stream $inst]
            set unit input
        } elseif {[regexp {g_lane\[(\d+)\]\.u_lane\.u_taps\.u_ram$} $name -> lane]} {
            lappend tap_rams [list $lane $inst]
            set unit lane$lane
        }
    }
    if {[regexp {^_} $name]} {
        lappend unnamed $inst
    } else {
        set unit_of_inst($inst) $unit
    }
}
for {set pass 0} {$pass < 8 && [llength $unnamed]} {incr pass} {
    set left {}
    foreach inst $unnamed {
        array unset votes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[info exists unit_of_inst($neighbour)]} { incr votes($unit_of_inst($neighbour)) }
            }
        }
        if {![array size votes]} { lappend left $inst; continue }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
        set unit_of_inst($inst) $best
    }
    set unnamed $left
}
array set area {}
set total_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![info exists unit_of_inst($inst)]} { set unit_of_inst($inst) other }
    set unit $unit_of_inst($inst)
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $size : $size}]
    set total_area [expr {$total_area + $size}]
}
proc unit_area {pattern} {
    set sum 0
    foreach {unit size} [array get ::area $pattern] { set sum [expr {$sum + $size}] }
    return $sum
}
puts [format "area: input %.0f lanes %.0f sum %.0f trackers %.0f output %.0f other %.0f total %.0f um2" \
    [unit_area input] [unit_area lane*] [unit_area sum] [unit_area pll*] [unit_area output] [unit_area other] $total_area]

# the fixed outline, on whole rows and sites
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of rows and sites"
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $core_margin}]
set die_height [expr {$y1 + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
puts [format "core %.3f x %.3f um, %d rows of %d sites, utilization %.1f%%" \
    $core_width $core_height $rows $sites [expr {100.0 * $total_area / ($core_width * $core_height)}]]

# routing tracks
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
# M2 has seven tracks a row, the first and last a wider step from the row edge
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# bands, west to east: input, lane array, sum tree, phase trackers
# each as wide as its share of the area, at the core's utilization
set band_area [expr {$core_utilization * $core_height}]
set input_width [expr {[unit_area input] / $band_area}]
set lanes_width [expr {[unit_area lane*] / $band_area}]
# the sum tree is fenced, and a strip some fifty sites wide filled at the core's utilization left
# eight flip-flops without a place once placement had sized its cells up, so it gets a tenth more room
set sum_width [expr {1.1 * [unit_area sum] / $band_area}]
set spare [expr {$core_width - $input_width - $lanes_width - $sum_width - ([unit_area pll*] + [unit_area output]) / $band_area}]
set lanes_width [expr {$lanes_width + $spare}]
set lanes_x0 [expr {$x0 + $input_width}]
set lanes_x1 [expr {$lanes_x0 + $lanes_width}]
set sum_x1 [expr {$lanes_x1 + $sum_width}]
puts [format "bands: input %.1f um, lanes %.1f um, sum %.1f um, trackers %.1f um" \
    $input_width $lanes_width $sum_width [expr {$x1 - $sum_x1}]]

set ram_master [[lindex $sample_rams 0 1] getMaster]
set sample_ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set sample_ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set tap_master [[lindex $tap_rams 0 1] getMaster]
set tap_ram_width [expr {double([$tap_master getWidth]) / $dbu}]
set tap_ram_height [expr {double([$tap_master getHeight]) / $dbu}]

# macros sit on a 2.16 um grid in y, which is both a row and an M4 track step
set macro_step 2.16

# sample memories in a column against the west edge, stream 0 at the north, pins facing east
# to the port and bus registers; standing flush with the core they leave no short rows to their west
set sample_x $x0
set pin_exclusions {}
foreach entry $sample_rams {
    lassign $entry stream inst
    set center [expr {$y1 - ($stream + 0.5) * $core_height / 4}]
    set y [snap [expr {$center - $sample_ram_height / 2}] $macro_step]
    place_macro -macro_name [$inst getName] -location [list $sample_x $y] -orientation MY
    lappend pin_exclusions -exclude left:[expr {$y - $macro_halo}]-[expr {$y + $sample_ram_height + $macro_halo}]
}

# lane array, lane k in row k / columns from the north and column k % columns from the west
# lanes 2p and 2p+1 share a row and face each other: the even lane's memory stands at the east
# side of its region and the odd lane's at the west side, back to back, with pins facing their logic
set lane_count [llength $tap_rams]
set lane_rows [expr {($lane_count + $lane_columns - 1) / $lane_columns}]
set column_width [expr {$lanes_width / $lane_columns}]
set row_span [expr {$core_height / $lane_rows}]
foreach entry $tap_rams {
    lassign $entry lane inst
    set row [expr {$lane / $lane_columns}]
    set column [expr {$lane % $lane_columns}]
    set center [expr {$y1 - ($row + 0.5) * $row_span}]
    set y [snap [expr {$center - $tap_ram_height / 2}] $macro_step]
    set pair_edge [expr {$lanes_x0 + (($column / 2) * 2 + 1) * $column_width}]
    if {$column % 2 == 0} {
        set x [expr {$pair_edge - $macro_halo - $tap_ram_width}]
        set orientation R0
    } else {
        set x [expr {$pair_edge + $macro_halo}]
        set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $y] -orientation $orientation
}

# placement regions
# each lane has its cell of the grid and each phase tracker its quarter of the east band, as a start
# for placement; the sum tree is fenced into the strip east of the array and the AXI engine with
# the register file into a strip along the south edge, behind its pins, where the placer would
# otherwise pull both into the middle of the lanes that they serve
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    lappend members($unit_of_inst($inst)) $inst
}

proc add_region {unit type x_lo y_lo x_hi y_hi} {
    global block dbu members area
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType $type
    odb::dbBox_create $region [expr {round($x_lo * $dbu)}] [expr {round($y_lo * $dbu)}] \
        [expr {round($x_hi * $dbu)}] [expr {round($y_hi * $dbu)}]
    set group [odb::dbGroup_create $region $unit]
    foreach inst $members($unit) { $group addInst $inst }
    puts [format "region %s: %.1f x %.1f um, %d cells, %.0f%% of its area" $unit \
        [expr {$x_hi - $x_lo}] [expr {$y_hi - $y_lo}] [llength $members($unit)] \
        [expr {100 * $area($unit) / (($x_hi - $x_lo) * ($y_hi - $y_lo))}]]
}

foreach entry $tap_rams {
    set lane [lindex $entry 0]
    set row [expr {$lane / $lane_columns}]
    set column [expr {$lane % $lane_columns}]
    set left [expr {$lanes_x0 + $column * $column_width}]
    set top [expr {$y1 - $row * $row_span}]
    add_region lane$lane SUGGESTED $left [expr {$top - $row_span}] [expr {$left + $column_width}] $top
}
set middle [expr {$die_width / 2}]
set axi_x0 [expr {$middle + 10}]
set axi_x1 [expr {$x1 - 5}]
set axi_y1 [expr {$y0 + [snap [expr {$area(registers) / $core_utilization / ($axi_x1 - $axi_x0)}] $row_height] + $row_height}]
add_region registers EXCLUSIVE $axi_x0 $y0 $axi_x1 $axi_y1
add_region sum EXCLUSIVE $lanes_x1 $axi_y1 $sum_x1 $y1
for {set stream 0} {$stream < 4} {incr stream} {
    set top [expr {$y1 - $stream * $core_height / 4}]
    add_region pll$stream SUGGESTED $sum_x1 [expr {$top - $core_height / 4}] $x1 $top
}

# halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst -$halo -$halo $halo $halo
}

# rows and taps
# row pieces under the tap span beside a macro would get no tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# pins
# samples west and symbols east, each stream in its own quarter of the edge from the north;
# AXI, scan, clocks and resets south, the clocks and resets in the middle
set quarter [expr {$core_height / 4}]
for {set stream 0} {$stream < 4} {incr stream} {
    set top [expr {$y1 - $stream * $quarter}]
    set bottom [expr {$top - $quarter}]
    set samples {}
    for {set bit [expr {40 * $stream}]} {$bit < 40 * $stream + 40} {incr bit} { lappend samples "smp_data\[$bit\]" }
    if {$stream == 0} { lappend samples smp_valid smp_en }
    set_io_pin_constraint -pin_names $samples -region left:$bottom-$top
    set symbols {}
    for {set bit [expr {34 * $stream}]} {$bit < 34 * $stream + 34} {incr bit} { lappend symbols "sym_data\[$bit\]" }
    if {$stream == 0} { lappend symbols sym_valid }
    set_io_pin_constraint -pin_names $symbols -region right:$bottom-$top
}
set_io_pin_constraint -pin_names [lmap port [get_ports {s_axi_*}] {get_name $port}] -region bottom:$axi_x0-$axi_x1
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_*}] {get_name $port}] -region bottom:[expr {$x0 + 5}]-[expr {$middle - 10}]
set pin_step 0.96
set index 0
foreach port {rst_n clk aclk aresetn} {
    set x [snap [expr {$middle + ($index - 1.5) * $pin_step}] 0.048]
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list [expr {$x + 0.012}] 0] -force_to_die_boundary
    incr index
}
# no sample pin in front of a memory, whose M4 blockage would turn its wire away
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5 -min_distance 2 \
    -min_distance_in_tracks {*}$pin_exclusions

# routing layers
set_routing_layers -signal $signal_layers

# M7 bands kept free for the chip's buses
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set tracks [expr {int(floor(($die_width - $m7_offset) / $m7_pitch)) + 1}]
set bands [expr {int(ceil(double($tracks) / $m7_band_period_tracks))}]
set period [expr {$tracks / $bands}]
set band_tracks [expr {int(ceil($period * $m7_reserved_share))}]
set reserved 0
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $period + ($period - $band_tracks) / 2}]
    set left [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 4}]
    set right [expr {$m7_offset + ($first + $band_tracks - 1) * $m7_pitch + $m7_pitch / 4}]
    odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] \
        [expr {round($die_height * $dbu)}]
    incr reserved $band_tracks
}
puts [format "M7: %d of %d tracks reserved in %d bands of %d tracks every %d" \
    $reserved $tracks $bands $band_tracks $period]

# spare cells
# the clusters join the netlist here and are placed on their grid after the scan swap; every input
# is tied through the cluster's own tie cells and the outputs stay open
# the flops take clk itself: behind their own gate, closed in functional mode, the timer held them
# unclocked in both modes and the scan inputs after them unconstrained (run 013), so the gate stands
# beside them with its output open
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set prefix [format "spare_x%02dy%02d" $column $row]
        foreach {cell master} $spare_mix {
            set found [$db findMaster $master]
            if {$found eq "NULL"} { error "spare cell $cell: no master $master" }
            set spare_cell($cell) [odb::dbInst_create $block $found ${prefix}_$cell]
        }
        set low [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        [$spare_cell(tielo) findITerm L] connect $low
        [$spare_cell(tiehi) findITerm H] connect $high
        [$spare_cell(gate) findITerm CLK] connect $clock_net
        [$spare_cell(gate) findITerm ENA] connect $low
        [$spare_cell(gate) findITerm SE] connect $scan_enable
        foreach flop {flop0 flop1} {
            [$spare_cell($flop) findITerm CLK] connect $clock_net
            [$spare_cell($flop) findITerm D] connect $low
            [$spare_cell($flop) findITerm SE] connect $scan_enable
        }
        foreach {cell master} $spare_mix {
            if {$cell in {flop0 flop1 gate tiehi tielo}} continue
            set net [expr {$cell in {nand2 aoi22} ? $high : $low}]
            foreach iterm [$spare_cell($cell) getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
            $spare_cell($cell) setDoNotTouch 1
        }
        $spare_cell(tiehi) setDoNotTouch 1
        $spare_cell(tielo) setDoNotTouch 1
        $low setDoNotTouch 1
        $high setDoNotTouch 1
    }
}
puts "spares: [expr {$spare_columns * $spare_rows}] clusters of [expr {[llength $spare_mix] / 2}] cells"

# the synthesized netlist with the spare cells, which sign-off compares the final netlist with
set taps {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match TAPCELL* [$master getName]]} { lappend taps [$master getName] }
    }
}
write_verilog -remove_cells $taps $flow_dir/2_floorplan.v

write_db $flow_dir/2_floorplan.odb
