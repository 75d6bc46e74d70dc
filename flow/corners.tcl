source flow/settings.tcl
source flow/vt_mix.tcl

proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set backend_dir [flow_setting BACKEND_DIR build/backend]
set rc_rules $platform_dir/rcx_patterns.rules

# the kit names its corners SS, FF and TT in the file names
proc corner_libraries {corner} {
    global slow_libs macro_libs
    set kit [string toupper $corner]
    return [concat [lmap file $slow_libs { string map [list _SS_ _${kit}_] $file }] $macro_libs]
}

proc load_design {odb corners} {
    global platform_dir threads loaded_corners
    set_thread_count $threads
    set loaded_corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $odb
    source $platform_dir/setRC.tcl
}

# hold cells stay free, which the placement bars with the other weak cells
# the SLVT share is held to its target, so repairs keep every cell's threshold voltage
proc set_flow_cell_rules {} {
    global dont_use
    set_dont_use $dont_use
    unset_dont_use {HB*xp67_ASAP7*}
    set_opt_config -keep_sizing_vt 1
    foreach hook [flow_setting STEP_HOOKS ""] { source $hook }
}

# both modes, each at every loaded corner
# the functional constraints free the scan inputs from hold, so only the shift mode sees those paths
proc read_constraints {} {
    global loaded_corners
    read_sdc -mode func [flow_setting FUNC_SDC constraints/func.sdc]
    read_sdc -mode shift [flow_setting SHIFT_SDC constraints/shift.sdc]
    set scenes [lmap scene [get_scenes] { get_name $scene }]
    foreach corner $loaded_corners {
        if {"shift_$corner" ni $scenes} {
            define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
        }
    }
}

# the corner of a scene, whichever its mode
proc scene_corner {scene} {
    return [string map {shift_ ""} $scene]
}

# x ranges in um of the M7 bands that the floorplan reserves for the chip's buses
proc m7_bands {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend bands [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    return [lsort -real -index 0 $bands]
}

# extracted wires where the design is routed, else estimates from the placement
proc load_parasitics {} {
    global rc_rules backend_dir
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        estimate_parasitics -placement
        return placement
    }
    extract_parasitics -ext_model_file $rc_rules
    set spef [file join $backend_dir report.[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    return extraction
}

proc timing_summary {label} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "%s (SLVT %d of %d cells, %.1f%%)" $label $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        puts [format "  %-4s setup %8.1f tns %10.1f   hold %8.1f tns %10.1f" $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
            [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
    }
}

proc pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found [get_cells [$inst getName]]
        }
    }
    return $found
}

proc register_clock_pins {clock} {
    set macros [lmap inst [macro_instances] { get_full_name $inst }]
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        if {[get_full_name [get_property $pin instance]] ni $macros} {
            lappend pins $pin
        }
    }
    return $pins
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $scene]}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# port buffers
# a buffer must stand between every switching port and its logic; the placement leaves some
# ports wired straight to gates, and those get one, kept from later repairs by dont_touch; a port
# whose only loads are buffers gets none, and if a repair removes those buffers the port meets
# logic again, so the ECO calls this once more after its repairs
# the buffer names take the port's bit index without brackets, because parasitics written with
# escaped brackets in instance names are not found again when the sign-off tools read them back
proc port_buffer_name {port suffix} {
    return [string map {\[ _ \] _} [get_name $port]]_$suffix
}
proc buffer_ports {} {
    set port_buffer BUFx4_ASAP7_75t_L
    set port_buffers 0
    foreach port [all_inputs -no_clocks] {
        set net [get_nets -of_objects $port]
        if {$net eq ""} continue
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set logic [lsearch -all -inline -not -regexp [lmap pin $loads { get_property [get_property $pin instance] ref_name }] {^(BUF|HB)}]
        if {[llength $logic] > 0} {
            set_dont_touch [insert_buffer -net $net -buffer_cell $port_buffer -buffer_name [port_buffer_name $port input]]
            incr port_buffers
        }
    }
    foreach port [all_outputs] {
        set net [get_nets -of_objects $port]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {$driver eq ""} continue
        set cell [get_property $driver instance]
        if {![get_property $cell is_sequential] && ![get_property $cell is_buffer]} {
            set_dont_touch [insert_buffer -net $net -buffer_cell $port_buffer -buffer_name [port_buffer_name $port output]]
            incr port_buffers
        }
    }

    # the Liberty model times the block with every output port at its full load, so a gate that
    # reads an output port's net sees a slow edge in the model that the block does not have
    # (3.6 ps of setup at s_axi_rready in run 011); such gates read the port through a buffer of their own
    foreach port [all_outputs] {
        set net [get_nets -of_objects $port]
        set core [port_buffer_name $port core]
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {![string match ${core}* [get_full_name [get_property $pin instance]]]} { lappend loads $pin }
        }
        if {[llength $loads] > 0} {
            set_dont_touch [insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name $core \
                -net_name $core]
            incr port_buffers
        }
    }
    return $port_buffers
}
