set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/3_cts.odb
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1

# route without overflow, or stop here
global_route -verbose
estimate_parasitics -global_routing

# The port budgets' reference register is picked when the constraints are read, so they are read
# on the routed wires, and the wires estimated again for the port loads.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_corners groute_first

# Setup is repaired on the global routes. Hold is not: their estimate puts the far leaves of the
# gated branches up to 75 ps late at FF against extraction, so hold waits for the routed wires.
# Setup repair mends hold on its way, and a hold buffer cap of zero keeps it from that.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -max_buffer_percent 0
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_corners groute
report_area groute

write_db $::env(RESULTS_DIR)/4_groute.odb
write_def $::env(RESULTS_DIR)/4_groute.def
