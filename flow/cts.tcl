set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(RESULTS_DIR)/2_place.odb
source $flow_dir/backend_setup.tcl
read_sdc $::env(SDC)

# midpoint of early and late arrival of a rising clk, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# a buffer at each port
buffer_ports -inputs -outputs
detailed_placement

# buffer_ports passes over a port that already drives a buffer of the placement's repair, and
# setup repair may remove that buffer later, which leaves the port facing logic and fails the
# sign-off. The buffer at every port is therefore kept from here on.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# SRAMs off the register tree
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "clk"} {
            error "cts: [$inst getName] is clocked from [[$pin getNet] getName], not clk"
        }
        lappend sram_pins $pin
        $pin disconnect
    }
}

# A clock gate of drive 1 ahead of a wide register group arrives too late for the tree builder to
# balance, so every gate goes one size up.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        replace_cell [$inst getName] ICGx2_ASAP7_75t_L
    }
}
detailed_placement

# The input registers behind the west pins and the read-data registers beside each SRAM column
# run the height of the die behind one clock gate each. The far leaves of such a subtree come
# last at every corner, and most at FF, where wire delay does not scale with the cells. Each
# gate whose registers span more than 50 um is copied, a copy for each stretch of its registers,
# and every copy sits in the middle of its own registers.
set longest_reach 50.0

# sinks split into a number of stretches of equal count, in the order given
proc equal_groups {sinks parts} {
    set share [expr {double([llength $sinks]) / $parts}]
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $sinks [expr {round($part * $share)}] [expr {round(($part + 1) * $share) - 1}]]
    }
    return $groups
}

# Stretches along the longer side alone leave a group as wide as the gate's whole spread across it:
# registers scattered over 170 x 90 um gave four groups of 43 x 90 um, whose leaves came up to 25 ps
# late at FF. With GATE_GRID = 1 the registers are split along both sides, bands of equal count
# from south to north and cells of equal count from west to east within each band.
set gate_grid [expr {[info exists ::env(GATE_GRID)] && $::env(GATE_GRID) eq "1"}]
proc grid_groups {sinks width height reach} {
    set rows [expr {max(1, int(ceil($height / $reach)))}]
    set columns [expr {max(1, int(ceil($width / $reach)))}]
    set groups {}
    foreach band [equal_groups [lsort -real -index 1 $sinks] $rows] {
        lappend groups {*}[equal_groups [lsort -real -index 0 $band] $columns]
    }
    return [lsearch -all -inline -not -exact $groups {}]
}
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($width, $height)}]
    if {$span <= $longest_reach} {
        continue
    }
    if {$gate_grid} {
        set groups [grid_groups $sinks $width $height $longest_reach]
    } else {
        set axis [expr {$height >= $width ? 1 : 0}]
        set groups [equal_groups [lsort -real -index $axis $sinks] [expr {int(ceil($span / $longest_reach))}]]
    }
    set parts [llength $groups]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lindex $groups $part]
        if {$part == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$part]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated_net getName]_copy_$part]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / [llength $group]}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        $gate setLocation [expr {round($center_x * $dbu)}] [expr {round($center_y * $dbu)}]
        $gate setPlacementStatus PLACED
    }
    puts [format "cts: %s copied into %d for %d registers over %.0f um" [$inst getName] $parts [llength $sinks] $span]
}
global_connect
detailed_placement
puts "cts: $gate_copies clock gate copies"

# register trees
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# Behind the clock gates the tree builder picks drive 2 and 3 buffers, whose slow edges on long
# leaf wires make the gated leaves come last, so the trees are built of drive 4 and up. The builder
# balances at the slow corner only, and the tree is evened out again across the corners.
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# With TREE_NO_TIMING = 1 the builder balances the tree alone, spends no skew on data paths, and
# aims at 40 ps edges at the registers. On revision 2's placement its timed trees came out 59 to 74
# ps wide, and an untimed tree with 55 ps edges read 42 ps of skew at SS once extracted, against
# 36 ps with 40 ps edges.
# In the compact the profile tables and templates wall off the north of the middle third, and
# the tree's upper buffers in the channel between them fed leaves 70 um away on edges of over
# 100 ps, which came last at FF. TREE_BUFFER_DISTANCE bounds each tree wire, in um.
set tree_options {}
if {[info exists ::env(TREE_BUFFER_DISTANCE)]} {
    lappend tree_options -distance_between_buffers $::env(TREE_BUFFER_DISTANCE)
}
if {[info exists ::env(TREE_NO_TIMING)] && $::env(TREE_NO_TIMING) eq "1"} {
    clock_tree_synthesis {*}[tree_bounds 25 40] -sink_clustering_size 24 -buf_list $tree_buffers -no_timing {*}$tree_options
} else {
    clock_tree_synthesis {*}[tree_bounds 25 55] -sink_clustering_size 24 -buf_list $tree_buffers
}
balance_clock_tree 25 55

