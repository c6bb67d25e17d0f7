set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/1_floorplan.odb
source $flow_dir/setup.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set density 0.55

# a first placement orders the chains
global_placement -density $density

# Spares are placed after the first placement, ahead of the stitch, and held there while the
# timing-driven placement runs: made after it, they push aside cells that repair does not see
# again in shift mode.
if {[info exists ::env(SPARE_CELLS)]} {
    source $flow_dir/spares.tcl
}
source $flow_dir/scan_stitch.tcl

# constraints once the scan ports have paths
read_sdc $::env(SDC)

global_placement -timing_driven -density $density
if {[info exists ::env(SPARE_CELLS)]} {
    foreach inst $spare_cells {
        $inst setPlacementStatus PLACED
    }
    foreach {spare tie} $opposite_ties {
        lassign [$tie getLocation] x y
        $spare setLocation [expr {$x + round(0.6 * $dbu)}] $y
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
check_supplies place

# every endpoint timed
set endpoint_report $::env(RESULTS_DIR)/2_place_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $endpoint_report
set report_file [open $endpoint_report]
set unconstrained [read $report_file]
close $report_file
if {[regexp {unconstrained endpoints} $unconstrained]} {
    puts $unconstrained
    error "place: unconstrained endpoints"
}

report_design_area
report_worst_slack -max
report_tns

write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
write_verilog $::env(RESULTS_DIR)/2_place.v
