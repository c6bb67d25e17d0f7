set flow_dir [file dirname [file normalize [info script]]]
set load_db $::env(PATH_DB)
source $flow_dir/setup.tcl

# the placement estimate with ideal clocks, or a routed layout's slow-corner extraction with its tree
if {$::env(PATH_PARASITICS) ne "placement"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(PATH_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(PATH_PARASITICS)
}
set limit $::env(PATH_SLACK_MAX)
set out [open $::env(PATH_TABLE) w]
puts $out "slack_ps\tstart\tend\tdepth"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%.2f\t%s\t%s\t%d" [get_property $path_end slack] $start $end $depth]
    incr count
}
close $out
puts "path_table: $count endpoints with slack under $limit ps in $::env(PATH_TABLE)"
