set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set out_def [file normalize $::env(ECO_OUT)]
set work_dir [file rootname $out_def]_work
file mkdir $work_dir
set_thread_count $::env(THREADS)

# Changed nets are routed on M2 up to this layer. Wires, vias and fill above it stay exactly as
# they are, on the changed nets too.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]

proc read_design {def_file} {
    read_lef $::env(TECH_LEF)
    foreach vt {L SL} {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        read_lef $::platform_dir/lef/$master.lef
    }
    read_def $def_file
}

# The router moves wires of other nets, clock trunks too, whatever their wire type or
# dont_touch, and a scratch session read from the database crashes. So this session reads the
# patched layout as DEF, holds every net that is not routed again as special wiring, and the new
# wiring is spliced into that DEF afterwards. The patched layout must keep the old wiring of the
# changed nets, since their held part is taken from it.
set start_def [file normalize $::env(ECO_START)]
if {[file extension $start_def] eq ".odb"} {
    read_db $start_def
    set start_def $work_dir/start.def
    write_def $start_def
    ord::clear
}
read_design $start_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getNumber]
set below_top [[$tech findRoutingLayer [expr {[[$tech findLayer $top_layer] getRoutingLevel] - 1}]] getName]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco_route: no net $name in the layout"
    }
    return $net
}

# changed nets, one a line
set changed_names {}
set nets_file [open $::env(ECO_NETS)]
foreach line [split [read $nets_file] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        lappend changed_names $name
    }
}
close $nets_file
if {![llength $changed_names]} {
    error "eco_route: $::env(ECO_NETS) lists no net"
}
set changed {}
foreach name $changed_names {
    set net [find_net $name]
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        error "eco_route: $name is a supply or special net"
    }
    lappend changed $net
}
puts "eco_route: [llength $changed] changed nets, held above $top_layer"

proc overlap {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc gap {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    return [expr {max(0, $bx0 - $ax1, $ax0 - $bx1) + max(0, $by0 - $ay1, $ay0 - $by1)}]
}

proc box_of {layer box {dx 0} {dy 0}} {
    return [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
}

# one entry a DEF statement, in the order of the DEF: {kind boxes via x y}, with kind segment,
# patch or the via's name, and boxes {layer x0 y0 x1 y1}
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            set boxes {}
            foreach box [$via getBoxes] {
                lappend boxes [box_of [$box getTechLayer] $box $x $y]
            }
            lappend shapes [list [$via getName] $boxes $via $x $y]
        } else {
            set kind [expr {[$iterator isPatch] ? "patch" : "segment"}]
            lappend shapes [list $kind [list [box_of [$shape getTechLayer] [$shape getBox]]]]
        }
    }
    return $shapes
}

proc add_shape {swire shape} {
    lassign $shape kind boxes via x y
    if {$via ne ""} {
        odb::dbSBox_create $swire $via $x $y NONE
    } else {
        lassign [lindex $boxes 0] layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
}

proc pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend boxes [box_of $layer $box]
        }
        lappend pins [list $iterm $boxes]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [box_of [$box getTechLayer] $box]
            }
        }
        lappend pins [list $bterm $boxes]
    }
    return $pins
}

proc is_metal {layer_name} {
    return [expr {[[$::tech findLayer $layer_name] getType] eq "ROUTING"}]
}

proc is_held {layer_name} {
    return [expr {[[$::tech findLayer $layer_name] getNumber] > $::top_number}]
}

proc find_root {parent node} {
    upvar $parent up
    while {$up($node) ne $node} {
        set up($node) $up($up($node))
        set node $up($node)
    }
    return $node
}

