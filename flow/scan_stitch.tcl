set band_height 2.16

# clock_source and first_stage
source $flow_dir/scan_procs.tcl

# up one half of a region and down the other, in bands swept east and west in turn
proc chain_order {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
        set banded {}
        foreach flop $part {
            lassign $flop inst x y
            set band [expr {int(floor($y / $::band_height))}]
            if {$direction eq "down"} {
                set band [expr {-$band}]
            }
            set sweep [expr {$band % 2 == 0 ? $x : -$x}]
            lappend banded [list $inst $band $sweep]
        }
        foreach flop [lsort -integer -index 1 [lsort -real -index 2 $banded]] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# scan flops by clock domain, with their places
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $domain]} {
        error "scan: [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# chains of each domain over slices of equal count from west to east, numbered in this order
# The APB domain takes two of the eight chains, so that its chains are no longer than the core's.
set domain_chains {clk 6 pclk 2}
set chains {}
foreach {domain chain_count} $domain_chains {
    set flops [lsort -real -index 1 [dict get $domains $domain]]
    set count [llength $flops]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $count / $chain_count}]
        set last [expr {($chain + 1) * $count / $chain_count - 1}]
        lappend chains [list $domain [chain_order [lrange $flops $first $last]]]
    }
}

set index 0
foreach chain $chains {
    lassign $chain domain order

    # end on a flop that is no synchronizer's first stage
    for {set back [expr {[llength $order] - 1}]} {$back >= 0} {incr back -1} {
        if {![first_stage [lindex $order $back] $domain]} {
            break
        }
    }
    if {$back < 0} {
        error "scan: chain $index has only synchronizer first stages"
    }
    set order [concat [lreplace $order $back $back] [list [lindex $order $back]]]

    # scan_in, QN to SI down the chain, scan_out
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no ports for chain $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
            $output connect $previous
        }
    }

    # the port was tied low through a buffer or a tie cell
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set driver_input [$driver findITerm A]
            if {$driver_input ne "NULL"} {
                $driver_input disconnect
                $driver_input connect $previous
            } else {
                $iterm disconnect
                $scan_out disconnect
                $scan_out connect $previous
                odb::dbNet_destroy $port_net
                break
            }
        }
    }
    puts "scan: chain $index ($domain) of [llength $order] flops"
    incr index
}
