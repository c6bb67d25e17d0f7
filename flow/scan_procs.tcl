# Queries that the scan stitch and the scan reorder share.

# clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# a flop whose data comes from the other clock within a few gates is a synchronizer's first stage
proc first_stage {inst domain} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set clock_pin [$driver findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    if {[[$driver getMaster] findMTerm GCLK] eq "NULL" && [clock_source $clock_pin] ne $domain} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}
