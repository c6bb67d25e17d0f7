# The router's tree builder takes bounds on skew and register clock-pin slew, in ps, which
# OpenROAD's does not. A flow script asks for them by this proc.
proc tree_bounds {skew slew} {
    return [list -max_skew $skew -max_slew $slew]
}

# The router evens out a built tree across the corners by a command of its own, without timing.
proc balance_clock_tree {skew slew} {
    repair_clock_tree -max_skew $skew -max_slew $slew -no_timing
}

source $::env(LAYOUT_STAGE)
check_run $::env(LAYOUT_CHECKS)
