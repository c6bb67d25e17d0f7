# spare clusters and their mix, shared by the floorplan and the spare placement
set spare_clusters 18
set reach_clusters 6
set spare_mix {
    dff SDFHx1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 1
    nand NAND2x1_ASAP7_75t_L 2
    nor NOR2x1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    xor XOR2x1_ASAP7_75t_L 1
    and AND2x2_ASAP7_75t_L 1
    or OR2x2_ASAP7_75t_L 1
    delay HB1xp67_ASAP7_75t_L 1
}

# two more clusters, with their flops on pclk, over the APB engine's registers
set pclk_clusters [expr {[info exists ::env(SPARE_PCLK)] ? 2 : 0}]

proc master_area {master_name count} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {$count * [$master getWidth] * [$master getHeight]}]
}
