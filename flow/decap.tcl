# decap cells on free sites after the repair on global routes
# sites beside every flip-flop, clock gate and memory input stay free for the ECO stage's sizing and
# hold cells; the gaps nearest to clock buffers and in the lane array are filled first, up to a share
# of the free area

proc decap_masters {} {
    global decap_cells
    set masters {}
    foreach name $decap_cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "no decap cell $name" }
        lappend masters $master
    }
    return [lsort -integer -decreasing -command {apply {{a b} { expr {[$a getWidth] - [$b getWidth]} }}} $masters]
}

# the intervals of a sorted list of {lo hi} spans that lie outside them, within lo and hi
proc decap_free_spans {lo hi spans} {
    set free {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {$b <= $lo} continue
        if {$a >= $hi} break
        if {$a > $lo} { lappend free [list $lo $a] }
        set lo [expr {max($lo, $b)}]
    }
    if {$hi > $lo} { lappend free [list $lo $hi] }
    return $free
}

proc insert_decaps {share} {
    global decap_keep_sites decap_memory_keep site_width hier_prefix
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round($site_width * $dbu)}]
    set keep [expr {$decap_keep_sites * $site}]
    set memory_keep [expr {round($decap_memory_keep * $dbu)}]

    # occupied and kept spans by row
    set occupied {}
    set kept {}
    set memories {}
    set clock_buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            lappend memories $box
            continue
        }
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$master isSequential] || [regexp {^ICG} [$master getName]]} {
            dict lappend kept [$box yMin] [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    lappend clock_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    break
                }
            }
        }
    }

    # lane regions: the span of the lane array's cells
    set lane_x0 1e12
    set lane_x1 -1e12
    foreach inst [$block getInsts] {
        if {![string match "${hier_prefix}g_lane*" [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set lane_x0 [expr {min($lane_x0, [$box xMin])}]
        set lane_x1 [expr {max($lane_x1, [$box xMax])}]
    }

    # steps of 5 um bins to the nearest clock buffer, up to three
    set bin [expr {5 * $dbu}]
    set near {}
    foreach buffer $clock_buffers {
        set bx [expr {[lindex $buffer 0] / $bin}]
        set by [expr {[lindex $buffer 1] / $bin}]
        for {set dx -2} {$dx <= 2} {incr dx} {
            for {set dy -2} {$dy <= 2} {incr dy} {
                set steps [expr {abs($dx) + abs($dy)}]
                if {$steps > 2} continue
                set key [expr {$bx + $dx}],[expr {$by + $dy}]
                if {![dict exists $near $key] || [dict get $near $key] > $steps} { dict set near $key $steps }
            }
        }
    }

    # free gaps of every row, less the kept spans and the strips in front of the memories
    set gaps {}
    set free_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
        set reserved $taken
        if {[dict exists $kept $y]} { lappend reserved {*}[dict get $kept $y] }
        foreach memory $memories {
            if {$y + [$box dy] <= [$memory yMin] - $memory_keep || $y >= [$memory yMax] + $memory_keep} continue
            lappend reserved [list [expr {[$memory xMin] - $memory_keep}] [expr {[$memory xMax] + $memory_keep}]]
        }
        foreach span [decap_free_spans [$box xMin] [$box xMax] $taken] {
            incr free_area [expr {([lindex $span 1] - [lindex $span 0]) * [$box dy]}]
        }
        foreach span [decap_free_spans [$box xMin] [$box xMax] $reserved] {
            lassign $span lo hi
            # gaps snap to the site grid of the row
            set lo [expr {[$box xMin] + int(ceil(double($lo - [$box xMin]) / $site)) * $site}]
            set hi [expr {[$box xMin] + int(floor(double($hi - [$box xMin]) / $site)) * $site}]
            if {$hi - $lo < $site} continue
            set cx [expr {($lo + $hi) / 2}]
            set cy [expr {$y + [$box dy] / 2}]
            set key [expr {$cx / $bin}],[expr {$cy / $bin}]
            set steps [expr {[dict exists $near $key] ? [dict get $near $key] : 3}]
            # a gap in the lane array ranks one step nearer to a clock buffer
            set rank [expr {$steps - ($cx >= $lane_x0 && $cx <= $lane_x1 ? 1 : 0)}]
            # gaps of one rank are taken in a scattered order, so that a partial share spreads over the core
            set scatter [expr {(($lo / $site) * 7919 + ($y / [$box dy]) * 104729) % 1009}]
            lappend gaps [list $rank $lo $hi $y [$row getOrient] $scatter]
        }
    }

    # fill the gaps by rank, the widest cells first
    set target [expr {$share * $free_area}]
    set masters [decap_masters]
    set area 0
    set count 0
    foreach gap [lsort -integer -index 0 [lsort -integer -index 5 $gaps]] {
        if {$area >= $target} break
        lassign $gap rank lo hi y orient scatter
        set x $lo
        foreach master $masters {
            set width [$master getWidth]
            while {$x + $width <= $hi && $area < $target} {
                set inst [odb::dbInst_create $block $master decap_$count]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x $width
                incr area [expr {$width * [$master getHeight]}]
                incr count
            }
        }
    }
    global_connect
    puts [format "decap: %d cells, %.1f um2, %.1f%% of %.1f um2 free (share %.2f)" $count \
        [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $area / max(1, $free_area)}] \
        [expr {double($free_area) / $dbu / $dbu}] $share]
    return $count
}
