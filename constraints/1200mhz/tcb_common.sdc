# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakeram views exist at the typical corner only, so their delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports desc_ready]
set_load 10 [get_ports {verdict_valid verdict_data[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out[*]}]

# resets
# both resets assert with no relation to either clock. One core period bounds the path to
# the synchronizers and the port gates, and a hold check has no meaning for such an edge.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# the clocks are asynchronous. Handshake bits enter two-flop synchronizers, and staged data
# and read data are held stable while the request or acknowledge is high, so one core period
# bounds every path and a hold check between unrelated edges has no meaning.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
