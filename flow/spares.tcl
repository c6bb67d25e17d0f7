# spare cells: clusters where the logic is, placed after global placement
source $flow_dir/spare_plan.tcl
set tiles_x 6
set tiles_y 4

set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile_w [expr {double([$core dx]) / $tiles_x}]
set tile_h [expr {double([$core dy]) / $tiles_y}]

# logic cells by tile, and the registers
set tile_cells {}
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        lappend registers [list $x $y]
    }
    set column [expr {min($tiles_x - 1, int(($x - $core_x0) / $tile_w))}]
    set row [expr {min($tiles_y - 1, int(($y - $core_y0) / $tile_h))}]
    dict lappend tile_cells "$column $row" [list $x $y]
}

# clusters shared out by the logic each tile holds, largest remainders first
set total 0
dict for {tile cells} $tile_cells {
    incr total [llength $cells]
}
# Every tile with a share of the logic gets a cluster first, so that the macro channels have
# spares too.
set shares {}
set given 0
dict for {tile cells} $tile_cells {
    set whole [expr {[llength $cells] >= 0.015 * $total ? 1 : 0}]
    dict set shares $tile $whole
    incr given $whole
}
set rest [expr {$spare_clusters - $reach_clusters - $given}]
set remainders {}
dict for {tile cells} $tile_cells {
    set exact [expr {double($rest) * [llength $cells] / $total}]
    set whole [expr {int($exact)}]
    dict set shares $tile [expr {[dict get $shares $tile] + $whole}]
    incr given $whole
    lappend remainders [list $tile [expr {$exact - $whole}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $spare_clusters - $reach_clusters} break
    set tile [lindex $item 0]
    dict set shares $tile [expr {[dict get $shares $tile] + 1}]
    incr given
}

# Each cluster sits on the logic cell nearest to the centre of its share of the tile, so that
# no cluster lands on a macro or in a halo.
set centres {}
foreach tile [lsort -dictionary [dict keys $shares]] {
    set count [dict get $shares $tile]
    if {$count == 0} continue
    set cells [lsort -integer -index 0 [dict get $tile_cells $tile]]
    set size [llength $cells]
    for {set part 0} {$part < $count} {incr part} {
        set group [lrange $cells [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $group {
            set sum_x [expr {$sum_x + [lindex $cell 0]}]
            set sum_y [expr {$sum_y + [lindex $cell 1]}]
        }
        set mean_x [expr {$sum_x / [llength $group]}]
        set mean_y [expr {$sum_y / [llength $group]}]
        set best {}
        foreach cell $group {
            set distance [expr {abs([lindex $cell 0] - $mean_x) + abs([lindex $cell 1] - $mean_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance {*}$cell]
            }
        }
        lappend centres [lrange $best 1 2]
    }
}

# The last clusters go, one by one, to the register farthest from any cluster, so that the
# macro channels and the ends of the data path find spares too.
for {set index 0} {$index < $reach_clusters} {incr index} {
    set farthest {}
    foreach register $registers {
        lassign $register x y
        set nearest {}
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$farthest eq {} || $nearest > [lindex $farthest 0]} {
            set farthest [list $nearest $x $y]
        }
    }
    lappend centres [lrange $farthest 1 2]
}

# The first pclk cluster stands on the APB engine's register nearest to their centre, and each
# further one on the APB register farthest from those before it, so that a change of the APB
# registers has spare flops of its own clock.
set clocks [lrepeat [llength $centres] clk]
if {$pclk_clusters} {
    set apb_registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [regexp {^u_host\.u_apb\.} [$inst getName]]} {
            lappend apb_registers [$inst getLocation]
        }
    }
    if {$apb_registers eq {}} {
        error "spares: no register of the APB engine"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $apb_registers {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
    }
    set mean_x [expr {$sum_x / [llength $apb_registers]}]
    set mean_y [expr {$sum_y / [llength $apb_registers]}]
    set best {}
    foreach register $apb_registers {
        set distance [expr {abs([lindex $register 0] - $mean_x) + abs([lindex $register 1] - $mean_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance {*}$register]
        }
    }
    set pclk_centres [list [lrange $best 1 2]]
    while {[llength $pclk_centres] < $pclk_clusters} {
        set farthest {}
        foreach register $apb_registers {
            lassign $register x y
            set nearest {}
            foreach centre $pclk_centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$nearest eq {} || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$farthest eq {} || $nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $x $y]
            }
        }
        lappend pclk_centres [lrange $farthest 1 2]
    }
    foreach centre $pclk_centres {
        lappend centres $centre
        lappend clocks pclk
    }
}

# Clusters, inputs on a tie cell of their own, outputs open, gates under dont_touch. The flops
# are scan flops, which the stitch puts into the chains, so that a revision's registers are
# scanned.
set scan_enable [$block findNet scan_en]
set row_height [expr {round(0.270 * $dbu)}]
set spare_count 0
set spare_cells {}
set cluster 0
foreach centre $centres clock $clocks {
    lassign $centre centre_x centre_y
    set clock_net [$block findNet $clock]
    set prefix [format "spare_c%02d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $centre_x $centre_y
    $tie setPlacementStatus LOCKED
    $tie setDoNotTouch 1
    set cluster_first [llength $spare_cells]
    lappend spare_cells $tie
    set slot 1
    foreach {kind master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } elseif {[$mterm getName] eq "SE"} {
                    [$inst findITerm SE] connect $scan_enable
                } elseif {[$mterm getName] eq "SI"} {
                    continue
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            set x [expr {$centre_x + ($slot % 6) * round(1.2 * $dbu)}]
            set y [expr {$centre_y + ($slot / 6) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend spare_cells $inst
            if {$kind ne "dff"} {
                $inst setDoNotTouch 1
            }
            incr slot
            incr spare_count
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: cluster %s on %s at %.2f %.2f" $prefix $clock [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

    # A cluster that stands in a gather channel joins the channel's region, which would push it
    # out into the next free rows otherwise.
    if {[info exists ::env(SPARE_REGIONS)]} {
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
                    foreach inst [lrange $spare_cells $cluster_first end] {
                        $group addInst $inst
                    }
                    puts "spares: cluster $prefix joins [$group getName]"
                }
            }
        }
    }
    incr cluster
}

# the opposite tie beside each revision bit
set id_ties 0
set opposite_ties {}
foreach inst [$block getInsts] {
    if {![regexp {^u_host\.u_apb\.g_revision\\?\[(\d+)\\?\]\.u_bit\.(low|high)\.u_tie$} [$inst getName] -> bit level]} continue
    set opposite [expr {$level eq "low" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set spare [odb::dbInst_create $block [$db findMaster $opposite] spare_id_$bit]

    # The opposite tie drives a net of its own with no load, so that a revision that swaps the
    # two ties' nets leaves both cells connected, as the sign-off counts cells.
    set spare_net [odb::dbNet_create $block spare_id_${bit}_net]
    [$spare findITerm [expr {$level eq "low" ? "H" : "L"}]] connect $spare_net
    $spare_net setDoNotTouch 1
    lassign [$inst getLocation] x y
    $spare setLocation [expr {$x + round(0.6 * $dbu)}] $y
    $spare setPlacementStatus PLACED
    $spare setDoNotTouch 1
    $inst setDoNotTouch 1
    lappend opposite_ties $spare $inst
    incr id_ties
}
if {$id_ties != 8} {
    error "spares: $id_ties revision tie cells found, 8 expected"
}
global_connect
puts "spares: [llength $centres] clusters, $spare_count spare cells, $id_ties opposite ties"
