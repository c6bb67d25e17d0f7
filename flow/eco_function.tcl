set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(ECO_START_DB)
set stage $::env(ECO_STAGE)
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1
source $::env(ECO_PATCH)
set db [ord::get_db]

# The start's timing is that of its own stage and sign-off. Parasitics are not read here, since
# the new pins would not be on their nets.
read_sdc $::env(SDC)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins of every net, to find the nets to route again
proc pin_places {} {
    set places {}
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$iterm getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set places [$net getName] [lsort $pins]
    }
    return $places
}

# A round of changes: fill is taken out, and put back after routing except where a new cell
# stands. Only the new cells move, and nets whose pins changed are routed again.
proc open_round {} {
    set ::before [pin_places]
    set fill_masters {}
    foreach name $::fill_cells {
        dict set fill_masters $name 1
    }
    set ::fill_kept {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $fill_masters $master]} {
            lappend ::fill_kept [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
        }
    }
    global_route -start_incremental
    remove_fillers
}

proc place_new {added} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc close_round {round added} {
    place_new $added
    foreach inst $added {
        lassign [$inst getLocation] x y
        puts [format "eco: placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }

    set rerouted {}
    set after [pin_places]
    foreach net [$::block getNets] {
        set name [$net getName]
        if {[dict exists $::before $name] && [dict get $::before $name] eq [dict get $after $name]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
    puts "eco: round $round, [llength $rerouted] nets to route again"
    foreach name [lsort $rerouted] {
        puts "eco: route again $name"
    }

    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS_DIR)/${::stage}_round${round}_route_drc.rpt -droute_end_iter 64

    set boxes {}
    foreach inst $added {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set fill_removed {}
    foreach fill $::fill_kept {
        lassign $fill name master place orient
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$place
        set box [$inst getBBox]
        set overlap 0
        foreach other $boxes {
            lassign $other x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                set overlap 1
                break
            }
        }
        if {$overlap} {
            odb::dbInst_destroy $inst
            lappend fill_removed $name
            continue
        }
        $inst setPlacementStatus PLACED
    }
    puts "eco: round $round, [llength $fill_removed] fill cells make room: [join $fill_removed { }]"
    filler_placement -prefix ${::eco_prefix}_fill_${round}_ $::fill_cells
    global_connect
    check_placement
    set drc_report $::env(RESULTS_DIR)/${::stage}_round${round}_drc.rpt
    drt::check_drc -output_file $drc_report
    set report_file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $report_file]]
    close $report_file
    puts "eco: round $round, $markers router markers"
    if {$markers > 0} {
        error "eco: round $round, $markers router markers, see $drc_report"
    }
    return $rerouted
}

open_round

# new nets and cells
set new_nets {}
foreach name $eco_nets {
    dict set new_nets $name [odb::dbNet_create $block ${eco_prefix}_$name]
}

proc net_of {kind name} {
    if {$kind eq "new"} {
        return [dict get $::new_nets $name]
    }
    return [find_net $name]
}

set added {}
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst_name [expr {[string match ${eco_prefix}_* $name] ? $name : "${eco_prefix}_$name"}]
    set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
    foreach {pin kind net} $pins {
        if {$kind eq "tie"} {
            error "eco: constant input $pin of $name is not handled"
        }
        [$inst findITerm $pin] connect [net_of $kind $net]
    }
    lappend added $inst
}

# registers come as scan flops of the same drive, and keep the new netlist's names
set new_flops {}
foreach register $eco_registers {
    lassign $register name master clock pins
    regsub {^DFFHQNx([123])_} $master {SDFHx\1_} scan_master
    # bus brackets in a name are escaped, as in the names read from the netlist
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [string map {[ \\[ ] \\]} $name]]
    foreach {pin kind net} $pins {
        [$inst findITerm $pin] connect [net_of $kind $net]
    }
    lappend added $inst
    lappend new_flops [list $inst $clock]
}

# a net whose function is gone hands its loads to the new net
set emptied {}
foreach substitution $eco_substituted {
    lassign $substitution old_name kind new_name
    set old_net [find_net $old_name]
    set new_net [net_of $kind $new_name]
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $new_net
        }
    }
    if {[llength [$old_net getBTerms]]} {
        error "eco: net $old_name reaches a port"
    }
    lappend emptied $old_net
}
foreach rewire $eco_rewired {
    lassign $rewire inst_name pin kind net_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    lappend emptied [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $kind $net_name]
}

# dead gates behind the emptied nets
set swept {}
set nets $emptied
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    lappend swept [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $added] cells added, [llength $swept] swept"
foreach cell $swept {
    puts "eco: swept [lindex $cell 0] ([lindex $cell 1])"
}

# first places: the middle of the placed pins that each new cell reads or drives, a few rounds
# so that chains of new cells spread between their ends
set places {}
foreach inst $added {
    dict set places [$inst getName] {}
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $places $other_name]} {
                    set place [dict get $places $other_name]
                    if {$place eq {}} continue
                } else {
                    set place [location $other_inst]
                }
                incr xs [lindex $place 0]
                incr ys [lindex $place 1]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
                incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set places [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
place_new $added

# the clock of a new flop: the leaf net nearest to it below the same gate, or below the root
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    error "eco: clock net [$net getName] is too deep"
}

