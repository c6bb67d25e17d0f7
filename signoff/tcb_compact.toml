# compact derivative: revision 3 at 833 ps in an outline of its own
include = "signoff/tcb_compact.limits.toml"
design = "build/rev3/src/design.json"
patience = 3

[vars]
layout = "build/compact/layout/7_eco"

[files]
synth = "build/rev3/synth/tcb.v"
def = "$layout.def"
gds = "$layout.gds"

[platform]
lef = ["build/platform/asap7_7m/tech.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/1200mhz/tcb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200mhz/tcb_shift.sdc"]

# clocks and resets come from the tester or the chip's clock and reset units
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_L"

# functional ports in shift mode carry the functional drivers and loads
[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["verdict_*", "apb_*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# scan ports in functional mode
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
load_ff = 10.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage_1", "u_apb_reset_sync.stage_2"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released by the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage_2"]
modes = ["func"]
reason = "the synchronized core reset, shown as core_reset in STATUS through a pclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_apb.busy", "u_host.u_command_port.ack", "u_host.u_command_port.busy"]
reason = "request, acknowledge and busy levels of the four-phase command handshake"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_apb.staged_table", "u_host.u_apb.staged_op", "u_host.u_apb.staged_index", "u_host.u_apb.staged_replace_tokens", "u_host.u_apb.g_data[*].value"]
reason = "the next APB write can change the staged command three pclk edges after the request rises at the earliest; the core, idle whenever the request rises, copies it under an enable from the request synchronizer within four clk edges of the rise, so the crossing holds while four clk periods are well under three pclk periods"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_command_port.read_word"]
reason = "the holding register stays unchanged while the acknowledge is high, and the APB side copies it under an enable from the acknowledge synchronizer"

# Hold at FF keeps release 1.0's margin. The hold buffers are counted by the project's own check
# (flow/hold_buffers.py), with its bars of 100 on scan inputs and 330 in all.
[[goal]]
figure = "hold_slack_ns"
min = 0.0032

# A metal-only revision adds wire to existing nets and can add no buffer, so the base keeps 15 ps
# of setup at SS (specification, section Spare-cell base), and so does the compact.
[[goal]]
figure = "setup_slack_ns"
min = 0.015

# the block's share of the drop budget (specification, section Power grid)
[[goal]]
figure = "ir_drop_pct"
max = 1.5
