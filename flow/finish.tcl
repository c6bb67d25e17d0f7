set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/5_route.odb
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1

fill_and_check 6_final

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/6_final.v

extract_for_timing 6_final
read_sdc $::env(SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_corners final
report_area final
