# worst paths of the finished layout, one corner a session, from parasitics extracted here
# PATH_CORNER=ss: the ten worst setup paths of each clock in each mode
# PATH_CORNER=ff: the five worst hold paths of each clock in each mode
# each line gives start, end, slack, logic depth (cells between the launching register or port
# and the capturing pin, buffers and inverters counted apart) and the unit of each end
source flow/corners.tcl
set corner [flow_setting PATH_CORNER ss]
load_design [flow_setting REPORT_ODB $backend_dir/final.odb] [list $corner]
set ::clock_tree_built 1
read_constraints
puts "parasitics from [load_parasitics]"

proc unit_of {name} {
    set name [block_name $name]
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} { return lane$lane }
    if {[regexp {^g_pll\[(\d+)\]\.} $name -> stream]} { return tracker$stream }
    if {[regexp {^u_input\.} $name]} { return input }
    if {[regexp {^u_sum\.} $name]} { return sum }
    if {[regexp {^u_output\.} $name]} { return output }
    if {[regexp {^(u_regs|u_axi_sync)\.} $name]} { return registers }
    if {[regexp {^(sym_|smp_|s_axi_|scan_)} $name]} { return port }
    return other
}

proc end_name {pin} {
    if {[get_property $pin is_port]} { return [get_full_name $pin] }
    return [get_full_name $pin]
}

proc depth {path_end} {
    set logic 0
    set buffers 0
    set first 1
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        if {$first} {
            set first 0
            continue
        }
        set cell [get_property $pin instance]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr buffers
        } else {
            incr logic
        }
    }
    return [list $logic $buffers]
}

set count [expr {$corner eq "ss" ? 10 : 5}]
set side [expr {$corner eq "ss" ? "max" : "min"}]
foreach {mode scene} [list func $corner shift shift_$corner] {
    set all [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 400 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $all]} {
        error "no $side paths in $scene"
    }
    foreach clock {clk aclk} {
        set paths {}
        foreach path $all {
            set capture [get_property $path endpoint_clock]
            if {$capture eq "" || [get_name $capture] ne $clock} continue
            lappend paths [list [get_property $path slack] $path]
        }
        set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
        puts [format "== %s, %s, %s paths at %s (%d)" $mode $clock [expr {$side eq "max" ? "setup" : "hold"}] \
            $corner [llength $paths]]
        puts [format "%8s %5s %5s  %-10s %-10s %s" slack logic bufs "from unit" "to unit" "start -> end"]
        foreach entry $paths {
            set path [lindex $entry 1]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            lassign [depth $path] logic buffers
            puts [format "%8.1f %5d %5d  %-10s %-10s %s -> %s" [lindex $entry 0] $logic $buffers \
                [unit_of $start] [unit_of $end] $start $end]
        }
    }
}
