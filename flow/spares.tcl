source flow/settings.tcl
set_thread_count $threads

read_db $flow_dir/4_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]

# rows by their lower edge, each a list of row pieces {x_lo x_hi}
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]

# cells already placed (taps and end caps), by row
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM PLACED LOCKED}} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_free {y x_lo x_hi} {
    global row_pieces taken
    if {![dict exists $row_pieces $y]} { return 0 }
    set inside 0
    foreach piece [dict get $row_pieces $y] {
        if {$x_lo >= [lindex $piece 0] && $x_hi <= [lindex $piece 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x_lo < [lindex $span 1] && $x_hi > [lindex $span 0]} { return 0 }
        }
    }
    return 1
}

# cluster layout
# the logic cells fill one row and the flops, their clock gate and the ties the row above
set cells {}
foreach {cell master} $spare_mix {
    set found [$db findMaster $master]
    if {$found eq "NULL"} { error "spare cell $cell: no master $master" }
    dict set cells $cell $found
}
set upper_cells {flop0 flop1 gate tiehi tielo}
set lower_cells [lmap cell [dict keys $cells] { if {$cell in $upper_cells} continue; set cell }]
proc span_width {names} {
    global cells
    set width 0
    foreach name $names { incr width [[dict get $cells $name] getWidth] }
    return $width
}
set cluster_width [expr {max([span_width $lower_cells], [span_width $upper_cells])}]

# grid points over the core, the outer ones inside the input band and the register strip; a point
# on a memory or tap moves to the nearest free place of two rows
set core [$block getCoreArea]
set edge_x [expr {$spare_edge_x * $dbu}]
set edge_y [expr {$spare_edge_y * $dbu}]
set pitch_x [expr {([$core dx] - 2 * $edge_x) / ($spare_columns - 1)}]
set pitch_y [expr {([$core dy] - 2 * $edge_y) / ($spare_rows - 1)}]
set search [expr {round($spare_search * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# the group of the fenced region that holds a cluster, or "straddles" where it lies only partly inside one
proc exclusive_group {x0 y0 x1 y1} {
    global block
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "EXCLUSIVE"} continue
        foreach box [$region getBoundaries] {
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax] || $y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
            return straddles
        }
    }
    return ""
}

proc place_row {names x y orient prefix group} {
    global cells block taken
    set start $x
    foreach name $names {
        set inst [$block findInst ${prefix}_$name]
        if {$inst eq "NULL"} { error "no spare cell ${prefix}_$name in the netlist" }
        if {[$inst getMaster] ne [dict get $cells $name]} { error "${prefix}_$name is not [[dict get $cells $name] getName]" }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$group ne ""} { $group addInst $inst }
        incr x [[dict get $cells $name] getWidth]
    }
    dict lappend taken $y [list $start $x]
}

proc row_orient {y} {
    global block
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
    }
    error "no row at $y"
}

set clusters 0
set moved {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set cx [expr {[$core xMin] + $edge_x + $column * $pitch_x}]
        set cy [expr {[$core yMin] + $edge_y + $row * $pitch_y}]
        set candidates {}
        foreach y $row_ys {
            if {abs($y + $row_step - $cy) > $search} continue
            set x_first [expr {int(($cx - $cluster_width / 2 - $search - [$core xMin]) / $site_step) * $site_step + [$core xMin]}]
            for {set x $x_first} {$x <= $cx + $search} {incr x $site_step} {
                set distance [expr {abs($x + $cluster_width / 2 - $cx) + abs($y + $row_step - $cy)}]
                lappend candidates [list $distance $x $y]
            }
        }
        set spot ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            set upper [expr {$y + $row_step}]
            if {[row_free $y $x [expr {$x + $cluster_width}]] && [row_free $upper $x [expr {$x + $cluster_width}]] &&
                    [exclusive_group $x $y [expr {$x + $cluster_width}] [expr {$upper + $row_step}]] ne "straddles"} {
                set spot [list $x $y $distance]
                break
            }
        }
        if {$spot eq ""} { error "no place for the spare cluster of column $column, row $row" }
        lassign $spot x y distance
        set name [format "x%02dy%02d" $column $row]
        set prefix spare_$name
        set group [exclusive_group $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_step}]]
        place_row $lower_cells $x $y [row_orient $y] $prefix $group
        place_row $upper_cells $x [expr {$y + $row_step}] [row_orient [expr {$y + $row_step}]] $prefix $group
        if {$distance > $dbu} { lappend moved [format "%s %.1f um" $name [expr {double($distance) / $dbu}]] }
        incr clusters
    }
}
global_connect

set count 0
set width 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        if {[$inst getPlacementStatus] ne "FIRM"} { error "spare cell [$inst getName] is not on the grid" }
        incr count
        incr width [[$inst getMaster] getWidth]
    }
}
puts [format "spares: %d clusters of %d cells, %d cells, %.1f um2, cluster %.2f x %.2f um, pitch %.2f x %.2f um" \
    $clusters [dict size $cells] $count [expr {double($width) * $row_step / $dbu / $dbu}] \
    [expr {double($cluster_width) / $dbu}] [expr {2.0 * $row_height}] \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
puts "spares: [llength $moved] clusters moved off their grid point: [join $moved {, }]"

write_db $flow_dir/4_spares.odb
