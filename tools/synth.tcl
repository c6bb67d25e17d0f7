lassign $argv out_dir sdc_file threads libs
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# libraries, the first of which sets ps and fF
foreach lib $libs {
    read_liberty $lib
}

# only flops with a scan twin may be used (DFFHQNx1 to x3 become SDFHx1 to x3 at layout).
# DFFASRHQNx1 stays free because the reset synchronizers need its asynchronous clear.
# Clock gates come from the RTL alone, and the small cells are barred as in the layout flow.
set_dont_use {DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names, polarity and count so that the netlist pairs with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_thread_count $threads

read_rtl -top tcb {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# the kit clock gate inside tcb_clock_gate stays even where its enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
write_register_record $out_dir/registers.tsv

# threshold voltage share and flop kinds
set total 0
set slvt 0
set reset_flops 0
set bad_flops {}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[string match DFFASRHQNx1_* $master]} {
        incr reset_flops
        if {![regexp {\.stage_[12]\$} $name]} { lappend bad_flops "$name $master" }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![regexp {^DFFHQNx[123]_} $master]} {
        lappend bad_flops "$name $master"
    }
}
set share [expr {100.0 * $slvt / $total}]
set report [open $out_dir/vt_share.txt w]
puts $report "cells $total"
puts $report "slvt_cells $slvt"
puts $report [format "slvt_share_pct %.1f" $share]
puts $report "reset_sync_flops $reset_flops"
puts $report "flops_without_scan_twin [llength $bad_flops]"
foreach flop $bad_flops { puts $report "  $flop" }
close $report
puts [format "synth: %d cells, %.1f%% slvt, %d flops without a scan twin" $total $share [llength $bad_flops]]

if {[llength $bad_flops]} {
    puts stderr "synth: flops without a scan twin:\n  [join [lrange $bad_flops 0 19] "\n  "]"
    exit 1
}
if {$share > 28.0} {
    puts stderr [format "synth: slvt share %.1f%% is over 28%%" $share]
    exit 1
}

write_netlist $out_dir/tcb.v
