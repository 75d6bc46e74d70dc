source flow/settings.tcl
set_thread_count $threads

# a session of its own on the router's copy of the patched DEF; the database of the finished layout
# is not read here
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set routed {}
foreach line [split [string trim [read [open $::env(ECO_ROUTED_NETS)]]] "\n"] {
    set name [lindex $line 0]
    if {[$block findNet $name] eq "NULL"} { error "no net $name in the router's copy" }
    dict set routed $name 1
}

# held wiring
# every other net becomes special, with its shapes as special wires, so the router neither
# reroutes it nor moves it out of the way; the nets to route keep their wiring and gain only the
# connections to their new pins
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "net [$net getName]: a via that is not a technology via" }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held, [dict size $routed] nets to route"

# new connections on M2 to M4 only
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $::env(ECO_ROUTED_DEF)
