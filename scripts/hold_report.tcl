# hold cells of a layout, split by what they protect
# a hold cell is an instance that hold repair added, named hold* by the repair or port_hold* by the
# ECO; each is followed down its output net through further hold cells to the pins that it delays,
# and counted once under the kind of its first such pin:
#   scan input   SI pin of a scan flop
#   data pin     any other register or clock gate input
#   memory pin   an input of a memory
#   output port  an output port
#   input port   a register input behind an input port, where the ECO put the cell (port_hold*)
#   logic        a combinational gate (followed no further, and not timed here)
# the kit's scan flop checks hold at SI whatever scan_en holds, so every kind is timed in both
# modes; the mode column gives the mode whose hold slack at the fast corner is the smaller at the
# protected pin (both: within 0.5 ps), from parasitics extracted here
# scan inputs are split by chain, from the chain order that the flow wrote
source flow/corners.tcl
set odb_file [flow_setting REPORT_ODB $backend_dir/final.odb]
load_design $odb_file {ff}
set ::clock_tree_built 1
read_constraints
puts "parasitics from [load_parasitics]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chains_file [flow_setting SCAN_CHAINS $backend_dir/scan_chains.tsv]
if {![file exists $chains_file]} {
    error "no chain order $chains_file"
}
set handle [open $chains_file]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position clock instance
    set chain_of($instance) $chain
}
close $handle

proc plain {name} { string map {\\ ""} $name }

proc is_hold_cell {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    return [expr {[string match hold* $name] || [string match port_hold* $name]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# the kind of one load pin
proc load_kind {iterm} {
    global chain_of
    set ::last_pin $iterm
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return [list memory ""] }
    set cell [$master getName]
    if {[string match SDFH* $cell] && $pin eq "SI"} {
        set name [plain [$inst getName]]
        return [list scan [expr {[info exists chain_of($name)] ? $chain_of($name) : "?"}]]
    }
    if {[string match *DFF* $cell] || [string match SDFH* $cell] || [string match ICG* $cell] || [string match DHLx* $cell]} {
        return [list data ""]
    }
    return [list logic ""]
}

# the first protected pin below a hold cell, breadth first
proc protected_kind {inst} {
    set nets [list [output_net $inst]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    set ::last_pin $bterm
                    return [list output ""]
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_cell $load]} {
                lappend nets [output_net $load]
                continue
            }
            return [load_kind $iterm]
        }
    }
    return [list none ""]
}

array set count {}
array set area {}
array set by_chain {}
array set by_mode {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} continue
    set ::last_pin ""
    lassign [protected_kind $inst] kind chain
    if {[string match port_hold* [$inst getName]] && $kind eq "data"} { set kind input }
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count($kind)
    set area($kind) [expr {[info exists area($kind)] ? $area($kind) + $size : $size}]
    if {$kind eq "scan"} { incr by_chain($chain) }
    incr total
    set total_area [expr {$total_area + $size}]
    set mode "-"
    if {$::last_pin ne "" && $kind ne "logic"} {
        if {$kind eq "output"} {
            set pin [get_ports [$::last_pin getName]]
        } else {
            set pin [get_pins "[[$::last_pin getInst] getName]/[[$::last_pin getMTerm] getName]"]
        }
        set slacks {}
        foreach scene {ff shift_ff} {
            set paths [find_timing_paths -to $pin -path_delay min -scenes $scene]
            lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
        }
        lassign $slacks func shift
        if {$func > 1e29 && $shift > 1e29} {
            set mode untimed
        } elseif {abs($func - $shift) <= 0.5} {
            set mode both
        } elseif {$func < $shift} {
            set mode func
        } else {
            set mode shift
        }
    }
    incr by_mode($kind,$mode)
}

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts "hold cells of $odb_file"
puts [format "%-12s %8s %10s   %s" kind cells "area um2" "binding mode at ff: func shift both untimed"]
foreach kind {scan data memory input output logic none} {
    if {![info exists count($kind)]} { set count($kind) 0; set area($kind) 0.0 }
    set modes {}
    foreach mode {func shift both untimed} {
        lappend modes [expr {[info exists by_mode($kind,$mode)] ? $by_mode($kind,$mode) : 0}]
    }
    puts [format "%-12s %8d %10.1f   %s" $kind $count($kind) $area($kind) $modes]
}
puts [format "%-12s %8d %10.1f" total $total $total_area]
puts -nonewline "scan inputs by chain:"
foreach chain [lsort -integer [array names by_chain]] {
    puts -nonewline " $chain:$by_chain($chain)"
}
puts ""
puts [format "core cells %d, cell area %.1f um2" $cells $cell_area]
