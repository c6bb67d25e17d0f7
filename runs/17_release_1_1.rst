Run 17: release 1.1 sign-off
============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
334213e beside the locked limits, from 23:45:35 to 00:14:43 UTC (29 minutes
8 seconds at 8 threads). It built revision 1 (release 1.0) to GDS and its
hand-off views, synthesized the patched RTL of revision 2, ran the drop-red
ECO stage on revision 1's final database, built revision 2's GDS and views,
signed off both configurations under the release bars and ran the project's
checks on both. Revision 1's routed DEF was identical, byte for byte, to run
15's, and revision 2's to the layout of run 16, so the record check compared
every figure with ``runs/signoff.csv``.

Revision 1, ``signoff/tcb.toml``::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=11980
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2601.2
      wire_length_um=4.678e+05 power_mw=135.27 period_ns=0.943
      setup_slack_ns=0.058387 hold_slack_ns=0.003203 timed_endpoints=19484
      exceptions=16 excepted_endpoints=3093 max_delays_ns=0.943
    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 2, ``signoff/tcb_drop_red.toml``::

    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=12054
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2604.7
      wire_length_um=4.6972e+05 power_mw=135.29 period_ns=0.943
      setup_slack_ns=0.05852 hold_slack_ns=0.003374 timed_endpoints=19508
      exceptions=16 excepted_endpoints=3093 max_delays_ns=0.943
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks of ``make signoff``::

    PASS signoff
    PASS scan-shift
    PASS reset-xcheck
    PASS reset-xcheck-netlist
    PASS clock-report
    PASS vt-share
    PASS track-table
    PASS timing-views
    PASS floorplan
    PASS signoff-drop-red
    PASS eco-model
    PASS eco-scan-shift
    PASS eco-reset-xcheck
    PASS eco-reset-xcheck-netlist
    PASS eco-clock-report
    PASS eco-vt-share
    PASS eco-track-table
    PASS eco-timing-views
    PASS eco-floorplan
    19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1
     - Revision 2
   * - setup at SS, func and shift
     - +58.4, +222.0 ps
     - +58.5, +217.8 ps
   * - hold at FF, TT, SS
     - +3.2, +15.3, +20.1 ps
     - +3.4, +15.3, +20.6 ps
   * - static IR drop per rail
     - 1.22% (8.53 mV)
     - 1.22% (8.53 mV)
   * - routed cells, cell area
     - 16,525, 2,601.2 um2
     - 16,549, 2,604.7 um2
   * - register skew at SS, TT, FF (clock report)
     - 34.6, 34.6, 36.6 ps
     - 34.7, 34.6, 36.6 ps
   * - port registers from the mean (sign-off, SS)
     - 10.5 ps
     - 10.7 ps
   * - clock-pin slew at TT
     - 36.8 ps
     - 39.9 ps
   * - longest scan chain
     - 502 flops
     - 503 flops
   * - power on the workload at TT
     - 135.27 mW
     - 135.29 mW
   * - coverage, mutants
     - 100%; 28 of 30, 18 of 20
     - 100%; 28 of 30, 18 of 20
   * - timing views against flat timing, largest gap
     - 0.56% of the period
     - 0.56% of the period
   * - DRC markers in the stock classes
     - 95,857 in 12 classes
     - 96,000 in 12 classes
   * - ECO size (sign-off ``frozen``)
     -
     - 49 added, 25 removed, 0 resized, 0 moved, 618 nets rerouted

Clock-pin slew rose to 39.9 ps at ``handle_stage[118]``:
``drop_red_stage[5]`` joined the net right below transit stage 5's gate,
which also drives the buffer of that register's leaf. The clock report holds both revisions to every budget of
the specification.

Not checked: as in run 15, the SRAMs have typical views only and no power
model, so every figure through them is an estimate, and the kit's DRC deck
ran on 103 of the die's 513 windows. No check covers crosstalk. The bench
checks the switch of the drop-red bit per profile write, not its exact slot
(review finding D1).
