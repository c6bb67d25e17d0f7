# The chains are stitched after the first placement, before any tree exists, so a hop often joins
# leaves of different clock gates, and where the capturing leaf is later at FF, hold repair pads it.
# They are rebuilt here from the tree, each chain taking its leaves from the latest FF arrival to
# the earliest.

# leaves that arrive within this many ps count as level, and the nearest of them goes next
set leaf_tie 1.0
set reorder_corner FF

# a scan flop's clock arrival at a corner, in ps: the midpoint of early and late for a rising edge
proc scan_clock_arrival {inst corner} {
    set pin [get_pins [$inst getName]/CLK]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "scan reorder: no rising clock at [$inst getName]/CLK"
    }
    return [expr {($early + $late) / 2}]
}

# the cell that drives a pin's net, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_passing {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# centre of a cell, in um
proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the flop or port that feeds a scan input, through buffers and inverters
proc scan_source {si} {
    set net [$si getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return [list flop $inst]
        }
        if {![is_passing $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# chains as they stand: for each scan_in port, the flops in order from port to port
proc standing_chains {count} {
    set next {}
    set first {}
    foreach inst [[ord::get_db_block] getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL"} {
            continue
        }
        set source [scan_source $si]
        if {$source eq ""} {
            error "scan reorder: [$inst getName]/SI is fed by neither a scan flop nor a scan port"
        }
        lassign $source kind from
        if {$kind eq "port"} {
            dict set first $from $inst
        } else {
            dict set next [$from getName] $inst
        }
    }
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set order {}
        set inst [dict get $first "scan_in\[$index\]"]
        while {1} {
            lappend order $inst
            set name [$inst getName]
            if {![dict exists $next $name]} {
                break
            }
            set inst [dict get $next $name]
        }
        lappend chains $order
    }
    return $chains
}

# hops between leaves, those that capture later than they launch, and wire from port to port
proc chain_figures {order} {
    set leaves [dict create]
    set between 0
    set late 0
    set wire 0.0
    set previous ""
    foreach inst $order {
        set name [$inst getName]
        dict set leaves [dict get $::flop_leaf $name] 1
        lassign [dict get $::flop_place $name] x y
        if {$previous ne ""} {
            set before [$previous getName]
            lassign [dict get $::flop_place $before] px py
            set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
            if {[dict get $::flop_leaf $before] ne [dict get $::flop_leaf $name]} {
                incr between
                if {[dict get $::flop_arrival $name] > [dict get $::flop_arrival $before]} {
                    incr late
                }
            }
        }
        set previous $inst
    }
    return [list [dict size $leaves] $between $late $wire]
}

# chain ports of a clock, in the order of the stitch
set scan_ports [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$term getName]]} continue
    $term getName
}]]
set chain_count [llength $scan_ports]
set before [standing_chains $chain_count]

# every scan flop: its leaf, place and clock arrival at FF; every leaf: its flops and arrival
set flop_leaf [dict create]
set flop_place [dict create]
set flop_arrival [dict create]
set leaf_flops [dict create]
foreach order $before {
    foreach inst $order {
        set name [$inst getName]
        set driver [net_driver [[$inst findITerm CLK] getNet]]
        if {$driver eq "NULL"} {
            error "scan reorder: $name has no driven clock pin"
        }
        set leaf [[$driver getInst] getName]
        dict set flop_leaf $name $leaf
        dict set flop_place $name [cell_center $inst]
        dict set flop_arrival $name [scan_clock_arrival $inst $reorder_corner]
        dict lappend leaf_flops $leaf $inst
    }
}

# each chain's clock and length stay as stitched
set chain_domain {}
set chain_length {}
foreach order $before {
    lappend chain_domain [clock_source [[lindex $order 0] findITerm CLK]]
    lappend chain_length [llength $order]
}

