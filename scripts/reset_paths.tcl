source flow/corners.tcl

# one corner a session, ss or ff; the bound in ns
set corner [flow_setting RESET_CORNER ss]
set bound [expr {1000.0 * [flow_setting RESET_BOUND 1.0]}]
load_design [flow_setting REPORT_ODB $backend_dir/final.odb] [list $corner]
set ::clock_tree_built 1
read_constraints
puts "parasitics from [load_parasitics]"

# sign-off times the clear pins only by their recovery checks; these paths run through the clear arcs
set sta_preset_clear_arcs_enabled 1

proc through_clear {path} {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property [get_property $pin instance] is_sequential]} {
            return 1
        }
    }
    return 0
}

# the delay counts from the arrival at the reset port, after the SDC's driving cell
set failed 0
set pairs {rst_n sym_valid aresetn s_axi_bvalid aresetn s_axi_rvalid aresetn s_axi_awready aresetn s_axi_wready
    aresetn s_axi_arready}
foreach {from to} $pairs {
    set worst ""
    set reason "no timed path through a clear arc"
    foreach edge {rise fall} {
        foreach path [find_timing_paths -path_delay max -${edge}_from [get_ports $from] -to [get_ports $to] \
                -scenes $corner -group_path_count 1] {
            if {![through_clear $path]} continue
            set points [get_property $path points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            if {$worst eq "" || $delay > $worst} {
                set worst $delay
            }
        }
    }
    if {$worst eq ""} {
        foreach path [find_timing_paths -path_delay max -from [get_ports $from] -to [get_ports $to] \
                -scenes $corner -unconstrained -group_path_count 1] {
            if {[through_clear $path]} {
                set reason "unconstrained"
            }
        }
    }
    if {$worst eq ""} {
        puts [format "reset path %s -> %s corner %s delay_ps - bound_ps %.1f FAIL missing path (%s)" \
            $from $to $corner $bound $reason]
        set failed 1
    } else {
        set verdict [expr {$worst <= $bound ? "PASS" : "FAIL"}]
        puts [format "reset path %s -> %s corner %s delay_ps %.1f bound_ps %.1f %s" $from $to $corner $worst $bound $verdict]
        if {$verdict eq "FAIL"} {
            set failed 1
        }
    }
}
exit $failed
