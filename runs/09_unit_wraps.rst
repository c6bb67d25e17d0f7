Run 09: walker and tick wraps at unit level
===========================================

Two unit benches, outside the sign-off's testbench, cover what its 40 s
cannot reach.

The slot scheduler alone ran 2,064 refresh intervals, one full walk of the
2,048 buckets, the wrap and 16 more, under traffic that changes at random
between intervals (full, sparse, none, disabled), then a reset and three more
intervals. Every interval held exactly one refresh, in its first slot without
a descriptor (slot 8,191 under full traffic), and the buckets ran 0 to 2,047
and back to 0. It took 18 to 21 s.

The meter and counter unit alone ran 2,000 rounds on six buckets with the tick
driven across the 20-bit wrap and elapsed times up to 2\ :sup:`20` - 1,
against the interface's arithmetic: 86,175 colors and 32,683 meter words
checked, 12,332 refills across the wrap. It took about 1 s.

Each bench was seen to fail on a patched copy of the RTL::

    walker_skips_zero: status 1 after 17 s, last line FAIL
    elapsed_no_wrap: status 1 after 1 s, last line FAIL
    tick_step_no_wrap: status 1 after 0 s, last line FAIL

Not covered at unit level: meter and counter commands in the scheduler bench,
and the counters in the meter bench. The top-level testbench covers both at
their ordinary lengths.
