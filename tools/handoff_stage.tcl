# The router's timer takes the inputs of a gate that carry one signal (AO33x2 with A1 and B1 on one
# net) as switching together, and adds a delay for it. Sign-off's timer and the chip level's take
# them one by one, so the views are written so too: on verdict_ready's worst path at SS the view
# otherwise read 8.3 ps pessimistic against flat timing (run 25). HANDOFF_JOINT_INPUTS=1 writes
# them as before, for make views-joint-change.
set_joint_inputs [expr {[info exists ::env(HANDOFF_JOINT_INPUTS)] && $::env(HANDOFF_JOINT_INPUTS) eq "1"}]
source flow/handoff.tcl
check_run $::env(HANDOFF_CHECKS)