# SRAM tree, from its own root at the port
set clock_net [$block findNet clk]
set sram_net [odb::dbNet_create $block sram_clk]
foreach pin $sram_pins {
    $pin connect $sram_net
}
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] sram_clock_root]
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm Y] connect $sram_net
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]
$sram_root setLocation [expr {round($port_x * $dbu)}] [expr {round(($port_y + 2.0) * $dbu)}]
$sram_root setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis {*}[tree_bounds 25 40] -clk_nets sram_clk -buf_list $tree_buffers
report_cts

# register mean, first and last SRAM, and the lead of the last SRAM
proc sram_lead {corner} {
    set registers [mean_clock_arrival clk $corner]
    set arrivals [lmap pin $::sram_pins {clock_arrival [get_pins [$pin getName]] $corner}]
    set last [tcl::mathfunc::max {*}$arrivals]
    return [list $registers [tcl::mathfunc::min {*}$arrivals] $last [expr {$registers - $last}]]
}

set ::clock_tree_built 1
estimate_parasitics -placement

# The SRAM tree crosses the die and comes out barely ahead of the register tree, and its lead
# shrinks towards FF, where its wire delay stays and the cells' delays shrink. Buffers before the
# register root hold the registers back until the last SRAM leads by 60 ps at SS and 25 ps at FF
# on placement estimates, which the extracted tree exceeds, with the registers kept within 295 ps
# of the port at SS.
set port_loads [lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {get_full_name $pin}]
set register_root [lsearch -all -inline -not $port_loads sram_clock_root/A]
if {[llength $register_root] != 1} {
    error "cts: the clk port feeds [join $port_loads {, }], not the two tree roots"
}
# The untimed tree (TREE_NO_TIMING = 1) reads 22 ps later at SS on these estimates than once
# extracted (291.9 against 269.9 ps on revision 2's layout), so its registers may stand up to the
# specification's 300 ps plus that difference, less 5 ps, on the estimates.
set insertion_bound [expr {[info exists ::env(TREE_NO_TIMING)] && $::env(TREE_NO_TIMING) eq "1" ? 317.0 : 295.0}]
set delay_index 0
set step 25.0
while {1} {
    lassign [sram_lead SS] registers first last lead
    set fast_lead [lindex [sram_lead FF] 3]
    if {($lead >= 60.0 && $fast_lead >= 25.0) || $registers + $step > $insertion_bound} {
        break
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $register_root] \
        -location [list $port_x [expr {$port_y + 4.0}]] \
        -buffer_name register_clock_delay_$delay_index -net_name register_clock_delay_$delay_index
    incr delay_index
    detailed_placement
    estimate_parasitics -placement
    set step [expr {max($step, [lindex [sram_lead SS] 0] - $registers)}]
}
puts "cts: $delay_index buffers hold the register tree back"
foreach corner $corners {
    lassign [sram_lead $corner] registers first last lead
    puts [format "cts: %s clk registers at %.1f ps, SRAMs at %.1f to %.1f ps, lead %.1f ps" $corner $registers $first $last $lead]
}

# The scan chains are reordered by clock leaf where the flow asks for it (SCAN_REORDER = 1),
# before timing repair, so that hold is repaired on the new chains.
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) eq "1"} {
    source $flow_dir/scan_procs.tcl
    source $flow_dir/scan_reorder.tcl
}

# port budgets against the built tree
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners cts_tree

# Repair at both corners. Placement estimates read some port and scan paths 10 to 20 ps short
# at FF, so hold is repaired here only to sign-off's own uncertainty, 10 ps under the layout's,
# and the ECO stage adds the rest on extracted wires.
repair_design
repair_timing -setup -setup_margin 10
repair_hold -hold_margin -10
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners cts
report_area cts

write_db $::env(RESULTS_DIR)/3_cts.odb
write_def $::env(RESULTS_DIR)/3_cts.def
