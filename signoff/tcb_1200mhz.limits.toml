# 1.2 GHz speed grade of the slice: the same function, outline and ports, core clock 833 ps.
# Port budgets keep their share of the core period (descriptor 40%, verdict 50%); APB and scan
# shift are unchanged. The SRAM power figures are the 1.06 GHz estimates scaled by 943/833.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.53
fakeram_256x64 = 2.83
fakeram7_64x256 = 2.83
fakeram7_256x32 = 1.70
fakeram7_128x64 = 1.70

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.336]
output_ns = [0.0, 0.336]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "verdict_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 10.0

[[goal]]
figure = "bench_mdesc_per_s"
min = 600.0

[[goal]]
figure = "bench_latency_cycles"
max = 22

# the released outline: 264.276 x 189.270 um
[[goal]]
figure = "die_area_um2"
max = 50021
