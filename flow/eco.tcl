set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/6_final.odb
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1

# timing on extracted wires, with the fill out of the way, and the port budgets on them
remove_fillers
extract_for_timing 7_eco_start
read_sdc $::env(SDC)
read_spef $::env(RESULTS_DIR)/7_eco_start.spef
report_corners eco_start

# where each net's pins stand
proc pin_places {} {
    set places {}
    foreach net [[ord::get_db_block] getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}
set before [pin_places]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

# The setup margin covers the few ps by which sign-off's extraction reads slack apart from ours.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold -hold_margin -0.1

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# wires of nets whose pins changed or moved go, and those nets are routed again
set rerouted 0
set after [pin_places]
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/7_eco_route_drc.rpt -droute_end_iter 64

fill_and_check 7_eco

write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/7_eco.v

extract_for_timing 7_eco
report_corners eco
report_area eco
