source flow/corners.tcl
set corners {ss ff}
load_design [flow_setting REPORT_ODB $backend_dir/final.odb] $corners
set ::clock_tree_built 1
read_constraints
puts "parasitics from [load_parasitics]"

# a negative slack fails; a margin can be asked for, for instance to see the check fail
set slack_limit [flow_setting ENABLE_SLACK_LIMIT 0]
set failures {}

# registered enable
# smp_en goes to register data pins only, one per copy of the enable register
set copies {}
foreach pin [get_fanout -from [get_ports smp_en] -endpoints_only] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        lappend failures "smp_en reaches [get_full_name $pin], which is no register input"
        continue
    }
    set cell [get_property $pin instance]
    if {![get_property $cell is_sequential]} {
        lappend failures "smp_en reaches [get_full_name $pin], which is no register input"
        continue
    }
    lappend copies $cell
}
if {![llength $copies]} {
    lappend failures "no register takes smp_en"
}
puts "enable registers: [llength $copies]"
foreach cell $copies {
    puts "  [get_full_name $cell]"
}

# endpoints of the enable's fan-out, by kind
set outputs {}
foreach cell $copies {
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
# ports that an output pin drives directly or through a string of buffers
proc ports_behind_buffers {pins} {
    set ports {}
    while {[llength $pins]} {
        set net [get_nets -of_objects $pins]
        lappend ports {*}[get_ports -quiet -of_objects $net]
        set pins {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_property $load instance]
            if {[get_property $cell is_buffer]} {
                lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return $ports
}

set kinds {gates registers memories ports other}
array set label {gates "clock gate enables" registers "register inputs" memories "memory pins" ports ports other other}
array set members {gates {} registers {} memories {} ports {} other {}}
set endpoints {}
foreach pin [get_fanout -from $outputs -endpoints_only] {
    if {[lsearch -exact $outputs $pin] >= 0} continue
    lappend endpoints $pin
    if {[get_property $pin is_port]} {
        lappend members(ports) $pin
        continue
    }
    set cell [get_property $pin instance]
    # a scan chain that ends on an enable register reaches its port through the scan-out gate,
    # which scan_en holds closed in the functional mode, so the gate's input is the endpoint
    set driven_ports [ports_behind_buffers [get_pins -of_objects $cell -filter "direction == output"]]
    if {[llength $driven_ports] && [string match scan_out* [get_full_name [lindex $driven_ports 0]]]} {
        lappend members(ports) $pin
        continue
    }
    if {[get_property $cell is_clock_gate]} {
        lappend members(gates) $pin
    } elseif {[get_property $cell is_macro]} {
        lappend members(memories) $pin
    } elseif {[get_property $cell is_sequential]} {
        lappend members(registers) $pin
    } else {
        lappend members(other) $pin
    }
}
puts [format "endpoints: %d (clock gate enables %d, register inputs %d, memory pins %d, ports %d, other %d)" \
    [llength $endpoints] [llength $members(gates)] [llength $members(registers)] [llength $members(memories)] \
    [llength $members(ports)] [llength $members(other)]]
if {![llength $endpoints]} {
    lappend failures "the enable reaches no endpoint"
}
if {[llength $members(other)]} {
    lappend failures "[llength $members(other)] endpoints are neither gate, register, memory nor port"
}

# worst slack from the enable registers to each kind of endpoint, setup at the slow corner and
# hold at the fast one, in each mode; a kind that has no timed path in a mode is printed as such
proc worst_to {cells pins scene side} {
    if {![llength $pins]} { return "" }
    set ends [find_timing_paths -from $cells -to $pins -path_delay $side -scenes $scene -sort_by_slack \
        -group_path_count 1]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

proc shown {value} {
    if {$value eq ""} { return [format "%10s" "untimed"] }
    return [format "%10.1f" $value]
}

puts [format "%-6s %-20s %10s %10s" mode endpoints "setup ss" "hold ff"]
foreach {mode slow fast} {func ss ff shift shift_ss shift_ff} {
    foreach kind {gates registers memories ports} {
        if {![llength $members($kind)]} continue
        set setup [worst_to $copies $members($kind) $slow max]
        set hold [worst_to $copies $members($kind) $fast min]
        puts [format "%-6s %-20s %s %s" $mode $label($kind) [shown $setup] [shown $hold]]
        foreach side {setup hold} {
            set value [set $side]
            if {$value eq ""} {
                if {$mode eq "func"} {
                    lappend failures "no $side path to $label($kind) in the functional mode"
                }
                continue
            }
            if {$value < $slack_limit} {
                lappend failures [format "%s slack to %s in %s is %.1f ps, under %s" $side $label($kind) $mode \
                    $value $slack_limit]
            }
        }
    }
}

if {[llength $failures]} {
    puts "enable report: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "enable report: PASS"
