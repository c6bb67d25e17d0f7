# Shift-mode timing of a saved stage. The stages time and repair the flow's constraints, which are
# the functional ones with scan_en free, so a path that only the shift constraints bound (the
# functional ports' one-period bound, the scan ports) is otherwise first seen at sign-off. This
# session reads the stage's database, times it on the stage's own wires against the shift
# constraints, and writes nothing back, so the layout is unchanged.
#   SHIFT_DB          the stage's database
#   SHIFT_STAGE       its name in the report lines
#   SHIFT_WIRES       placement (estimated wires), global_routing (estimated on the global routes,
#                     which this session routes again from the saved database) or a SPEF file
#   SHIFT_TREE        1 once the clock tree is built, so that clocks are propagated
#   SHIFT_SDC         the shift constraints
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
