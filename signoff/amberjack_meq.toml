include = "signoff/amberjack_meq.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/synth/amberjack_meq.v"
def = "build/final/amberjack_meq.def"
gds = "build/final/amberjack_meq.gds"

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

[power]
workload = "test=workload"
