Run 08: sign-off of the frozen design
=====================================

``make signoff RECORD=1`` ran from a clean checkout of commit 7dd3870 at 4
threads: the flow to GDS and the hand-off views, the sign-off, and the
project's checks, in 30 minutes. It wrote ``runs/signoff.csv``. The layout
was identical, byte for byte in its DEF, to the 8-thread build of run 06. The
whole sign-off then ran again in the project's own checkout, with the lock
compared and the figures held to the record, on the same layout (commit
7426a36, whose later commits change only documents), in 13 minutes at 8 cores::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=11980
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2749.2 power_mw=135.62
      period_ns=0.943 setup_slack_ns=0.059597 hold_slack_ns=0.010111
    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks of ``make signoff``::

    PASS signoff
    PASS scan-shift
    PASS reset-xcheck
    PASS reset-xcheck-netlist
    PASS clock-report
    PASS vt-share
    PASS track-table
    PASS floorplan
    8 passed, 0 failed

The clock report reads, for ``clk`` in ``func``, a mean insertion of
262.0 ps at SS with 38.4 ps of skew, and the SRAM clock pins 77.9 to 103.1 ps
ahead of the registers at SS and 30.3 to 61.4 ps at FF. Skew is 41.8 ps at TT
and 44.6 ps at FF, over the plan's 40 ps, which the report holds at SS only.

Not checked: the SRAMs have typical views only and no power model, so every
figure through them (their timing, power and IR drop) is an estimate. The
kit's DRC deck ran on 103 of the die's 513 windows, as the sign-off draws
them.
