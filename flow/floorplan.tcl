set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

# cell area as it will be after scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set utilization 0.48
set aspect 1.4
set outline_file $flow_dir/outline.tcl

# the compact derivative: the same aspect at 55%, frozen in an outline of its own
if {[info exists ::env(COMPACT)]} {
    set utilization 0.55
    set outline_file $flow_dir/outline_compact.tcl
}

# spare cells are placed after the floorplan, so the outline allows for them here
if {[info exists ::env(SPARE_CELLS)]} {
    source $flow_dir/spare_plan.tcl
    set cluster_area [expr {[master_area TIELOx1_ASAP7_75t_L 1] / double($dbu * $dbu)}]
    foreach {kind master_name count} $spare_mix {
        set cluster_area [expr {$cluster_area + [master_area $master_name $count] / double($dbu * $dbu)}]
    }
    set spare_area [expr {($spare_clusters + $pclk_clusters) * $cluster_area}]
    puts [format "floorplan: %d spare clusters, %.1f um2" [expr {$spare_clusters + $pclk_clusters}] $spare_area]
    set cell_area [expr {$cell_area + $spare_area}]
}

# margins of the macro plan, used again by macros.tcl
set site_width 0.054
set row_height 0.270
set margin 1.080
set halo 2.0
set strip_half 5.0
set least_gather_width 12.0
set comparator_strip 20.0
set least_input_rows 4.0
set least_output_rows 10.0

# The outline is frozen at RTL freeze. Until then it follows the netlist, and
# OUTLINE_DERIVE set makes it follow the netlist again for a new freeze.
if {[file exists $outline_file] && ![info exists ::env(OUTLINE_DERIVE)]} {
    source $outline_file
    lassign $core_area core_left core_bottom core_right core_top
    set core_width [expr {$core_right - $core_left}]
    set core_height [expr {$core_top - $core_bottom}]
    set die_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
    set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
    puts "floorplan: outline frozen in [file tail $outline_file]"
} else {
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
    set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
    set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set die_area [list 0 0 $die_width $die_height]
    puts "floorplan: outline derived from the netlist"
}

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area

puts [format "floorplan: cells after scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f %%, aspect %.3f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
puts [format "floorplan: thirds at x = %.3f and %.3f um" [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]

# the outline as built, which make freeze-outline keeps
set outline_copy [open $::env(RESULTS_DIR)/outline.tcl w]
puts $outline_copy [format "# written by flow/floorplan.tcl and kept by make freeze-outline, at %.1f um2 of cells after scan and %.1f um2 of macros" \
    $cell_area $macro_area]
puts $outline_copy [format "set die_area {%.3f %.3f %.3f %.3f}" {*}$die_area]
puts $outline_copy [format "set core_area {%.3f %.3f %.3f %.3f}" {*}$core_area]
close $outline_copy

# the kit's tracks, less the dropped layers
set tracks_file [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $tracks_file] \n] {
    if {[regexp {^make_tracks (M[1-7]) } $line]} {
        eval $line
    }
}
close $tracks_file
set_routing_layers -signal M2-M7 -clock M4-M7

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl

# Hold the gather registers in their channel, so that one 128-bit read bus a side leaves it. Left
# free, the placer puts the read select beside W/3 and 2W/3, and all four read buses cross the
# inner meter and counter columns. The region is made after the scan swap, which replaces flops.
set meter_bottom [lindex $meter_ys 1]
set meter_top [expr {[lindex $meter_ys 0] + $meter_height}]
foreach side {west east} channel_left [list [expr {$meter_west_outer_x + $meter_width + $halo}] \
        [expr {$meter_east_inner_x + $meter_width + $halo}]] {
    set region [odb::dbRegion_create $block gather_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($channel_left * $dbu)}] [expr {round($meter_bottom * $dbu)}] \
        [expr {round(($channel_left + $gather_width - 2 * $halo) * $dbu)}] [expr {round($meter_top * $dbu)}]
    set group [odb::dbGroup_create $region gather_$side]
    set members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp "(^|\[./\])u_gather_${side}\[./\]" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: no cells of the $side gather channel"
    }
    puts "floorplan: $members cells held in the $side gather channel"
}

read_sdc $::env(SDC)

# taps, with rows cut back to the halo
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

source $flow_dir/pdn.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
