set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(ECO_START_DB)
set stage $::env(ECO_STAGE)
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1
source $::env(ECO_PATCH)
set db [ord::get_db]
read_sdc $::env(SDC)

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the base"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the base"
    }
    return $inst
}

proc pin_sets {} {
    set sets {}
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set sets [$net getName] [lsort $pins]
    }
    return $sets
}

# nothing is placed, sized or removed: the cells and their places are recorded to prove it
set cells_before {}
foreach inst [$block getInsts] {
    lappend cells_before [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [pin_sets]
global_route -start_incremental

# The base holds its spares and ties under dont_touch, which also bars reconnecting them: the
# cells that the patch wires up are freed first, and the revision ties held again after.
proc free_cell {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# revision bits move to the opposite tie beside them
foreach swap $spare_ties {
    lassign $swap tie_name spare_name net_name
    set tie [find_inst $tie_name]
    set spare [find_inst $spare_name]
    set net [find_net $net_name]
    free_cell $tie
    free_cell $spare
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] eq $net} {
            $iterm disconnect
        }
    }
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $tie setDoNotTouch 1
    $spare setDoNotTouch 1
    puts "eco: revision tie $tie_name hands net $net_name to $spare_name"
}

# spares take the patch's gates and registers
set new_nets {}
foreach name $spare_nets {
    dict set new_nets $name [odb::dbNet_create $block ${eco_prefix}_$name]
}
proc net_of {kind name} {
    if {$kind eq "new"} {
        return [dict get $::new_nets $name]
    }
    return [find_net $name]
}
set used {}
foreach connection $spare_connections {
    lassign $connection inst_name pin kind net_name
    set inst [find_inst $inst_name]
    free_cell $inst
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [net_of $kind $net_name]
    dict set used $inst_name 1
}

# a net whose function is gone hands its loads to the new net
foreach substitution $spare_substituted {
    lassign $substitution net_name kind target_name
    set net [find_net $net_name]
    set target [net_of $kind $target_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    foreach bterm [$net getBTerms] {
        error "eco: substituted net $net_name reaches port [$bterm getName]"
    }
}
puts "eco: [dict size $used] spares used"

# nets whose pins changed are routed again, below M5
set after [pin_sets]
set touched {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched $name
}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [info exists ::env(ECO_DESTROY_WIRES)]} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_net_routing -layers M2-M4 [get_nets $touched]
puts "eco: [llength $touched] nets to route: [join [lsort $touched] { }]"
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/${stage}_route_drc.rpt -droute_end_iter 64
global_connect

set drc_report $::env(RESULTS_DIR)/${stage}_drc.rpt
drt::check_drc -output_file $drc_report
set report_file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
puts "eco: $markers router markers"

set cells_after {}
foreach inst [$block getInsts] {
    lappend cells_after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
    error "eco: a cell was added, removed, moved or resized"
}

extract_for_timing $stage
report_corners eco
write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/$stage.v
if {$markers > 0} {
    error "eco: $markers router markers, see $drc_report"
}
