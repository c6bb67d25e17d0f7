set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(HANDOFF_DIR)
set work_dir $out_dir/work
set step $::env(HANDOFF_STEP)

set_thread_count $::env(THREADS)

proc read_corner_libraries {corner {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty {*}$options [lindex [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
        }
    }

    # the SRAMs have a typical view only, which the SDC derates
    foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
        read_liberty {*}$options $::lib_dir/$master.lib
    }
}

# extraction as sign-off runs it: the kit's wire values and rules without the dropped layers, and
# the cut resistances of setRC.tcl, which the technology LEF lacks
proc extract {} {
    set rc_file [open $::platform_dir/setRC.tcl]
    foreach line [split [read $rc_file] \n] {
        if {[regexp {\m(M8|M9|V7|V8|V9)\M} $line]} {
            continue
        }
        eval $line
        if {[regexp {set_layer_rc -via (V[1-6]) -resistance ([0-9.eE+-]+)} $line -> layer ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    close $rc_file
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

switch $step {
    views {
        read_db $::env(HANDOFF_DB)
        set block [ord::get_db_block]

        # netlist without fill and decap, as the flow writes it
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $out_dir/tcb.v

        # The layout blocks M7 over the middle third so that the router keeps out, and the abstract
        # would carry that blockage as an obstruction. It is taken out of this session only, so the
        # chip level sees the band as free.
        set m7 [[ord::get_db_tech] findLayer M7]
        foreach obstruction [$block getObstructions] {
            if {[[$obstruction getBBox] getTechLayer] eq $m7} {
                odb::dbObstruction_destroy $obstruction
            }
        }
        write_abstract_lef $out_dir/tcb.lef
    }

    mode {
        # every corner in one session, so that the port delays refer to one register for all of them
        set mode $::env(HANDOFF_MODE)
        set corners {SS TT FF}
        define_corners {*}$corners
        foreach corner $corners {
            read_corner_libraries $corner $corner
        }
        read_db $::env(HANDOFF_DB)
        extract
        write_spef $work_dir/tcb_$mode.spef
        read_spef $work_dir/tcb_$mode.spef

        set ::clock_tree_built 1
        read_sdc $::env(SDC_DIR)/tcb_$mode.sdc
        write_sdc $work_dir/tcb_$mode.sdc

        # The driver is written with the slow library's name, which no other corner has, so the name
        # is dropped and the file reads at every corner.
        set in [open $work_dir/tcb_$mode.sdc]
        set text [read $in]
        close $in
        regsub -all {(set_driving_cell) -library \S+} $text {\1} text
        if {[regexp -line {^set_driving_cell .*-library } $text]} {
            error "handoff: a driving cell in tcb_$mode.sdc still names its library"
        }
        set out [open $out_dir/tcb_$mode.sdc w]
        puts -nonewline $out $text
        close $out
    }

    corner {
        set corner [string toupper $::env(HANDOFF_CORNER)]
        set name [string tolower $corner]
        read_corner_libraries $corner
        read_db $::env(HANDOFF_DB)
        extract
        write_spef $out_dir/tcb_$name.spef
        read_spef $out_dir/tcb_$name.spef

        # write_timing_model adds the clock port's driver into every arc, so the model is made from
        # the functional constraints without their drivers
        set in [open $out_dir/tcb_func.sdc]
        set text [read $in]
        close $in
        set kept {}
        foreach line [split $text \n] {
            if {![string match set_driving_cell* $line]} {
                lappend kept $line
            }
        }
        set model_sdc $work_dir/tcb_func_${name}_model.sdc
        set out [open $model_sdc w]
        puts $out [join $kept \n]
        close $out
        read_sdc $model_sdc

        report_worst_slack -max
        report_worst_slack -min
        write_timing_model -library_name tcb_$name -cell_name tcb $out_dir/tcb_$name.lib
    }

    default {
        error "handoff: no step $step"
    }
}
