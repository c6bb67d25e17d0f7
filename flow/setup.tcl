set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64}

set_thread_count $::env(THREADS)

# slow corner libraries
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# design
if {[info exists load_db]} {
    read_db $load_db
} else {
    read_lef $::env(TECH_LEF)
    foreach vt {L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design tcb
}

# the kit's wire values, less the layers that the stack drops
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {![regexp {\m(M8|M9|V7|V8|V9)\M} $line]} {
        eval $line
    }
}
close $rc_file

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flop for a plain flop of the same edge and drive, or empty
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([123])(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}$suffix
    }
    return ""
}

# every supply pin on its net, and each net one connected grid
proc check_supplies {stage} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$loose < 5} {
                    puts "$stage: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
                }
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "$stage: $loose supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}
