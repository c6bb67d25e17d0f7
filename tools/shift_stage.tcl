# A shift report reads a saved stage and changes nothing, so its run ends with the placement check
# alone: the timing that it reports is the shift mode's, which sign-off judges.
source flow/shift_report.tcl
check_run placement
