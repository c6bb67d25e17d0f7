set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(VIEW_CORNER)
set name [string tolower $corner]
set handoff $::env(HANDOFF_DIR)
set session $::env(VIEW_SESSION)
set out [open $::env(VIEW_OUT) w]

# representative ports of the west, east and south edges; a pattern stands for its worst bit
set inputs {desc_valid {desc_data[0]} {desc_data[95]} {desc_data[*]} verdict_ready apb_psel {apb_pwdata[*]}}
set outputs {desc_ready verdict_valid {verdict_data[0]} {verdict_data[31]} {verdict_data[*]} apb_pready {apb_prdata[*]}}

# worst path of each pattern: slack, arrival and required time, register clock and its period, register
proc measure {label {latency {}}} {
    foreach check {max min} {
        foreach {clock early late} $latency {
            set_clock_latency -source [expr {$check eq "max" ? $late : $early}] [get_clocks $clock]
        }
        foreach direction {from to} patterns [list $::inputs $::outputs] {
            foreach pattern $patterns {
                set ends [find_timing_paths -$direction [get_ports $pattern] -path_delay $check -sort_by_slack]
                if {![llength $ends]} {
                    puts $::out "missing $label $direction $pattern $check"
                    continue
                }
                set end [lindex $ends 0]
                if {$direction eq "from"} {
                    set point [get_property $end endpoint]
                    set register_clock [get_property $end endpoint_clock]
                } else {
                    set point [get_property $end startpoint]
                    set register_clock [get_property $end startpoint_clock]
                }
                puts $::out [format "path %s %s %s %s %.2f %.2f %.2f %s %s %s" $label $direction $pattern $check \
                    [get_property $end slack] [sta::time_sta_ui [$end data_arrival_time]] \
                    [sta::time_sta_ui [$end data_required_time]] [get_name $register_clock] [get_property $register_clock period] \
                    [get_full_name $point]]
            }
        }
    }
}

switch $session {
    flat {
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
            }
        }
        foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
            read_liberty $lib_dir/$master.lib
        }
        read_verilog $handoff/tcb.v
        link_design tcb
        read_spef $handoff/tcb_$name.spef
        read_sdc $handoff/tcb_func.sdc

        # Port delays count from the clock arrival at one register. The timer takes its late arrival
        # for setup at both ends of a port path and its early arrival for hold.
        set sdc_file [open $handoff/tcb_func.sdc]
        set references {}
        foreach line [split [read $sdc_file] \n] {
            if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
                dict set references $clock $pin
            }
        }
        close $sdc_file
        dict for {clock pin} $references {
            with_output_to_variable text [list report_arrival [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
                error "view_timing: no arrival of $clock at $pin"
            }
            puts $out "reference $clock $early $late $pin"
        }

        measure flat
        report_checks -from [get_ports {desc_data[*]}] -path_delay max -fields {slew cap} -digits 2
        report_checks -from [get_ports verdict_ready] -path_delay max -fields {slew cap} -digits 2
        report_checks -to [get_ports {verdict_data[*]}] -path_delay min -format full_clock_expanded -digits 2
    }

    view {
        # the driving cell of the block's constraints, and the block's timing view
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*] 0]
        read_liberty $::env(VIEW_LIB)
        read_verilog $::env(VIEW_WRAPPER)
        link_design tcb_view

        # The port delays count from virtual clocks, which take the reference register's arrival
        # in the flat session as their latency.
        read_sdc $::env(VIEW_SDC)
        set latency $::env(VIEW_LATENCY)

        measure view $latency
        report_checks -from [get_ports {desc_data[*]}] -path_delay max -fields {slew cap} -digits 2
        report_checks -from [get_ports verdict_ready] -path_delay max -fields {slew cap} -digits 2
        report_checks -to [get_ports {verdict_data[*]}] -path_delay min -format full_clock_expanded -digits 2

        # the same paths without the chip level's derate on the view's arcs
        unset_timing_derate
        measure underate $latency
    }

    default {
        error "view_timing: no session $session"
    }
}
close $out
