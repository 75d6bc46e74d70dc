# the workload run's port activity prices power in placement and repairs; the setting lasts one session
set_power_test -input_vcd $::env(ACTIVITY_VCD) -scope amberjack_meq_tb/dut
