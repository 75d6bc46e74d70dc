# slack of the paths through every net that the ECO routed, one corner a session: setup at ss,
# hold at ff, in each mode, with parasitics extracted here
source flow/corners.tcl
set corner [flow_setting ECO_CORNER ss]
set delay [expr {$corner eq "ff" ? "min" : "max"}]
load_design [flow_setting REPORT_ODB $backend_dir/final.odb] [list $corner]
set ::clock_tree_built 1
read_constraints
puts "parasitics from [load_parasitics]"

set nets [lsort -unique [lmap line [split [string trim [read [open $::env(ECO_ROUTED_NETS)]]] "\n"] { lindex $line 1 }]]
foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    foreach name $nets {
        set ends [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene_name]
        if {[llength $ends] == 0} {
            puts [format "eco timing %-6s %-9s %-40s no timed path" $corner $scene_name $name]
            continue
        }
        set end [lindex $ends 0]
        puts [format "eco timing %-6s %-9s %-40s %8.1f ps  %s -> %s" $corner $scene_name $name \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    puts [format "eco timing %-6s %-9s worst %s slack %.1f ps" $corner $scene_name $delay \
        [get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene_name] 0] slack]]
}
