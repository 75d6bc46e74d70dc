# scan chains stitched again once the clock tree stands
# stitched by location before the tree, a chain steps between flops on different leaves of the
# tree every few flops, and wherever the next flop's clock comes later than its predecessor's, the
# short QN to SI path misses hold and takes hold cells (2,884 of 4,012 at the tree stage of the
# first layout); here the flops of each leaf follow each other, leaves follow by nearest neighbour
# with a leaf of a later clock counted further away, and each step stays short, because the SI
# wire loads the flop's functional QN net
# the chains keep their clocks, their number and their lengths; the chain record is written anew

proc restitch_plain {name} { string map {\\ ""} $name }

proc restitch_read_record {path} {
    set handle [open $path]
    gets $handle
    set entries {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain position clock instance inverts
        lappend entries [list $chain $position $clock $instance]
    }
    close $handle
    return $entries
}

# nearest neighbour order of items {x y payload} from a start point
proc restitch_nearest {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order $item
        lassign $item x y
    }
    return $order
}

# one chain: flops as {inst x y leaf arrival}
# the leaves follow each other in a snake through bands of the chain's height, north in the west
# half of the chain and back south in the east half as before the tree, each leaf at the place of
# its centroid, so that every step between leaves stays short; the flops of a leaf snake through
# bands of two rows, starting at the end nearer to the previous flop
proc restitch_snake {items band key_x key_y} {
    set bins {}
    foreach item $items {
        dict lappend bins [expr {int(floor([lindex $item $key_y] / $band))}] $item
    }
    set order {}
    set flip 0
    foreach key [lsort -integer [dict keys $bins]] {
        set row [lsort -real -index $key_x [dict get $bins $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

proc restitch_order {flops leaf_band flop_band} {
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [lindex $flop 3] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sx 0.0
        set sy 0.0
        foreach flop $members {
            set sx [expr {$sx + [lindex $flop 1]}]
            set sy [expr {$sy + [lindex $flop 2]}]
        }
        lappend groups [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
    }
    set groups [lsort -real -index 0 $groups]
    set half [expr {[llength $groups] / 2}]
    set west [restitch_snake [lrange $groups 0 [expr {$half - 1}]] $leaf_band 0 1]
    set east [lreverse [restitch_snake [lrange $groups $half end] $leaf_band 0 1]]
    set order {}
    set x ""
    set y ""
    foreach group [concat $west $east] {
        set members [restitch_snake [lindex $group 2] $flop_band 1 2]
        if {$x ne ""} {
            set first [lindex $members 0]
            set last [lindex $members end]
            if {abs([lindex $last 1] - $x) + abs([lindex $last 2] - $y) <
                    abs([lindex $first 1] - $x) + abs([lindex $first 2] - $y)} {
                set members [lreverse $members]
            }
        }
        lappend order {*}$members
        set x [lindex $order end 1]
        set y [lindex $order end 2]
    }
    return $order
}

# a chain must not end on a synchronizer stage
proc restitch_unsync_tail {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![regexp {_sync\.} [restitch_plain [[lindex $order $index 0] getName]]]} break
    }
    if {$index < 0} { error "a chain holds only synchronizer stages" }
    if {$index != $last} {
        set entry [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $entry
    }
    return $order
}

# buffers left driving nothing once their scan loads have gone
proc restitch_sweep {candidates} {
    set removed 0
    while {[llength $candidates]} {
        set next {}
        foreach net $candidates {
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads || $driver eq ""} continue
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} { lappend next $input }
        }
        set candidates $next
    }
    return $removed
}

proc restitch_chains {record_in record_out leaf_band flop_band scene} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set entries [restitch_read_record $record_in]

    # clock arrival of each leaf net at the fast corner, from one of its flops
    set sta_pin {}
    foreach pin [concat [register_clock_pins clk] [register_clock_pins aclk]] {
        dict set sta_pin [get_full_name [get_property $pin instance]] $pin
    }
    # every arrival is read before the first edit, which would make the timer update again
    set leaf_arrival {}
    set found {}
    foreach entry $entries {
        lassign $entry chain position clock name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            # the database keeps the escaped name
            set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {$inst eq "NULL"} { error "scan flop $name not found" }
        set leaf_name [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaf_arrival $leaf_name]} {
            if {![dict exists $sta_pin $name]} { error "no clock pin of $name in the timer" }
            dict set leaf_arrival $leaf_name [pin_arrival [dict get $sta_pin $name] $scene]
        }
        lappend found [list $chain $position $clock $inst $leaf_name]
    }

    array set flops {}
    array set head {}
    set old_nets {}
    foreach entry $found {
        lassign $entry chain position clock inst leaf_name
        lassign [$inst getLocation] x y
        lappend flops($clock) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $leaf_name \
            [dict get $leaf_arrival $leaf_name]]
        set si [$inst findITerm SI]
        if {$position == 0} { set head($chain) [$si getNet] }
        lappend old_nets [$si getNet]
        $si disconnect
        set clock_of($chain) $clock
    }
    set chains [lsort -integer [array names clock_of]]
    foreach chain $chains {
        set gate_pin [[$block findInst scan_out_gate_$chain] findITerm A]
        lappend old_nets [$gate_pin getNet]
        $gate_pin disconnect
    }

    # chains of each clock split by x, through the leaf groups sorted by their mean x
    foreach clock [lsort [array names flops]] {
        set mine [lmap chain $chains { if {$clock_of($chain) eq $clock} { set chain } else continue }]
        set count [llength $flops($clock)]
        set groups {}
        foreach flop $flops($clock) { dict lappend groups [lindex $flop 3] $flop }
        set sorted {}
        foreach members [dict values $groups] {
            set sx 0.0
            foreach flop $members { set sx [expr {$sx + [lindex $flop 1]}] }
            lappend sorted [list [expr {$sx / [llength $members]}] [lsort -real -index 1 $members]]
        }
        set all {}
        foreach group [lsort -real -index 0 $sorted] { lappend all {*}[lindex $group 1] }
        set index 0
        foreach chain $mine {
            set first [expr {$index * $count / [llength $mine]}]
            set last [expr {($index + 1) * $count / [llength $mine] - 1}]
            set members [lrange $all $first $last]
            set order [restitch_order $members $leaf_band $flop_band]
            set order_of($chain) [restitch_unsync_tail $order]
            incr index
        }
    }

    # connect: the chain input net, every QN to the next SI, the last QN to the output gate
    set record [open $record_out w]
    puts $record "chain\tposition\tclock\tinstance\tinverts"
    foreach chain $chains {
        set previous $head($chain)
        set position 0
        set rising 0
        set last_arrival 1e30
        set longest 0.0
        set x ""
        set y ""
        foreach flop $order_of($chain) {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} { error "[$inst getName] has no QN net" }
            if {[lindex $flop 4] > $last_arrival} { incr rising }
            if {$x ne ""} {
                set longest [expr {max($longest, abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y))}]
            }
            set x [lindex $flop 1]
            set y [lindex $flop 2]
            set last_arrival [lindex $flop 4]
            puts $record "$chain\t$position\t$clock_of($chain)\t[restitch_plain [$inst getName]]\t1"
            incr position
        }
        [[$block findInst scan_out_gate_$chain] findITerm A] connect $previous
        set leaves [llength [lsort -unique [lmap flop $order_of($chain) { lindex $flop 3 }]]]
        puts [format "scan chain %d: %d flops on %s, %d leaves, %d steps to a later leaf, longest step %.1f um" \
            $chain $position $clock_of($chain) $leaves $rising $longest]
    }
    close $record
    puts "scan restitch: [restitch_sweep [lsort -unique $old_nets]] buffers left without loads removed"
}
