set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(ECO_START_DB)
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_for_timing arrivals

# earliest data arrival at FF at the driver of each net that the patch reads, by launching clock
set nets_file [open $::env(ECO_ARRIVAL_NETS)]
set names [split [string trim [read $nets_file]] \n]
close $nets_file
set out [open $::env(ECO_ARRIVALS) w]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the layout"
    }
    set pin {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$pin eq {}} {
        foreach bterm [$net getBTerms] {
            set pin [get_ports [$bterm getName]]
        }
    }
    if {$pin eq {}} {
        error "eco: net $name has no driver"
    }
    with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
    set found 0
    foreach {all clock rise_early fall_early} [regexp -all -inline {\((\S+) [\^v]\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text] {
        puts $out [format "net %s %s %.3f" $name $clock [expr {min($rise_early, $fall_early)}]]
        incr found
    }
    if {$found == 0} {
        puts $out "net $name none"
        puts "eco: no clocked arrival at $name:\n$text"
    }
}
close $out
