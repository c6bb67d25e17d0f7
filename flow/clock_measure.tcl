set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(CLOCK_CORNER)
set_thread_count $::env(THREADS)

# one mode at one corner, as sign-off times them
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }

    # A clock gate whose enable or test enable is held high passes no rising edge in the timer,
    # since the condition on its falling arc turns the other arcs off. A run-time copy without that
    # condition times the gated registers in shift mode too.
    set kit_file [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
    set handle [open $kit_file]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $::env(CLOCK_WORK)/[file tail $kit_file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
read_lef $::env(TECH_LEF)
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$master.lib
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CLOCK_DEF)

# the kit's cut resistances, which the technology LEF lacks
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -via (V[1-6]) -resistance ([0-9.eE+-]+)} $line -> layer ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $rc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CLOCK_SPEF)
read_spef $::env(CLOCK_SPEF)

# limits on clock-path slew, noted as the constraints set them
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        lappend ::clock_path_limits [lsearch -inline -regexp $args {^[0-9.]+$}]
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
foreach file $::env(CLOCK_SDC) {
    source $file
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

set out [open $::env(CLOCK_OUT) w]

# register clock pins, their latency midway between early and late, as the port budgets count it
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {pin corners} $pins {
        dict for {scene seconds} $corners {
            puts $out [format "sink %s %s %.3f" $name [get_full_name $pin] [expr {$seconds * 1e12}]]
        }
    }
}

# SRAM clock pins, on the same terms
foreach pin [get_pins -quiet *.u_macro/clk] {
    dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {scene seconds} $corners {
            puts $out [format "sram %s %s %.3f" $name [get_full_name $pin] [expr {$seconds * 1e12}]]
        }
    }
}

# registers on port paths, other than those of a bound on delay
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
    if {![$end is_path_delay] && [$end is_check]} {
        puts $out "port [get_full_name [[$end target_clk_path] pin]]"
    }
}
set outputs {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000] {
    if {[$end is_output_delay]} {
        lappend outputs [$end pin]
    }
}
if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        puts $out "port [get_full_name $pin]"
    }
}

# slew at every pin of the clock network: tree cells, gates and clock pins
foreach inst [get_cells *] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $inst ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
        puts $out [format "slew %s %.3f %s" [get_full_name $pin] $slew [get_property $inst ref_name]]
    }
}

foreach limit $clock_path_limits {
    puts $out "limit $limit"
}
close $out
