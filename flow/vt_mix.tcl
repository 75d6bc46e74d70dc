# setup repair with thresholds swaps freely to SLVT, also on paths that meet; if SLVT is over
# its share, the cells with most slack go back to LVT one at a time, and a swap stays only
# while its own paths keep the margin
proc lvt_twin {lib_cell} {
    regsub {_ASAP7_75t_SL$} [get_name $lib_cell] {_ASAP7_75t_L} name
    get_lib_cells */$name
}

proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

proc recover_lvt {share margin} {
    set total [llength [get_cells -filter "(ref_name =~ *_ASAP7_75t_L || ref_name =~ *_ASAP7_75t_SL) && ref_name !~ TAPCELL* && ref_name !~ DECAP* && ref_name !~ FILLER*"]]
    set candidates {}
    foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
        if {[string match spare_* [get_name $cell]] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        set slack [cell_slack $cell]
        if {$slack > $margin} { lappend candidates [list $slack $cell] }
    }
    set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
    set needed [expr {$slvt - int($share * $total)}]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $candidates] {
        if {$swapped >= $needed} break
        set cell [lindex $entry 1]
        set fast [get_lib_cells -of_objects $cell]
        replace_cell $cell [lvt_twin $fast]
        if {[cell_slack $cell] < $margin} {
            replace_cell $cell $fast
        } else {
            incr swapped
        }
    }
    set slvt [expr {$slvt - $swapped}]
    puts [format "threshold mix: %d of %d cells SLVT (%.1f%%), %d swapped back to LVT" \
        $slvt $total [expr {100.0 * $slvt / $total}] $swapped]
}
