set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/4_groute.odb
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1

detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt -droute_end_iter 64

extract_for_timing 5_route
read_sdc $::env(SDC)
read_spef $::env(RESULTS_DIR)/5_route.spef
report_corners route
report_area route

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
