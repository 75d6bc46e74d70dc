include = "signoff/amberjack_meq_t12.limits.toml"
design = "designs/amberjack_meq_t12.json"
related_clocks = [["clk", "aclk"]]

# release 1.4: the workload's power at most 92% of release 1.3's, for at most about 5 ps of its setup margin
[[goal]]
figure = "power_mw"
max = 93.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

# a trial judges another layout with -D layout_def=PATH
[vars]
layout_def = "build/amberjack_meq_t12/final/amberjack_meq_t12.def"

[files]
# the synthesized netlist with the spare cells, as the floorplan stage writes it
synth = "build/amberjack_meq_t12/flow/2_floorplan.v"
def = "$layout_def"
gds = "build/amberjack_meq_t12/final/amberjack_meq_t12.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the memories' internal power is taken out of run-time copies of their views, so that each
# instance counts exactly the specified macro power that the limits add
[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]
lib = { typical = "build/views/fakeram_32x46.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]
lib = { typical = "build/views/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after placement; scan_en is 0 in functional mode"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "AXI byte-address bits below the word and write-data bits that no register field holds"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY and SLVERR, so the low response bit is always 0"

# resets around AXI accesses and the first access after each reset
[[extra_bench]]
top = "amberjack_meq_reset_tb"
files = ["tb/amberjack_meq_reset_tb.sv"]
plusargs = ["+test=pulse_high", "+test=pulse_period", "+test=pulse_stopped", "+test=axi_release", "+test=core_fall",
            "+test=core_release", "+test=core_pulse"]
defines = ["MEQ_DUT=amberjack_meq_t12"]

# a core reset in mid-traffic against a block fresh from power-up
[[extra_bench]]
top = "amberjack_meq_restart_tb"
files = ["tb/amberjack_meq_restart_tb.sv"]
plusargs = ["+test=mid_traffic", "+test=pending"]
defines = ["MEQ_DUT=amberjack_meq_t12"]

[power]
workload = "test=workload"

# the committed hand-off views equal those of the layout just built
[[rebuilt]]
committed = "views/amberjack_meq_t12.lef"
built = "build/amberjack_meq_t12/backend/views/amberjack_meq_t12.lef"

[[rebuilt]]
committed = "views/amberjack_meq_t12.ss.lib"
built = "build/amberjack_meq_t12/backend/views/amberjack_meq_t12.ss.lib"

[[rebuilt]]
committed = "views/amberjack_meq_t12.ff.lib"
built = "build/amberjack_meq_t12/backend/views/amberjack_meq_t12.ff.lib"
