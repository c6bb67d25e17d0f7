set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set third [expr {$die_width / 3}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top level owns M7 over the middle third
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbObstruction_create $block $m7 \
    [expr {round($third * $dbu)}] 0 [expr {round(2 * $third * $dbu)}] [$die yMax]

# core grid: rails, M5 pairs every 2.7 um, M6 pairs every 5.4 um and twice as dense over the
# middle third, M7 pairs every 10.8 um in the outer thirds
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.5
set m6_middle_offset [expr {$m6_offset + $m6_pitch / 2}]
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_pair [expr {2 * $m7_width + $m7_spacing}]

# the innermost pair of each side lies against the reserved band. pdngen drops a strap that comes
# within the wide-metal spacing (0.072 um) of the blockage, so the pair stands 0.1 um off it.
# An offset places a strap's centre.
set band_spacing 0.1
set west_sets [expr {int(($third - $band_spacing - $m7_pair - $core_left) / $m7_pitch) + 1}]
set east_sets [expr {int(($core_right - 2 * $third - $band_spacing - $m7_pair) / $m7_pitch) + 1}]
set west_offset [expr {$third - $band_spacing - $m7_pair + $m7_width / 2 - ($west_sets - 1) * $m7_pitch - $core_left}]
set east_offset [expr {2 * $third + $band_spacing + $m7_width / 2 - $core_left}]

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_middle_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $west_offset -number_of_straps [expr {2 * $west_sets}] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $east_offset -number_of_straps [expr {2 * $east_sets}] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -default -halo 0.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The middle third has no M7 and is fed sideways over M6, so it takes the second M6 pairs, out to
# the innermost M7 pair of either side. pdngen draws a grid's straps over the whole core, so
# blockages in the outer thirds, over the second pairs only, cut them back while it runs.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set inner_west [expr {$third - $band_spacing - $m7_pair - 0.5}]
set inner_east [expr {2 * $third + $band_spacing + $m7_pair + 0.5}]
set first_gap [expr {[$core yMin] / double($dbu) + $m6_middle_offset - $m6_width / 2 - 0.1}]
set gap_blockages {}
for {set y $first_gap} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $m6_pitch}]} {
    foreach {left right} [list 0 $inner_west $inner_east $die_width] {
        lappend gap_blockages [odb::dbObstruction_create $block $m6 [expr {round($left * $dbu)}] \
            [expr {round($y * $dbu)}] [expr {round($right * $dbu)}] [expr {round(($y + $m6_pair + 0.2) * $dbu)}]]
    }
}

pdngen

foreach blockage $gap_blockages {
    odb::dbObstruction_destroy $blockage
}
check_supplies floorplan
