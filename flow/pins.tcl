set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set third [expr {$die_width / 3}]

# spread pins evenly between two points of an edge, in the order given
proc spread_pins {names layer edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# descriptor on the west edge and verdict on the east edge, bit order from the south
set middle_from [expr {0.25 * $die_height}]
set middle_to [expr {0.75 * $die_height}]
spread_pins [concat desc_valid desc_ready [bus desc_data 96]] M4 west $middle_from $middle_to
spread_pins [concat verdict_valid verdict_ready [bus verdict_data 32]] M4 east $middle_from $middle_to

# clock, reset and test controls at the centre of the south edge
set centre [expr {$die_width / 2}]
spread_pins {test_mode scan_en clk rst_n} M5 south [expr {$centre - 2.0}] [expr {$centre + 1.0}]

# APB group either side of them, south of the APB engine
set apb_west [concat scan_in\[6\] scan_in\[7\] apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] presetn pclk]
set apb_east [concat [bus apb_prdata 32] apb_pready apb_pslverr scan_out\[6\] scan_out\[7\]]
spread_pins $apb_west M5 south [expr {$third + 8.0}] [expr {$centre - 4.0}]
spread_pins $apb_east M5 south [expr {$centre + 4.0}] [expr {2 * $third - 8.0}]

# core chains enter and leave the south edge of the outer thirds, in chain order
set west_chains {}
foreach chain {0 1 2 3} {
    lappend west_chains scan_in\[$chain\] scan_out\[$chain\]
}
set east_chains {}
foreach chain {4 5} {
    lappend east_chains scan_in\[$chain\] scan_out\[$chain\]
}
spread_pins $west_chains M5 south 8.0 [expr {$third - 8.0}]
spread_pins $east_chains M5 south [expr {2 * $third + 8.0}] [expr {$die_width - 8.0}]
