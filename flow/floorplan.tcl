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

# margins of the macro plan, used again by macros.tcl
set site_width 0.054
set row_height 0.270
set margin 1.080
set halo 2.0
set strip_half 5.0
set gather_width 16.0
set channel_rows 14.0
set comparator_strip 20.0
set least_input_rows 4.0

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
set meter_width [lindex [master_size fakeram_256x128] 0]
set counter_width [lindex [master_size fakeram_256x64] 0]
set profile_width [lindex [master_size fakeram7_256x32] 0]
set bamap_width $profile_width
set template_width [lindex [master_size fakeram7_64x256] 0]
set meter_height [lindex [master_size fakeram_256x128] 1]
set rewrite_height [lindex [master_size fakeram7_128x64] 1]

# the least third that holds the west columns, with a site lost to snapping at each, or the
# templates, comparators and BA map
set west_third [expr {$margin + $least_input_rows + 2 * $halo + $profile_width + 2 * $meter_width \
    + $gather_width + $halo + $counter_width + $strip_half + 4 * $site_width}]
set middle_third [expr {2 * $channel_rows + 5 * $halo + $template_width + $comparator_strip + $bamap_width - 2 * $strip_half}]
set least_core_width [expr {3 * max($west_third, $middle_third) - 2 * $margin}]

# the rewrite table sits below a column of two meter banks
set least_core_height [expr {2 * $meter_height + 2 * $halo + $rewrite_height + 2 * $row_height}]
set least_core_width [expr {max($least_core_width, $aspect * $least_core_height)}]

# outline at 48 %, grown where the macro plan needs more
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_target / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
if {$core_width < $least_core_width} {
    puts [format "floorplan: the macro plan needs a core %.3f um wide, more than 48 %% gives" $least_core_width]
    set core_width [expr {ceil($least_core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "floorplan: cells after scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "floorplan: utilization %.2f %%, aspect %.3f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
puts [format "floorplan: thirds at x = %.3f and %.3f um" [expr {$die_width / 3}] [expr {2 * $die_width / 3}]]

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
read_sdc $::env(SDC)

# taps, with rows cut back to the halo
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

source $flow_dir/pdn.tcl

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
