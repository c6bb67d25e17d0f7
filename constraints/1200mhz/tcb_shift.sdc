create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan shift holds both test pins high, which opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tcb_common.sdc]
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# scan chains 0 to 5
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -max 4500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -max 4500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# scan chains 6 and 7
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$apb_edge -max 4500 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$apb_edge -max 4500 [get_ports {scan_out[6] scan_out[7]}]

# functional ports
# the tester holds the functional inputs still and does not sample the functional outputs while
# the chains shift, so one core period bounds them. Functional mode times them against their budgets.
set_max_delay 833 -ignore_clock_latency -from [get_ports {desc_valid desc_data[*] verdict_ready}]
set_max_delay 833 -ignore_clock_latency -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_max_delay 833 -ignore_clock_latency -to [get_ports {desc_ready verdict_valid verdict_data[*]}]
set_max_delay 833 -ignore_clock_latency -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
