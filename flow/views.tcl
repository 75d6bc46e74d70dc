source flow/corners.tcl
set view_dir [flow_setting VIEW_DIR $backend_dir/views]
set source_odb [flow_setting VIEW_ODB $backend_dir/final.odb]
set corner [flow_setting VIEW_CORNER ""]
set stem [flow_setting VIEW_STEM $design]
file mkdir $view_dir

# pieces of the x range from x0 to x1 that lie between the M7 bands
proc outside_bands {x0 x1 bands} {
    set pieces {}
    foreach band $bands {
        lassign $band left right
        if {$right <= $x0 || $left >= $x1} continue
        if {$left > $x0} {
            lappend pieces [list $x0 $left]
        }
        set x0 [expr {max($x0, $right)}]
    }
    if {$x1 > $x0} {
        lappend pieces [list $x0 $x1]
    }
    return $pieces
}

# timing views, one corner a session
# with several corners loaded the model takes the slow clock-to-output at every corner
if {$corner ne ""} {
    load_design $source_odb [list $corner]

    extract_parasitics -ext_model_file $rc_rules
    write_spef $view_dir/$stem.$corner.spef
}

if {$corner ne "" && "liberty" in [flow_setting VIEW_KINDS "spef liberty"]} {
    read_spef $view_dir/$stem.$corner.spef

    # the chip drives the ports with its own cells, so the model is written from a copy of
    # the constraints without set_driving_cell, which would count the block's driver into every arc
    set source [open [flow_setting FUNC_SDC constraints/func.sdc]]
    set lines [split [read $source] "\n"]
    close $source
    set model_sdc $view_dir/func_model.sdc
    set sink [open $model_sdc w]
    puts $sink [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $sink

    set ::clock_tree_built 1
    read_sdc $model_sdc
    timing_summary "model at $corner"
    write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/$stem.$corner.raw.lib

    # the hand-off copy names its generator in place of the tool's stamp
    set source [open $view_dir/$stem.$corner.raw.lib]
    set sink [open $view_dir/$stem.$corner.lib w]
    puts $sink "/* written by flow/views.tcl from the finished layout of $design, $corner corner */"
    while {[gets $source line] >= 0} {
        if {[regexp {^/\* generated-by: } $line]} continue
        puts $sink $line
    }
    close $source
    close $sink
    file delete $view_dir/$stem.$corner.raw.lib
}

# netlist, constraints and abstract
if {$corner eq ""} {
    load_design $source_odb {ss}

    # netlist without fillers, decaps and taps
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/$stem.v

    # constraints of both modes, with the reference pins of the built tree
    set ::clock_tree_built 1
    read_constraints
    write_sdc -mode func $view_dir/$stem.func.sdc
    write_sdc -mode shift $view_dir/$stem.shift.sdc

    # abstract
    write_abstract_lef $view_dir/$stem.raw.lef

    # the abstract turns the reserved M7 bands into obstructions; they must stay open for the
    # chip's buses, so every M7 obstruction is cut back to the space between the bands
    set bands [m7_bands]
    puts "M7 bands kept open: [llength $bands]"

    set source [open $view_dir/$stem.raw.lef]
    set sink [open $view_dir/$stem.lef w]
    puts $sink "# written by flow/views.tcl from the finished layout of $design"
    set layer ""
    while {[gets $source line] >= 0} {
        if {[regexp {^# generated-by: } $line]} continue
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            puts $sink $line
            continue
        }
        if {[regexp {^\s*(END|PIN|OBS|PORT)\b} $line]} {
            set layer ""
        }
        if {$layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
            foreach piece [outside_bands $x0 $x1 $bands] {
                puts $sink "${indent}RECT [lindex $piece 0] $y0 [lindex $piece 1] $y1 ;"
            }
            continue
        }
        puts $sink $line
    }
    close $source
    close $sink
    file delete $view_dir/$stem.raw.lef

    # check the result: nothing on M7 may reach into a band
    set source [open $view_dir/$stem.lef]
    set layer ""
    set intruding 0
    while {[gets $source line] >= 0} {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$layer eq "M7" && [regexp {RECT\s+(\S+)\s+\S+\s+(\S+)\s} $line -> x0 x1]} {
            foreach band $bands {
                if {$x1 > [lindex $band 0] + 1e-6 && $x0 < [lindex $band 1] - 1e-6} {
                    incr intruding
                }
            }
        }
    }
    close $source
    if {$intruding > 0} {
        error "$intruding M7 shapes of the abstract reach into a reserved band"
    }
    puts "wrote $view_dir/$stem.lef"
}
