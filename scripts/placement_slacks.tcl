# setup slack of every functional endpoint of a placement at the slow corner, with ideal clocks
# and wires estimated from the placement, as the placement stage reports it
# REPORT_ODB: the placed database; REPORT_OUT: the text file written, one endpoint a line
source flow/settings.tcl
set_thread_count $threads
foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
read_db $::env(REPORT_ODB)
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end > $::env(REPORT_OUT)
puts "worst slack [format %.2f [worst_slack -max]] ps; endpoints written to $::env(REPORT_OUT)"
