include = "signoff/amberjack_meq_t12.limits.toml"
# the ECO reset_outputs on the finished layout of release 1.2: the patched RTL and testbench are a
# copy in the build folder, and the layout is the 1.2 layout with spare cells wired on M1 to M4
design = "eco/reset_outputs/amberjack_meq_t12.json"
related_clocks = [["clk", "aclk"]]

# a trial judges another layout with -D layout_def=PATH
[vars]
layout_def = "build/amberjack_meq_t12/eco/reset_outputs/final/amberjack_meq_t12.def"

[files]
# the patched RTL synthesized with the spare cells by the flow's own synthesis and floorplan
# stages, in the copy
synth = "build/amberjack_meq_t12/eco/reset_outputs/src/build/amberjack_meq_t12/flow/2_floorplan.v"
def = "$layout_def"
gds = "build/amberjack_meq_t12/eco/reset_outputs/final/amberjack_meq_t12.gds"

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

[power]
workload = "test=workload"

# the committed hand-off views of the fixed layout equal those just built
[[rebuilt]]
committed = "views/reset_outputs/amberjack_meq_t12.lef"
built = "build/amberjack_meq_t12/eco/reset_outputs/backend/views/amberjack_meq_t12.lef"

[[rebuilt]]
committed = "views/reset_outputs/amberjack_meq_t12.ss.lib"
built = "build/amberjack_meq_t12/eco/reset_outputs/backend/views/amberjack_meq_t12.ss.lib"

[[rebuilt]]
committed = "views/reset_outputs/amberjack_meq_t12.ff.lib"
built = "build/amberjack_meq_t12/eco/reset_outputs/backend/views/amberjack_meq_t12.ff.lib"

# the fixed layout against the finished layout of release 1.2, rebuilt by make: the same cells in the
# same places, pins and outline, and no change on V4 and above
[frozen]
start = "build/amberjack_meq_t12/final/amberjack_meq_t12.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "metal-only ECO: spare cells wired on M1 to M4 and the vias between them, masks V4 to M7 held"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the patch table names, old and new, and no other
[[goal]]
figure = "nets_rerouted"
min = 28
max = 28