# leaves by clock, with mean arrival and centre
set domain_leaves [dict create]
set leaf_arrival [dict create]
dict for {leaf flops} $leaf_flops {
    set domains [lsort -unique [lmap inst $flops {clock_source [$inst findITerm CLK]}]]
    if {[llength $domains] != 1} {
        error "scan reorder: leaf $leaf clocks flops of [join $domains {, }]"
    }
    set arrivals [lmap inst $flops {dict get $flop_arrival [$inst getName]}]
    dict set leaf_arrival $leaf [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set xs [lmap inst $flops {lindex [dict get $flop_place [$inst getName]] 0}]
    dict lappend domain_leaves [lindex $domains 0] [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
}

# a leaf's flops by location, along the longer side of their spread, from the end nearer a point
proc leaf_order {flops from} {
    set places [lmap inst $flops {list $inst {*}[dict get $::flop_place [$inst getName]]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 2 : 1}]
    set sorted [lsort -real -index $axis $places]
    if {$from ne ""} {
        lassign $from fx fy
        lassign [lindex $sorted 0] - x0 y0
        lassign [lindex $sorted end] - x1 y1
        if {abs($x1 - $fx) + abs($y1 - $fy) < abs($x0 - $fx) + abs($y0 - $fy)} {
            set sorted [lreverse $sorted]
        }
    }
    return [lmap place $sorted {lindex $place 0}]
}

# leaves dealt out west to east to the chains of their clock, a leaf split where a chain is full
set after [lrepeat $chain_count {}]
dict for {domain leaves} $domain_leaves {
    set chains [lsearch -all -exact $chain_domain $domain]
    set pieces [lmap index $chains {list}]
    set slot 0
    set room [lindex $chain_length [lindex $chains 0]]
    foreach entry [lsort -real -index 1 $leaves] {
        set leaf [lindex $entry 0]
        set flops [lsort -real -index 1 [lmap inst [dict get $leaf_flops $leaf] {
            list $inst [lindex [dict get $flop_place [$inst getName]] 0]
        }]]
        set flops [lmap flop $flops {lindex $flop 0}]
        while {[llength $flops] > 0} {
            if {$room == 0} {
                incr slot
                set room [lindex $chain_length [lindex $chains $slot]]
            }
            set take [expr {min($room, [llength $flops])}]
            lset pieces $slot [concat [lindex $pieces $slot] [list [list $leaf [lrange $flops 0 [expr {$take - 1}]]]]]
            set flops [lrange $flops $take end]
            set room [expr {$room - $take}]
        }
    }

    # within a chain, the latest leaf first; among level leaves, the nearest
    foreach index $chains piece $pieces {
        set port [$block findBTerm "scan_in\[$index\]"]
        lassign [$port getFirstPinLocation] found px py
        set point [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
        set order {}
        set waiting $piece
        while {[llength $waiting] > 0} {
            set latest [tcl::mathfunc::max {*}[lmap part $waiting {dict get $leaf_arrival [lindex $part 0]}]]
            set best ""
            set best_distance 0
            foreach part $waiting {
                if {[dict get $leaf_arrival [lindex $part 0]] < $latest - $leaf_tie} {
                    continue
                }
                set near [tcl::mathfunc::min {*}[lmap inst [lindex $part 1] {
                    lassign [dict get $flop_place [$inst getName]] x y
                    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
                }]]
                if {$best eq "" || $near < $best_distance} {
                    set best $part
                    set best_distance $near
                }
            }
            set flops [leaf_order [lindex $best 1] $point]
            lappend order {*}$flops
            set point [dict get $flop_place [[lindex $flops end] getName]]
            set waiting [lsearch -all -inline -not -exact $waiting $best]
        }

        # end on a flop that is no synchronizer's first stage
        for {set back [expr {[llength $order] - 1}]} {$back >= 0} {incr back -1} {
            if {![first_stage [lindex $order $back] $domain]} {
                break
            }
        }
        if {$back < 0} {
            error "scan reorder: chain $index has only synchronizer first stages"
        }
        set order [concat [lreplace $order $back $back] [list [lindex $order $back]]]
        lset after $index $order
    }
}

# every flop once, every chain its length
set placed [lsort [lmap inst [concat {*}$after] {$inst getName}]]
if {[llength $placed] != [dict size $flop_leaf] || [llength [lsort -unique $placed]] != [llength $placed]} {
    error "scan reorder: [llength $placed] places for [dict size $flop_leaf] flops"
}
for {set index 0} {$index < $chain_count} {incr index} {
    if {[llength [lindex $after $index]] != [lindex $chain_length $index]} {
        error "scan reorder: chain $index has [llength [lindex $after $index]] flops, not [lindex $chain_length $index]"
    }
}

# the old scan wiring comes out: scan inputs and the scan_out drivers leave their nets, and
# buffers left with no load go, back towards the flops
proc sweep_net {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![is_passing $inst] || [$inst isDoNotTouch] || [$inst getName] in $::port_buffers} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::swept_buffers
        set net $input
    }
}

# the cell at a port that the port reaches through one buffer, or the port's own net
proc port_buffer {term} {
    set net [$term getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return NULL
}

# the buffers at the chains' ports stay
set in_buffers {}
set out_buffers {}
for {set index 0} {$index < $chain_count} {incr index} {
    foreach side {in out} {
        set buffer [port_buffer [$block findBTerm "scan_${side}\[$index\]"]]
        if {$buffer eq "NULL"} {
            error "scan reorder: scan_${side}\[$index\] has no port buffer"
        }
        lappend ${side}_buffers $buffer
    }
}
set port_buffers [lmap inst [concat $in_buffers $out_buffers] {$inst getName}]

set swept_buffers 0
set loose {}
foreach order $before {
    foreach inst $order {
        set si [$inst findITerm SI]
        lappend loose [[$si getNet] getName]
        $si disconnect
    }
}
# the port buffers are kept from repair, and let go only while they are rewired
foreach buffer $out_buffers {
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    lappend loose [[$input getNet] getName]
    $input disconnect
}
foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        sweep_net $net
    }
}

# the new chains: scan_in's buffer, QN to SI down the chain, scan_out's buffer
set total_before {0 0 0 0.0}
set total_after {0 0 0 0.0}
set index 0
foreach order $after old $before in_buffer $in_buffers buffer $out_buffers {
    set previous [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            $output connect $previous
        }
    }
    [$buffer findITerm A] connect $previous
    $buffer setDoNotTouch 1

    set old_figures [chain_figures $old]
    set new_figures [chain_figures $order]
    puts [format "reorder: chain %d leaves %d -> %d, hops between leaves %d -> %d, capturing later %d -> %d, wire %.0f -> %.0f um" \
        $index [lindex $old_figures 0] [lindex $new_figures 0] [lindex $old_figures 1] [lindex $new_figures 1] \
        [lindex $old_figures 2] [lindex $new_figures 2] [lindex $old_figures 3] [lindex $new_figures 3]]
    set total_before [lmap a $total_before b $old_figures {expr {$a + $b}}]
    set total_after [lmap a $total_after b $new_figures {expr {$a + $b}}]
    puts "scan: chain $index ([lindex $chain_domain $index]) of [llength $order] flops"
    incr index
}
puts [format "reorder: all chains, leaves %d -> %d, hops between leaves %d -> %d, capturing later %d -> %d, wire %.0f -> %.0f um, %d buffers swept" \
    [lindex $total_before 0] [lindex $total_after 0] [lindex $total_before 1] [lindex $total_after 1] \
    [lindex $total_before 2] [lindex $total_after 2] [lindex $total_before 3] [lindex $total_after 3] $swept_buffers]
