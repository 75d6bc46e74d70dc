name,figure,value
amberjack_meq,bench_cycles_per_symbol,16
amberjack_meq,cell_area_um2,12325.7
amberjack_meq,core_area_um2,19289.3
amberjack_meq,die_area_um2,20532.7
amberjack_meq,excepted_endpoints,32
amberjack_meq,exceptions,10
amberjack_meq,hold_slack_ns,0.009696
amberjack_meq,max_delays_ns,6.33328
amberjack_meq,period_ns,0.66665
amberjack_meq,power_mw,83.8005
amberjack_meq,setup_slack_ns,0.019607
amberjack_meq,synth_cells,79685
amberjack_meq,timed_endpoints,45854
amberjack_meq,wire_length_um,464205
amberjack_meq_reset_outputs,bench_cycles_per_symbol,16
amberjack_meq_reset_outputs,cell_area_um2,12517.6
amberjack_meq_reset_outputs,core_area_um2,19289.3
amberjack_meq_reset_outputs,die_area_um2,20532.7
amberjack_meq_reset_outputs,excepted_endpoints,32
amberjack_meq_reset_outputs,exceptions,10
amberjack_meq_reset_outputs,hold_slack_ns,0.006285
amberjack_meq_reset_outputs,max_delays_ns,6.33328
amberjack_meq_reset_outputs,period_ns,0.66665
amberjack_meq_reset_outputs,power_mw,87.4454
amberjack_meq_reset_outputs,setup_slack_ns,0.015679
amberjack_meq_reset_outputs,synth_cells,78633
amberjack_meq_reset_outputs,timed_endpoints,45812
amberjack_meq_reset_outputs,wire_length_um,500097
amberjack_meq_t12,bench_cycles_per_symbol,16
amberjack_meq_t12,cell_area_um2,13983.6
amberjack_meq_t12,core_area_um2,21556.8
amberjack_meq_t12,die_area_um2,22870.2
amberjack_meq_t12,excepted_endpoints,32
amberjack_meq_t12,exceptions,10
amberjack_meq_t12,hold_slack_ns,0.009753
amberjack_meq_t12,max_delays_ns,6.33328
amberjack_meq_t12,period_ns,0.66665
amberjack_meq_t12,power_mw,99.5189
amberjack_meq_t12,setup_slack_ns,0.019921
amberjack_meq_t12,synth_cells,88652
amberjack_meq_t12,timed_endpoints,51998
amberjack_meq_t12,wire_length_um,552455
amberjack_meq_t12_reset_outputs,bench_cycles_per_symbol,16
amberjack_meq_t12_reset_outputs,cell_area_um2,13911.7
amberjack_meq_t12_reset_outputs,core_area_um2,21556.8
amberjack_meq_t12_reset_outputs,die_area_um2,22870.2
amberjack_meq_t12_reset_outputs,excepted_endpoints,32
amberjack_meq_t12_reset_outputs,exceptions,10
amberjack_meq_t12_reset_outputs,hold_slack_ns,0.006898
amberjack_meq_t12_reset_outputs,max_delays_ns,6.33328
amberjack_meq_t12_reset_outputs,period_ns,0.66665
amberjack_meq_t12_reset_outputs,power_mw,101.076
amberjack_meq_t12_reset_outputs,setup_slack_ns,0.014118
amberjack_meq_t12_reset_outputs,synth_cells,88613
amberjack_meq_t12_reset_outputs,timed_endpoints,51952
amberjack_meq_t12_reset_outputs,wire_length_um,556737
