set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(ECO_FINAL_DB)
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_TIME_SDC)
read_spef $::env(ECO_SPEF)
set mode $::env(ECO_TIME_MODE)

# setup and hold through every pin of the changed nets, at each corner
set names {}
if {$::env(ECO_NETS) ne ""} {
    set nets_file [open $::env(ECO_NETS)]
    set names [split [string trim [read $nets_file]] \n]
    close $nets_file
}
set out [open $::env(ECO_PIN_TIMING) w]
set timed 0
set untimed 0
set missed 0
foreach corner $corners {
    set worst($corner,max) {}
    set worst($corner,min) {}
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        set paths 0
        foreach corner $corners {
            foreach delay {max min} {
                set ends [sta::find_timing_paths -through $pin -path_delay $delay -scenes $corner]
                if {[llength $ends] == 0} continue
                incr paths
                set slack [expr {[[lindex $ends 0] slack] * 1e12}]
                puts $out [format "%s %s %s %s %.1f" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] $pin_name $slack]
                if {$worst($corner,$delay) eq {} || $slack < [lindex $worst($corner,$delay) 0]} {
                    set worst($corner,$delay) [list $slack $pin_name]
                }
                if {$slack < 0} {
                    incr missed
                }
            }
        }
        if {$paths > 0} {
            incr timed
        } else {
            incr untimed
        }
    }
}
close $out
foreach corner $corners {
    foreach delay {max min} {
        if {$worst($corner,$delay) ne {}} {
            puts [format "eco_timing: %s %s worst %s %.1f ps at %s" $mode $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                {*}$worst($corner,$delay)]
        }
    }
}
puts "eco_timing: $mode, $timed pins on [llength $names] changed nets timed, $untimed on no timed path, $missed slacks negative"

# the whole design too, since new wires couple to nets that the change does not touch
foreach corner $corners {
    foreach delay {max min} {
        set end {}
        foreach path [sta::find_timing_paths -path_delay $delay -scenes $corner] {
            if {$end eq {} || [$path slack] < [$end slack]} {
                set end $path
            }
        }
        set slack [expr {[$end slack] * 1e12}]
        puts [format "eco_timing: %s %s design worst %s %.1f ps at %s" $mode $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $slack [get_full_name [$end pin]]]
        if {$slack < 0} {
            incr missed
        }
    }
}
if {$timed == 0 && [llength $names] > 0} {
    error "eco_timing: no pin of the changed nets was timed"
}
if {$missed > 0} {
    error "eco_timing: $missed negative slacks at pins of the changed nets or in the design in $mode mode"
}