# groups of boxes that touch on one layer, as lists of the keys given with the boxes
proc touching {keyed_boxes} {
    array set up {}
    set by_layer {}
    foreach {key box} $keyed_boxes {
        set up($key) $key
        dict lappend by_layer [lindex $box 0] [list $key $box]
    }
    dict for {layer items} $by_layer {
        set count [llength $items]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $items $i] key_a box_a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $items $j] key_b box_b
                if {[overlap $box_a $box_b]} {
                    set root_a [find_root up $key_a]
                    set root_b [find_root up $key_b]
                    if {$root_a ne $root_b} {
                        set up($root_a) $root_b
                    }
                }
            }
        }
    }
    set groups {}
    foreach key [array names up] {
        dict lappend groups [find_root up $key] $key
    }
    return [dict values $groups]
}

# pins of every changed net, to find old wiring that still reaches a pin now on another net
set all_pins {}
foreach net $changed {
    foreach pin [pin_boxes $net] {
        lappend all_pins [list $net {*}$pin]
    }
}

# Each changed net is cut into its held part (shapes above the top layer, and the vias up from
# it) and the components that touch on the metal below. A component that reaches a pin now on
# another net, holds pin metal that reaches no pin of its own, or is the nearest to a new pin, is
# taken out and routed again between its pins and the landings of the held vias on it. The
# scratch session leaves the held part out but for those landings, since the routes keep below.
set plan_file [open $work_dir/plan.txt w]
set routed {}
set dead_branches 0
set net_index 0
foreach net $changed {
    incr net_index
    set name [$net getName]
    set shapes [wire_shapes $net]
    set pins [pin_boxes $net]

    # held shapes, with the landing box of a via up from the top layer
    set keyed {}
    set held {}
    set landing {}
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        set upper 0
        set lower_boxes {}
        foreach box [lindex $shapes $index 1] {
            if {[is_held [lindex $box 0]]} {
                set upper 1
            } elseif {[is_metal [lindex $box 0]]} {
                lappend lower_boxes $box
            }
        }
        dict set held $index $upper
        foreach box $lower_boxes {
            lappend keyed $index $box
            if {$upper} {
                dict set landing $index $box
            }
        }
    }
    set components [lsort -integer -index 0 [lmap group [touching $keyed] {lsort -integer $group}]]

    # pins on held metal, such as ports above the top layer, stay with it
    set reached {}
    foreach pin $pins {
        lassign $pin term term_boxes
        dict for {index upper} $held {
            if {!$upper} continue
            foreach box [lindex $shapes $index 1] {
                foreach term_box $term_boxes {
                    if {[overlap $box $term_box]} {
                        dict set reached $term 1
                    }
                }
            }
        }
    }

    # pins each component reaches, own and foreign
    set component_pins {}
    set dirty {}
    for {set c 0} {$c < [llength $components]} {incr c} {
        set boxes {}
        set pin_metal {}
        set landing_count 0
        foreach index [lindex $components $c] {
            if {[dict exists $landing $index]} {
                lappend boxes [dict get $landing $index]
                incr landing_count
                continue
            }
            foreach box [lindex $shapes $index 1] {
                if {[is_metal [lindex $box 0]]} {
                    lappend boxes $box
                    if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] == 1} {
                        lappend pin_metal $index $box
                    }
                }
            }
        }
        dict set component_pins $c {}
        set foreign 0
        foreach pin $all_pins {
            lassign $pin owner term term_boxes
            set hit 0
            foreach box $boxes {
                foreach term_box $term_boxes {
                    if {[overlap $box $term_box]} {
                        set hit 1
                        break
                    }
                }
                if {$hit} break
            }
            if {!$hit} continue
            if {$owner eq $net} {
                dict lappend component_pins $c $term
                dict set reached $term 1
            } else {
                set foreign 1
            }
        }
        set stray 0
        foreach group [touching $pin_metal] {
            set on_pin 0
            foreach index $group {
                foreach box [lindex $shapes $index 1] {
                    foreach pin $pins {
                        foreach term_box [lindex $pin 1] {
                            if {[overlap $box $term_box]} {
                                set on_pin 1
                            }
                        }
                    }
                }
            }
            if {!$on_pin} {
                set stray 1
            }
        }
        if {$foreign || $stray || (![llength [dict get $component_pins $c]] && !$landing_count)} {
            dict set dirty $c {}
        }
    }

    # new pins go with the nearest component, or route among themselves on a net without wiring
    set loose {}
    foreach pin $pins {
        lassign $pin term term_boxes
        if {[dict exists $reached $term]} continue
        set best -1
        for {set c 0} {$c < [llength $components]} {incr c} {
            foreach index [lindex $components $c] {
                foreach box [lindex $shapes $index 1] {
                    if {![is_metal [lindex $box 0]] || [is_held [lindex $box 0]]} continue
                    foreach term_box $term_boxes {
                        set distance [gap $box $term_box]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $c
                            set best_distance $distance
                        }
                    }
                }
            }
        }
        if {$best < 0} {
            lappend loose $term
        } else {
            dict lappend dirty $best $term
        }
    }

    # routes, each between pins and the landings of held vias
    set routes {}
    set dropped {}
    set taken {}
    set patches {}
    set dead 0
    dict for {c new_pins} $dirty {
        set terms [concat [dict get $component_pins $c] $new_pins]
        set targets {}
        set landings {}
        foreach index [lindex $components $c] {
            if {[dict exists $landing $index]} {
                lappend targets [list [dict get $landing $index] {*}[lrange [lindex $shapes $index] 3 4]]
                lappend landings [dict get $landing $index]
            }
        }
        set routed_again [expr {[llength $terms] + [llength $targets] >= 2}]

        # top layer metal that touches a landing, directly or through other such metal
        set around $landings
        set near {}
        set grown 1
        while {$grown} {
            set grown 0
            foreach index [lindex $components $c] {
                if {[dict exists $landing $index] || [dict exists $near $index]} continue
                foreach box [lindex $shapes $index 1] {
                    if {[lindex $box 0] ne $top_layer} continue
                    foreach other $around {
                        if {[overlap $box $other]} {
                            dict set near $index $box
                            lappend around $box
                            set grown 1
                            break
                        }
                    }
                }
            }
        }

        # A held branch that no pin uses any more stays open at its landing, which alone is short
        # of the top layer's area: the metal around it stays exactly, with patches in place of
        # the vias down from it. A routed landing keeps the patches that touch it, since without
        # them its ends broke corner spacing.
        set members {}
        foreach index [lindex $components $c] {
            if {[dict exists $landing $index]} continue
            set kind [lindex $shapes $index 0]
            if {[dict exists $near $index] && !$routed_again && $kind in {segment patch}} {
                lappend members $index
                continue
            }
            if {[dict exists $near $index] && !$routed_again} {
                lassign [dict get $near $index] layer x0 y0 x1 y1
                lappend patches [list $layer $x0 $y0 $x1 $y1]
            } elseif {$routed_again && $kind eq "patch"} {
                set box [lindex $shapes $index 1 0]
                set touches 0
                foreach landing_box $landings {
                    if {[overlap $box $landing_box]} {
                        set touches 1
                    }
                }
                if {$touches} {
                    lappend members $index
                    continue
                }
            }
            lappend dropped $index
        }
        if {!$routed_again} {
            incr dead [llength $targets]
            continue
        }
        foreach index [lindex $components $c] {
            if {[dict exists $landing $index] || [lsearch -exact $members $index] >= 0} {
                dict set taken $index 1
            }
        }
        lappend routes [list $terms $targets $members]
    }
    if {[llength $loose] > 1} {
        lappend routes [list $loose {} {}]
    }

    puts $plan_file "net $name [llength $shapes]"
    foreach index [lsort -integer $dropped] {
        set shape [lindex $shapes $index]
        puts $plan_file "drop $name $index [lindex $shape 0] [lindex $shape 1 0 0]"
    }
    foreach patch $patches {
        puts $plan_file "patch $name $patch"
    }

    # Each route is a net of its own, with each landing as a pin of one box. The router finds no
    # way into a pin that fixed wiring of its own net covers, and takes the boxes of one pin as
    # pieces that must all be joined.
    set route_index 0
    foreach route $routes {
        incr route_index
        lassign $route terms targets members
        set route_net [odb::dbNet_create $block eco_route_${net_index}_$route_index]
        $route_net setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $route_net setNonDefaultRule [$net getNonDefaultRule]
        }
        foreach term $terms {
            $term disconnect
            $term connect $route_net
        }
        set target_index 0
        foreach target $targets {
            incr target_index
            set bterm [odb::dbBTerm_create $route_net eco_pin_${net_index}_${route_index}_$target_index]
            $bterm setIoType INOUT
            $bterm setSigType SIGNAL
            set bpin [odb::dbBPin_create $bterm]
            lassign $target box x y
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
            puts $plan_file "landing $name eco_route_${net_index}_$route_index $x $y $layer $below_top $x0 $y0 $x1 $y1"
        }
        if {[llength $members]} {
            set swire [odb::dbSWire_create $route_net ROUTED]
            foreach index $members {
                add_shape $swire [lindex $shapes $index]
            }
        }
        lappend routed $route_net
        puts $plan_file "route $name eco_route_${net_index}_$route_index"
    }

    # what stays below the held layers holds the routes off
    set dropped_set {}
    foreach index $dropped {
        dict set dropped_set $index 1
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach patch $patches {
        lassign $patch layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
    for {set index 0} {$index < [llength $shapes]} {incr index} {
        if {[dict exists $dropped_set $index] || [dict exists $taken $index]} continue
        if {[dict exists $landing $index]} {
            lassign [dict get $landing $index] layer x0 y0 x1 y1
            odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        } elseif {![dict get $held $index]} {
            add_shape $swire [lindex $shapes $index]
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    incr dead_branches $dead
    puts [format "eco_route: %s, %d of %d statements taken out, %d new pins, %d routes, %d held branches unused" \
        $name [llength $dropped] [llength $shapes] [expr {[llength $pins] - [dict size $reached]}] \
        [llength $routes] $dead]
}
close $plan_file

# every other net is held as it is
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_count
}
puts "eco_route: $held_count nets held, [llength $routed] routes, $dead_branches held branches that no pin uses"

# route
set_routing_layers -signal M2-$top_layer
global_route -critical_nets_percentage 0
detailed_route -output_drc $work_dir/route_drc.rpt -top_routing_layer $top_layer -droute_end_iter 64
write_def $work_dir/routed.def

# the routes keep below the held layers
foreach route_net $routed {
    foreach shape [wire_shapes $route_net] {
        foreach box [lindex $shape 1] {
            if {[is_held [lindex $box 0]]} {
                error "eco_route: [$route_net getName] has wire on [lindex $box 0]"
            }
        }
    }
}

exec python3 $flow_dir/eco_splice.py --def $start_def --routed $work_dir/routed.def \
    --plan $work_dir/plan.txt --out $out_def >@ stdout

# the spliced layout, read afresh: router markers and every changed net in one piece (the kit has
# no antenna rules)
ord::clear
read_design $out_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
drt::check_drc -output_file $work_dir/drc.rpt
set report_file [open $work_dir/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file

set opens 0
foreach name $changed_names {
    set net [find_net $name]
    set keyed {}
    set index 0
    foreach shape [wire_shapes $net] {
        foreach box [lindex $shape 1] {
            if {[is_metal [lindex $box 0]]} {
                lappend keyed w$index $box
            }
        }
        incr index
    }
    set index 0
    foreach pin [pin_boxes $net] {
        foreach box [lindex $pin 1] {
            lappend keyed p$index $box
        }
        incr index
    }
    set pieces 0
    foreach group [touching $keyed] {
        if {[llength [lsearch -all $group p*]]} {
            incr pieces
        }
    }
    if {$pieces > 1} {
        puts "eco_route: $name is open, its pins lie in $pieces pieces"
        incr opens
    }
}
puts "eco_route: $markers router markers, $opens open changed nets"
if {$markers || $opens} {
    error "eco_route: $out_def fails its checks, see $work_dir"
}
if {[info exists ::env(ECO_OUT_DB)]} {
    write_db $::env(ECO_OUT_DB)
}
