create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# functional operation holds both test pins low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tcb_common.sdc]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# descriptor interface
set_input_delay {*}$core_edge -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max 336 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports desc_ready]
set_output_delay {*}$core_edge -max 336 [get_ports desc_ready]

# verdict interface
set_input_delay {*}$core_edge -min 0 [get_ports verdict_ready]
set_input_delay {*}$core_edge -max 415 [get_ports verdict_ready]
set_output_delay {*}$core_edge -min 0 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$core_edge -max 415 [get_ports {verdict_valid verdict_data[*]}]

# apb
set_input_delay {*}$apb_edge -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4500 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan pins
# the chains do not shift in functional operation and the tester holds scan_in still, so one
# core period bounds these ports. Shift mode times them against the tester's clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 833 -ignore_clock_latency -to [get_ports {scan_out[*]}]
