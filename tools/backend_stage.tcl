# The router's tree builder takes bounds on skew and register clock-pin slew, in ps, which
# OpenROAD's does not. A flow script asks for them by this proc.
proc tree_bounds {skew slew} {
    return [list -max_skew $skew -max_slew $slew]
}

source $::env(LAYOUT_STAGE)
check_run $::env(LAYOUT_CHECKS)
