# The switch check of the testbench as releases 1.1 to 1.3 had it: without e.has_alternative, a
# descriptor accepted after a rewrite write has ended is held to an alternative from an empty entry.
s/if (e\.has_alternative && (e\.alternative_profile ? profile_switched\[e\.subscriber\] : rewrite_switched\[e\.egress\])) begin/if (e.alternative_profile ? profile_switched[e.subscriber] : rewrite_switched[e.egress]) begin/
