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

# core grid: rails, M5 and M6 pairs every 5.4 um, M7 pairs every 10.8 um in the outer thirds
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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.5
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

pdngen
check_supplies floorplan
