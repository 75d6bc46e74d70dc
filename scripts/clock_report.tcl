source flow/corners.tcl
set corners [flow_setting REPORT_CORNERS {ss ff tt}]
load_design [flow_setting REPORT_ODB $backend_dir/final.odb] $corners
set ::clock_tree_built 1
read_constraints
puts "parasitics from [load_parasitics]"

# limits
# skew: every register within 30 ps of its clock's mean, the window that sign-off gives the
#   registers on port paths, so 60 ps from first to last
# insertion: the 5% derate on either side of the tree takes a tenth of the insertion delay
#   from paths between branches, so 400 ps caps that at 40 ps of the 667 ps period
# clk to aclk: an offset between the two trees is taken from one side of every crossing path,
#   so it is held to half of the 30 ps that the constraints already allow for the pins
# memories: the flow moves a memory's clock gate up the tree while hold into the memory is short,
#   so a memory clock may lead the registers; it must not lag them by over 10 ps, which costs hold
#   into the memory, nor lead them by over 80 ps, an eighth of the period, which it takes from
#   the setup of the memory's inputs
# slew: sign-off allows 60 ps at register clock pins at the typical corner
set skew_limit [flow_setting CLOCK_SKEW_LIMIT 60]
set insertion_limit [flow_setting CLOCK_INSERTION_LIMIT 400]
set offset_limit [flow_setting CLOCK_OFFSET_LIMIT 15]
set memory_lag_limit [flow_setting CLOCK_MEMORY_LAG_LIMIT 10]
set memory_lead_limit [flow_setting CLOCK_MEMORY_LEAD_LIMIT 80]
set slew_limit [flow_setting CLOCK_SLEW_LIMIT 60]
set failures {}

proc register_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

puts [format "%-5s %-4s %8s %8s %8s %8s %8s %8s" clock corner regs first mean last skew slew]
foreach corner $corners {
    foreach clock {clk aclk} {
        set pins [register_clock_pins $clock]
        set arrivals [lmap pin $pins { pin_arrival $pin $corner }]
        if {![llength $arrivals]} {
            lappend failures "$clock has no registers"
            continue
        }
        set first [tcl::mathfunc::min {*}$arrivals]
        set last [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$last - $first}]
        set slew 0.0
        if {$corner eq "tt"} {
            foreach pin $pins {
                set slew [expr {max($slew, [register_slew $pin $corner])}]
            }
        }
        set mean_of($clock,$corner) $mean
        puts [format "%-5s %-4s %8d %8.1f %8.1f %8.1f %8.1f %8s" $clock $corner [llength $pins] \
            $first $mean $last $skew [expr {$corner eq "tt" ? [format %.1f $slew] : "-"}]]
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew at %s is %.1f ps, over %s" $clock $corner $skew $skew_limit]
        }
        if {$last > $insertion_limit} {
            lappend failures [format "%s insertion at %s is %.1f ps, over %s" $clock $corner $last $insertion_limit]
        }
        if {$slew > $slew_limit} {
            lappend failures [format "%s clock pin slew at %s is %.1f ps, over %s" $clock $corner $slew $slew_limit]
        }
    }
    set offset [expr {$mean_of(aclk,$corner) - $mean_of(clk,$corner)}]
    puts [format "aclk against clk at %s: %+.1f ps" $corner $offset]
    if {abs($offset) > $offset_limit} {
        lappend failures [format "aclk is %+.1f ps off clk at %s, over %s" $offset $corner $offset_limit]
    }
}

puts "memory clock pins against the registers' mean"
foreach macro [macro_instances] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
        set line [format "  %-52s" [get_full_name $pin]]
        foreach corner $corners {
            set offset [expr {[pin_arrival $pin $corner] - $mean_of(clk,$corner)}]
            append line [format " %s %+6.1f" $corner $offset]
            if {$offset > $memory_lag_limit || -$offset > $memory_lead_limit} {
                lappend failures [format "%s is %+.1f ps off the registers at %s, outside -%s to +%s" \
                    [get_full_name $pin] $offset $corner $memory_lead_limit $memory_lag_limit]
            }
        }
        puts $line
    }
}

if {[llength $failures]} {
    puts "clock report: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "clock report: PASS"
