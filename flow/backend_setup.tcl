set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set_thread_count $::env(THREADS)

# slow and fast corners for repair, typical for clock slew
set corners {SS FF TT}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
        }
    }

    # the SRAMs have a typical view only, which the SDC derates
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

read_db $load_db

# the kit's wire values, less the layers that the stack drops
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {![regexp {\m(M8|M9|V7|V8|V9)\M} $line]} {
        eval $line
    }
}
close $rc_file

# extraction as sign-off runs it: the kit's rules, and the cut resistances of setRC.tcl, which the
# technology LEF lacks
set rcx_rules $platform_dir/rcx_patterns.rules
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -via (V[1-6]) -resistance ([0-9.eE+-]+)} $line -> layer ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $rc_file
define_process_corner -ext_model_index 0 X

proc extract_for_timing {stage} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::env(RESULTS_DIR)/$stage.spef
    read_spef $::env(RESULTS_DIR)/$stage.spef
}

# clock gates stay off the list, so that the tree and repair may size them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

# Hold repair pads with BUFx2, 11 ps at FF for 0.073 um2. With HOLD_DELAY_CELLS = 1 it may also take
# the kit's delay cells, which the list above bars with the other small cells: HB3xp67 gives 22 ps
# and HB4xp67 29 ps for 0.087 and 0.102 um2, so a padded path needs fewer cells and less area.
# They are free during hold repair only, so that no setup repair builds a path of them.
set hold_delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) eq "1"}]
proc repair_hold {args} {
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    if {$::hold_delay_cells} {
        unset_dont_use $delay_cells
    }
    repair_timing -hold {*}$args
    if {$::hold_delay_cells} {
        set_dont_use $delay_cells
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# worst and total slack of each corner, in ps
proc report_corners {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
            lappend figures [format %.1f $worst] [format %.1f $total]
        }
        puts [format "%s: %s setup wns %s tns %s hold wns %s tns %s" $stage $corner {*}$figures]
    }
}

# cells without taps, fill and decap, and utilization with taps and macros, as the placement check counts them
proc report_area {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set taps 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts [format "%s: %d cells, cell area %.1f um2, utilization %.2f %%" $stage $count $cells \
        [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
}

# fill every row, decap first, with the taps kept
set fill_cells {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${name}_ASAP7_75t_$vt
    }
}

# fill, then stop on a marker of the router's checker
proc fill_and_check {stage} {
    filler_placement $::fill_cells
    global_connect
    check_placement
    set drc_report $::env(RESULTS_DIR)/${stage}_drc.rpt
    drt::check_drc -output_file $drc_report
    set report_file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $report_file]]
    close $report_file
    puts "$stage: $markers router markers"
    if {$markers > 0} {
        error "$stage: $markers router markers, see $drc_report"
    }
}
