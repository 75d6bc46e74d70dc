kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_32x46 = 2.5
macro_mw.fakeram_32x46 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "sym_*"
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_symbol"
max = 16

[[goal]]
figure = "die_area_um2"
max = 22900
