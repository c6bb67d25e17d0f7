# The stages repair only the functional constraints, with scan_en free, so a path that only the
# shift constraints bound would first show at sign-off. This session times a saved stage against
# them and writes nothing back.
set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(SHIFT_DB)
source $flow_dir/backend_setup.tcl

if {$::env(SHIFT_TREE) eq "1"} {
    set ::clock_tree_built 1
}

# The port budgets' reference register is picked when the constraints are read, so the wires come
# first and are estimated again for the port loads, as in the stages.
set wires $::env(SHIFT_WIRES)
proc shift_wires {wires} {
    switch $wires {
        placement {
            estimate_parasitics -placement
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        default {
            read_spef $wires
        }
    }
}
if {$wires eq "global_routing"} {
    global_route
}
shift_wires $wires
read_sdc $::env(SHIFT_SDC)
shift_wires $wires

set stage $::env(SHIFT_STAGE)
report_corners "$stage shift"

# the worst setup and hold path at the slow and fast corner, for the record
report_checks -path_delay max -scene SS -format end -group_path_count 5
report_checks -path_delay min -scene FF -format end -group_path_count 5
report_checks -path_delay max -scene SS -fields {slew cap} -digits 2
