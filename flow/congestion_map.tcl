# global routing congestion of a placed or routed DEF, as the GUI's heat map in CSV
set platform_dir $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion

# The heat map is filled only in a GUI session, which therefore runs this script.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
exit
