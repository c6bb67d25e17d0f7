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

# Revision bits move to the opposite tie beside them: the two ties swap nets, so the old tie keeps
# the opposite one's unloaded net.
foreach swap $spare_ties {
    lassign $swap tie_name spare_name net_name
    set tie [find_inst $tie_name]
    set spare [find_inst $spare_name]
    set net [find_net $net_name]
    free_cell $tie
    free_cell $spare
    set tie_output {}
    foreach iterm [$tie getITerms] {
        if {[$iterm getNet] eq $net} {
            set tie_output $iterm
        }
    }
    set spare_output {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set spare_output $iterm
        }
    }
    if {$tie_output eq {} || $spare_output eq {} || [$spare_output getNet] eq "NULL"} {
        error "eco: revision tie $tie_name or its opposite $spare_name is not wired as the base has them"
    }
    set spare_net [$spare_output getNet]
    $tie_output disconnect
    $spare_output disconnect
    $spare_output connect $net
    $tie_output connect $spare_net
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

# an end point mended by spare gates takes their output
if {[info exists spare_rewired]} {
    foreach rewire $spare_rewired {
        lassign $rewire inst_name pin kind net_name
        set iterm [[find_inst $inst_name] findITerm $pin]
        $iterm disconnect
        $iterm connect [net_of $kind $net_name]
        puts "eco: $inst_name/$pin rewired to $net_name"
    }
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

# Nets whose pins changed are listed for flow/eco_route.tcl, which routes them below M5 and keeps
# what they hold above. Their old wiring stays in the patched layout, since that router takes
# it as its start.
set after [pin_sets]
set touched {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend touched $name
}
set nets_file [open $::env(RESULTS_DIR)/${stage}_nets.txt w]
puts $nets_file [join [lsort $touched] \n]
close $nets_file
puts "eco: [llength $touched] nets to route: [join [lsort $touched] { }]"

set cells_after {}
foreach inst [$block getInsts] {
    lappend cells_after [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
    error "eco: a cell was added, removed, moved or resized"
}

write_def $::env(RESULTS_DIR)/${stage}_patched.def
