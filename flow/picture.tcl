set platform_dir $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
foreach vt {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set options {}
foreach control {Blockages/Routing Tracks/Pref Tracks/Non\ Pref Nets/Signal Layers/M1 Layers/M2 Layers/V1 Layers/M3 Layers/V2} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
