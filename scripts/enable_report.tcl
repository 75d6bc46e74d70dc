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
array set count {gates 0 memories 0 registers 0 ports 0 other 0}
set endpoints {}
foreach pin [get_fanout -from $outputs -endpoints_only] {
    if {[lsearch -exact $outputs $pin] >= 0} continue
    lappend endpoints $pin
    if {[get_property $pin is_port]} {
        incr count(ports)
        continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate]} {
        incr count(gates)
    } elseif {[get_property $cell is_macro]} {
        incr count(memories)
    } elseif {[get_property $cell is_sequential]} {
        incr count(registers)
    } else {
        incr count(other)
    }
}
puts [format "endpoints: %d (clock gate enables %d, memory pins %d, register inputs %d, ports %d, other %d)" \
    [llength $endpoints] $count(gates) $count(memories) $count(registers) $count(ports) $count(other)]
if {![llength $endpoints]} {
    lappend failures "the enable reaches no endpoint"
}

# worst slack from the enable registers at each corner
proc worst_from {cells corner side} {
    set ends [find_timing_paths -from $cells -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}

puts [format "%-4s %10s %10s" corner setup hold]
foreach corner $corners {
    set setup [worst_from $copies $corner max]
    set hold [worst_from $copies $corner min]
    foreach side {setup hold} {
        set value [set $side]
        if {$value eq ""} {
            lappend failures "no $side path from the enable registers at $corner"
        } elseif {$value < $slack_limit} {
            lappend failures [format "%s slack at %s is %.1f ps, under %s" $side $corner $value $slack_limit]
        }
    }
    puts [format "%-4s %10.1f %10.1f" $corner $setup $hold]
}

if {[llength $failures]} {
    puts "enable report: FAIL"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "enable report: PASS"
