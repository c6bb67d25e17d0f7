source flow/handoff.tcl
check_run $::env(HANDOFF_CHECKS)
