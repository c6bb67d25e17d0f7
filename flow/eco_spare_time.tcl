set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(ECO_ROUTED_DB)
set stage $::env(ECO_STAGE)
source $flow_dir/backend_setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_for_timing $stage
report_corners eco

# A metal-only change has no buffer to mend hold with, so hold at the flop pins of the changed
# nets is read here and a miss stops the stage; a cluster's delay cell is then the fix.
set nets_file [open $::env(ECO_NETS)]
set touched [split [string trim [read $nets_file]] \n]
close $nets_file
set worst_setup {}
set worst_hold {}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name in the routed layout"
    }
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$iterm getMTerm] getName] ni {D SI}} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$worst_setup eq {} || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup [get_full_name $pin]]
        }
        if {$worst_hold eq {} || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold [get_full_name $pin]]
        }
    }
}
puts [format "eco: changed flop pins, worst setup %.1f ps at %s, worst hold %.1f ps at %s" \
    [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/$stage.v
report_area eco
if {[lindex $worst_hold 0] < 0.0 || [lindex $worst_setup 0] < 0.0} {
    error "eco: timing missed at a changed flop pin"
}
