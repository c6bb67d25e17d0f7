source $::env(LAYOUT_STAGE)
check_run $::env(LAYOUT_CHECKS)
