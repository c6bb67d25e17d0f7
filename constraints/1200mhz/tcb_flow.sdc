# layout times the functional constraints with scan_en left free, so shift paths and the scan
# ports get hold repair too. Sign-off holds scan_en by case analysis in each mode.
source [file join [file dirname [info script]] tcb_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan pins
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_edge -max 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_edge -max 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$apb_edge -max 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$apb_edge -max 0 [get_ports {scan_out[6] scan_out[7]}]

# hold margin
# repair pads every path that meets hold by less than its target, so the layout's 10 ps margin
# over sign-off's reading is given as hold uncertainty and repair aims just below zero.
set_clock_uncertainty -hold 18 [all_clocks]
