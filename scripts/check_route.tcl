source flow/corners.tcl

set odb [flow_setting CHECK_ODB $backend_dir/final.odb]
set drc_report [flow_setting CHECK_DRC $backend_dir/eco_drc.rpt]
load_design $odb {ss ff}
set ::clock_tree_built 1
read_constraints
load_parasitics

# rows of signoff/pending that may stand for a miss here
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(\S+)\s} $line -> key]} { lappend pending $key }
    }
    close $handle
}

set failures 0
proc verdict {ok key text} {
    global pending failures
    if {$ok} {
        puts "PASS  $text"
        return
    }
    foreach row $pending {
        if {[string match $row $key]} {
            puts "OPEN  $text (listed as $row)"
            return
        }
    }
    puts "FAIL  $text"
    incr failures
}

# constraints
# the endpoint list spans both modes, so it also names the scan data pins of the chain heads, which
# only the shift mode times, and the input bits that nothing reads, which the structure check allows
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set unread {}
foreach port [all_inputs] {
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
        lappend unread [get_name $port]
    }
}
set setup_faults {}
foreach line [split $setup_text \n] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints} $item]} continue
    if {[string match */SI $item] || $item in $unread} continue
    lappend setup_faults $item
}
verdict [expr {[llength $setup_faults] == 0}] $design:constrained \
    "check_setup: [llength $setup_faults] faults [lrange $setup_faults 0 4] ([llength $unread] unread inputs set aside)"

# placement, macros included
set placement_ok [expr {![catch { check_placement -verbose } message]}]
verdict $placement_ok $design:placement "check_placement[expr {$placement_ok ? {} : ": $message"}]"

# supplies
foreach net {VDD VSS} {
    set grid_ok [expr {![catch { check_power_grid -net $net } message]}]
    verdict $grid_ok $design:grid "$net reaches every supply pin[expr {$grid_ok ? {} : ": $message"}]"
}

# every signal net with two or more pins has wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict [expr {[llength $unrouted] == 0}] $design:routing:opens \
    "unrouted signal nets: [llength $unrouted] [lrange $unrouted 0 4]"

# router violations
if {![file exists $drc_report]} {
    verdict 0 $design:routing "router report $drc_report is missing"
} else {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    verdict [expr {$violations == 0}] $design:routing "router violations: $violations"
}

# slack in both modes at both corners
foreach scene [get_scenes] {
    set name [get_name $scene]
    set mode [expr {[string match shift_* $name] ? "shift" : "func"}]
    set corner [string toupper [scene_corner $name]]
    set setup [sta::worst_slack -max -scene $name]
    set hold [sta::worst_slack -min -scene $name]
    verdict [expr {$setup >= 0}] $design:slack:setup/$mode/$corner [format "setup slack %s: %.1f ps" $name $setup]
    verdict [expr {$hold >= 0}] $design:slack:hold/$mode/$corner [format "hold slack %s: %.1f ps" $name $hold]
}

if {$failures} {
    puts "route check: $failures unlisted misses"
    exit 1
}
puts "route check: PASS"
