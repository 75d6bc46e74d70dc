lassign $argv out_dir taps top sdc
if {$taps eq ""} { set taps 12 }
if {$top eq ""} { set top amberjack_meq }
if {$sdc eq ""} { set sdc constraints/func.sdc }
file mkdir $out_dir

set_thread_count 4

# slow corner, LVT and SLVT; the memories come last because their views are in ns
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_32x46.lib $lib_dir/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# cells the flow must not see
# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by the flow and the RTL alone
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# SLVT is priced up so that it stays under a third of the cells
set_layout_estimate -figures {leak_price 0.16}

# register names must survive for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# a single module without the TAPS parameter is built with the word - in its place
set parameters {}
if {$taps ne "-"} { lappend parameters -parameter TAPS=$taps }
# a derivative's wrapper comes from outside rtl/ (SYNTH_EXTRA_RTL)
set rtl_files [lsort [glob rtl/*.sv]]
if {[info exists ::env(SYNTH_EXTRA_RTL)]} { lappend rtl_files {*}$::env(SYNTH_EXTRA_RTL) }
read_rtl -top $top {*}$parameters $rtl_files
link_design

# instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# threshold mix
set cells 0
set slvt 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $name -> vt]} continue
    incr cells
    if {$vt eq "SL"} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
set report [open $out_dir/threshold.rpt w]
puts $report [format "cells %d\nslvt %d\nslvt_percent %.1f" $cells $slvt $share]
close $report
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells $share]
