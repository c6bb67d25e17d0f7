set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/3_cts.odb
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# route without overflow, or stop here
global_route -verbose
estimate_parasitics -global_routing
report_corners groute_first

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_corners groute
report_area groute

write_db $::env(RESULTS_DIR)/4_groute.odb
write_def $::env(RESULTS_DIR)/4_groute.def
