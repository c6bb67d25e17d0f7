set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set third [expr {$die_width / 3}]

# snap onto the site and row grid of the core, down or up
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$origin + $steps * $pitch}]
}

proc find_sram {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances match $wrapper"
    }
    return [lindex $found 0]
}

proc sram_size {wrapper} {
    set master [[find_sram $wrapper] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_sram {wrapper master_name x y orient} {
    set inst [find_sram $wrapper]
    if {[[$inst getMaster] getName] ne $master_name} {
        error "macros: $wrapper holds [[$inst getMaster] getName], not $master_name"
    }
    # without -exact the macro snaps so that its M4 pins fall on routing tracks, a move of a
    # few nanometres that the router needs to reach every pin
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # That snap can move a macro up by most of a track, into the halo of the one above it in a
    # stack; such a macro goes one row lower.
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ne "FIRM"} continue
        set box [$inst getBBox]
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {[$other_box yMin] - [$box yMax]}]
        if {$gap_x < 0 && $gap_y >= 0 && $gap_y < round($::halo * $dbu)} {
            set y [expr {$y - $::row_height}]
            $inst setPlacementStatus PLACED
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            break
        }
    }
    $inst setPlacementStatus FIRM
    puts [format "macros: %-22s %-16s %-4s at %8.3f %8.3f" $wrapper $master_name $orient $x $y]
}

lassign [sram_size u_meter_sram_0] meter_width meter_height
lassign [sram_size u_counter_sram_0] counter_width counter_height
lassign [sram_size u_profile_sram_0] profile_width profile_height
lassign [sram_size u_template_sram_0] template_width template_height
lassign [sram_size u_bamap_sram] bamap_width bamap_height
lassign [sram_size u_rewrite_sram] rewrite_width rewrite_height

# west third, with the profile tables at the west edge, the counter column against the strip at
# W/3, and the gather channel taking what is left between the meter columns
set profile_x [snap [expr {$core_left + $least_input_rows + $halo}] $core_left $site_width up]
set meter_west_outer_x [snap [expr {$profile_x + $profile_width + $halo}] $core_left $site_width up]
set counter_west_x [snap [expr {$third - $strip_half - $counter_width}] $core_left $site_width down]
set meter_west_inner_x [snap [expr {$counter_west_x - $halo - $meter_width}] $core_left $site_width down]
set gather_width [expr {$meter_west_inner_x - $meter_west_outer_x - $meter_width}]
set profile_column west

# A third too narrow for the profile column and a gather channel of its least width moves the
# profile tables into the middle third, between the input stage and the templates that their
# words address. The outer thirds then mirror each other with the outer meter columns a halo
# from the core edge, since rows behind them fill with the read select, away from its channel.
if {$gather_width < $least_gather_width - 1e-6} {
    set profile_column middle
    set meter_west_outer_x [snap [expr {$core_left + $halo}] $core_left $site_width up]
    set gather_width [expr {$meter_west_inner_x - $meter_west_outer_x - $meter_width}]
    set least_output_rows 0.0
    puts "macros: profile tables in the middle third, outer meter columns at the core edges"
} else {
    puts [format "macros: input stage rows beside the profile tables %.3f um" [expr {$profile_x - $halo - $core_left}]]
}
puts [format "macros: gather channels %.3f um" $gather_width]
if {$gather_width < $least_gather_width - 1e-6} {
    error "macros: gather channel narrower than $least_gather_width um"
}

# east third mirrored, with a gather channel as wide as the west one
set counter_east_x [snap [expr {2 * $third + $strip_half}] $core_left $site_width up]
set meter_east_inner_x [snap [expr {$counter_east_x + $counter_width + $halo}] $core_left $site_width up]
set meter_east_outer_x [snap [expr {$meter_east_inner_x + $meter_width + $gather_width}] $core_left $site_width up]
set output_rows [expr {$core_right - $meter_east_outer_x - $meter_width - $halo}]
puts [format "macros: output stage rows east of the meter banks %.3f um" $output_rows]
if {$output_rows < $least_output_rows - 1e-6} {
    error "macros: no room for the verdict FIFO east of the meter banks"
}

# stack macros downwards from the top of the core, a halo apart
proc stack_down {top height count} {
    set ys {}
    for {set level 0} {$level < $count} {incr level} {
        set y [snap [expr {$top - $height}] $::core_bottom $::row_height down]
        lappend ys $y
        set top [expr {$y - $::halo}]
    }
    return $ys
}