set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list [clock_root $net] $inst]
    }
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

foreach flop $new_flops {
    lassign $flop inst source
    set source [string map {\\[ [ \\] ]} $source]
    set place [location $inst]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf root sink
        set root [string map {\\[ [ \\] ]} $root]
        if {$root ne $source && ![string match "${source}_*" $root]} continue
        set d [distance $place [location $sink]]
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf below $source for [$inst getName]"
    }
    [$inst findITerm CLK] connect [$block findNet $best]
    puts [format "eco: clock of %s from %s below %s, %.1f um from its nearest sink" [$inst getName] $best $source \
        [expr {double($best_distance) / $dbu}]]
}

# scan: each new flop goes into the shortest chain of its clock, ahead of the nearest flop there
proc chain_flops {port} {
    set flops {}
    set net [[$::block findBTerm $port] getNet]
    for {set guard 0} {$guard < 100000} {incr guard} {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set current [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDF* $master] && $pin eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            return $flops
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    error "eco: chain from $port does not end"
}

set chains {}
for {set index 0} {$index < 8} {incr index} {
    set flops [chain_flops "scan_in\[$index\]"]
    set root [clock_root [[[lindex $flops 0] findITerm CLK] getNet]]
    while {$root ne "" && [$block findBTerm $root] eq "NULL"} {
        set root [clock_root [[[find_inst $root] findITerm CLK] getNet]]
    }
    dict set chains $index [list $root $flops]
}

foreach flop $new_flops {
    lassign $flop inst source
    set root [clock_root [[$inst findITerm CLK] getNet]]
    while {$root ne "" && [$block findBTerm $root] eq "NULL"} {
        set root [clock_root [[[find_inst $root] findITerm CLK] getNet]]
    }
    set shortest ""
    dict for {index chain} $chains {
        lassign $chain chain_root flops
        if {$chain_root ne $root} continue
        if {$shortest eq "" || [llength $flops] < $shortest} {
            set shortest [llength $flops]
        }
    }
    set best ""
    dict for {index chain} $chains {
        lassign $chain chain_root flops
        if {$chain_root ne $root || [llength $flops] != $shortest} continue
        foreach other $flops {
            # a flop on another clock leaf costs as much as 50 um, for the skew that hold would see
            set d [distance [location $inst] [location $other]]
            if {[[$other findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                set d [expr {$d + 50 * $dbu}]
            }
            if {$best eq "" || $d < $best_distance} {
                set best [list $index $other]
                set best_distance $d
            }
        }
    }
    lassign $best index next
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lassign [dict get $chains $index] chain_root flops
    set position [lsearch -exact $flops $next]
    dict set chains $index [list $chain_root [linsert $flops $position $inst]]
    puts [format "eco: scan %s into chain %d ahead of %s, at a cost of %.1f um" [$inst getName] $index \
        [$next getName] [expr {double($best_distance) / $dbu}]]
}
dict for {index chain} $chains {
    lassign $chain root flops
    puts "scan: chain $index ($root) of [llength $flops] flops"
}

# timing of the change on estimated wires
estimate_parasitics -placement
report_corners placed
set touched [close_round 1 $added]
extract_for_timing ${stage}_round1
report_corners round1

# Hold at the changed nets' flop pins is mended with buffers at the pin, one at a time, on
# extracted wires, in the library unit (ps). Paths that the change does not touch are left as they are.
proc hold_slack {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin slack_min]
}

set short {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {D SI}} continue
        set slack [hold_slack $iterm]
        if {$slack < 0.0} {
            lappend short [list $iterm $slack]
        }
    }
}
set buffers {}
if {[llength $short]} {
    open_round
    foreach item $short {
        lassign $item iterm slack
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set count [expr {int(ceil(-$slack / 10.0))}]
        for {set index 0} {$index < $count} {incr index} {
            lassign [location $inst] x y
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$inst getName]/$pin"] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${eco_prefix}_hold -net_name ${eco_prefix}_hold_net]
            lappend buffers [$block findInst [get_full_name $buffer]]
        }
        puts [format "eco: hold at %s/%s %.1f ps, %d buffers" [$inst getName] $pin $slack $count]
    }
    close_round 2 $buffers
    extract_for_timing $stage
    report_corners round2
} else {
    extract_for_timing $stage
}
puts "eco: [llength $buffers] hold buffers"

# slack at the flop pins of the changed nets, for the run record
set worst_setup {}
set worst_hold {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] ni {D SI}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$worst_setup eq {} || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup [get_full_name $pin]]
        }
        if {$worst_hold eq {} || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold [get_full_name $pin]]
        }
    }
}
puts [format "eco: changed flop pins, worst setup %.1f ps at %s, worst hold %.1f ps at %s" \
    [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/$stage.v
report_corners eco
report_area eco
