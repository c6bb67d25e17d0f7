# Compact derivative of the slice: revision 3's function at the 1.2 GHz grade's clock, ports,
# budgets and SRAM power figures, in a smaller outline of the same 1.4:1 aspect. The die takes at
# most 44,000 um2, 12% under the released 264.276 x 189.270 um, which puts about 55% of the core
# under macros and cells.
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

# compact outline
[[goal]]
figure = "die_area_um2"
max = 44000