# meter banks, two columns a side facing the gather channel, flush north
set meter_ys [stack_down $core_top $meter_height 2]
foreach bank {0 1 2 3 4 5 6 7} x [list $meter_west_outer_x $meter_west_outer_x $meter_west_inner_x $meter_west_inner_x \
        $meter_east_inner_x $meter_east_inner_x $meter_east_outer_x $meter_east_outer_x] \
        orient {MY MY R0 R0 MY MY R0 R0} {
    place_sram u_meter_sram_$bank fakeram_256x128 $x [lindex $meter_ys [expr {$bank % 2}]] $orient
}

# counter banks, one column a side with pins towards the middle third
set counter_ys [stack_down $core_top $counter_height 4]
for {set bank 0} {$bank < 8} {incr bank} {
    set y [lindex $counter_ys [expr {$bank % 4}]]
    if {$bank < 4} {
        place_sram u_counter_sram_$bank fakeram_256x64 $counter_west_x $y MY
    } else {
        place_sram u_counter_sram_$bank fakeram_256x64 $counter_east_x $y R0
    }
}

# profile tables at the west edge, pins facing the input stage
if {$profile_column eq "west"} {
    foreach index {0 1} y [stack_down $core_top $profile_height 2] {
        place_sram u_profile_sram_$index fakeram7_256x32 $profile_x $y R0
    }
}

# rule templates stacked, both pin edges east, and centred with their comparator strip between
# the strips at W/3 and 2W/3. Template 0 on top in MY and template 1 below in R180 bring both
# read-data groups, the lowest 12.3 um of each pin edge, together at the middle of the stack.
set middle_room [expr {$third - 2 * $strip_half - $template_width - $comparator_strip}]
set middle_left [expr {$third + $strip_half}]

# profile tables in the middle third: a column against the strip at W/3, pins east and 6 um clear
# of the templates, which move east by as much
if {$profile_column eq "middle"} {
    set profile_x [snap $middle_left $core_left $site_width up]
    foreach index {0 1} y [stack_down $core_top $profile_height 2] {
        place_sram u_profile_sram_$index fakeram7_256x32 $profile_x $y MY
    }
    set middle_left [expr {$profile_x + $profile_width + $least_input_rows + $halo}]
    set middle_room [expr {$middle_room - ($middle_left - $third - $strip_half)}]
}
if {$middle_room < -1e-6} {
    error "macros: no room for the templates and a $comparator_strip um comparator strip"
}
set template_x [snap [expr {$middle_left + $middle_room / 2}] $core_left $site_width down]
lassign [stack_down $core_top $template_height 2] template_top_y template_low_y
place_sram u_template_sram_0 fakeram7_64x256 $template_x $template_top_y MY
place_sram u_template_sram_1 fakeram7_64x256 $template_x $template_low_y R180
set comparator_room [expr {2 * $third - $strip_half - $template_x - $template_width}]
puts [format "macros: comparator strip %.3f um" $comparator_room]
if {$comparator_room < $comparator_strip - 1e-6} {
    error "macros: comparator strip narrower than $comparator_strip um"
}

# behavior-aggregate map and rewrite table under the comparator strip, pins west towards the meter
# datapath. The rewrite word is reduced to a few select bits beside the macro, so only those
# travel on to the verdict FIFO.
set table_right [expr {$template_x + $template_width + $comparator_strip}]
set bamap_x [snap [expr {$table_right - $bamap_width}] $core_left $site_width down]
lassign [stack_down [expr {$template_low_y - $halo}] $bamap_height 1] bamap_y
place_sram u_bamap_sram fakeram7_256x32 $bamap_x $bamap_y R0
set rewrite_x [snap [expr {$table_right - $rewrite_width}] $core_left $site_width down]
lassign [stack_down [expr {$bamap_y - $halo}] $rewrite_height 1] rewrite_y
place_sram u_rewrite_sram fakeram7_128x64 $rewrite_x $rewrite_y R0

# legality
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 22} {
    error "macros: [llength $macros] macros, 22 expected"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macros: [$inst getName] is not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        error "macros: [$inst getName] turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
        set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
        if {max($gap_x, $gap_y) < round($halo * $dbu)} {
            error "macros: [$inst getName] and [$other getName] are closer than the halo"
        }
    }
}
