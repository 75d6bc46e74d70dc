name,figure,value
amberjack_meq,bench_cycles_per_symbol,16
amberjack_meq,cell_area_um2,12280.4
amberjack_meq,core_area_um2,19289.3
amberjack_meq,die_area_um2,20532.7
amberjack_meq,excepted_endpoints,32
amberjack_meq,exceptions,10
amberjack_meq,hold_slack_ns,0.006318
amberjack_meq,max_delays_ns,6.33328
amberjack_meq,period_ns,0.66665
amberjack_meq,power_mw,86.9179
amberjack_meq,setup_slack_ns,0.009697
amberjack_meq,synth_cells,79224
amberjack_meq,timed_endpoints,45492
amberjack_meq,wire_length_um,508668
amberjack_meq_t12,bench_cycles_per_symbol,16
amberjack_meq_t12,cell_area_um2,13665.4
amberjack_meq_t12,core_area_um2,21556.8
amberjack_meq_t12,die_area_um2,22870.2
amberjack_meq_t12,excepted_endpoints,32
amberjack_meq_t12,exceptions,10
amberjack_meq_t12,hold_slack_ns,0.00643
amberjack_meq_t12,max_delays_ns,6.33328
amberjack_meq_t12,period_ns,0.66665
amberjack_meq_t12,power_mw,100.156
amberjack_meq_t12,setup_slack_ns,0.013261
amberjack_meq_t12,synth_cells,87962
amberjack_meq_t12,timed_endpoints,51592
amberjack_meq_t12,wire_length_um,526355
