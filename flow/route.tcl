source flow/corners.tcl
load_design $backend_dir/cts.odb {ss ff}
set ::clock_tree_built 1
read_constraints
set_flow_cell_rules

# global route
# the M7 bands are obstructions in the database, so the router sees them without a setting here
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
# M2 also carries the pin access of the rows, so it keeps more of its tracks free
set_global_routing_layer_adjustment M2 0.4
global_route -congestion_report_file $backend_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary "global route"

# repair on global routes
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5] -skip_vt_swap
# thresholds only where sizing falls short; the repair swaps freely, also on paths that meet, so the
# cells with most slack go back to LVT down to the placement's SLVT target
if {[sta::worst_slack -max] < [flow_setting SETUP_MARGIN 5]} {
    set_opt_config -keep_sizing_vt 0
    repair_timing -setup -setup_margin [flow_setting SETUP_MARGIN 5]
    set_opt_config -keep_sizing_vt 1
    recover_lvt $slvt_share_target $slvt_recovery_margin
}
repair_timing -hold -hold_margin [flow_setting HOLD_MARGIN 5] {*}[flow_setting HOLD_TOOL_ARGS ""]
detailed_placement
global_route -end_incremental -congestion_report_file $backend_dir/congestion_repaired.rpt
check_placement
estimate_parasitics -global_routing
timing_summary "repaired on global routes"

# decap
source flow/decap.tcl
insert_decaps [flow_setting DECAP_SHARE $decap_share]
check_placement
write_db $backend_dir/global_route.odb
write_guides $backend_dir/route.guide

# antennas
# the kit has no antenna rules and no diode cell, so the check has nothing to find or repair
check_antennas -report_file $backend_dir/antenna_global.rpt

# detailed route
detailed_route -output_drc $backend_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $backend_dir/antenna.rpt
write_db $backend_dir/route.odb

# routed timing
# extraction drops the router's patches, so it comes after the database is written
load_parasitics
timing_summary "routed"
report_clock_latency
