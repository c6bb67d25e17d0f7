Run 15: release sign-off
========================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
598a7d5 beside the locked limits, from 21:09:50 to 21:28:28 UTC (18 minutes
38 seconds at 8 threads). It built the synthesis, the layout to GDS and the
hand-off views, ran the sign-off under the release bars, and then the
project's own checks. The routed DEF was identical, byte for byte, to the one
of the recording run on its parent commit 5f11ba3, whose figures
``runs/signoff.csv`` holds, so the record check compared every figure::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=11980
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2601.2
      wire_length_um=4.678e+05 power_mw=135.27 period_ns=0.943
      setup_slack_ns=0.058387 hold_slack_ns=0.003203 timed_endpoints=19484
      exceptions=16 excepted_endpoints=3093 max_delays_ns=0.943
    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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
    9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 15
   * - setup at SS, func and shift
     - +59.6, +182.1 ps
     - +58.4, +222.0 ps
   * - hold at FF, SS
     - +10.1 ps, not recorded
     - +3.2, +20.1 ps
   * - static IR drop per rail
     - 2.27% (15.9 mV)
     - 1.22% (8.53 mV)
   * - placed cells, of them hold buffers
     - 18,320, 3,103
     - 16,525, 1,032
   * - cell area
     - 2,749.2 um2
     - 2,601.2 um2
   * - register skew at SS, TT, FF (clock report)
     - 38.4, 41.8, 44.6 ps
     - 34.6, 34.6, 36.6 ps
   * - port registers from the mean (sign-off, SS)
     - 35.6 ps
     - 10.5 ps
   * - clock-pin slew at TT
     - 51.8 ps
     - 36.8 ps
   * - SLVT share
     - 6.6%
     - 10.4%
   * - longest scan chain
     - 572 flops
     - 502 flops
   * - power on the workload at TT
     - 135.6 mW
     - 135.3 mW
   * - DRC markers in the stock classes
     - 66,221 in 12 classes
     - 95,857 in 12 classes
   * - timing views against flat timing, largest gap
     - 0.87% of the period (run 14)
     - 0.56% of the period

The scan shift passed through all eight chains (six of 501 or 502 flops on
``clk``, two of 286 on ``pclk``), the floorplan check passed 48 of 48 items,
and the clock report held every corner to the specification's budgets. The
SLVT share rose to 10.4%, of which 333 of the 1,722 SLVT cells are clock
buffers and gates and the rest come from setup repair. The DRC markers grew with the vias of the denser M5 and M6 grid (run 12).

A second ``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of
commit 6cc6ecf, which adds this record's first version, the README, the
picture and notes to 598a7d5, from 21:34:48 to 21:55:14 UTC (20 minutes
25 seconds). It built the same DEF, byte for byte, gave the same figures and
the same verdict line, and passed 9 of 9 project checks.

``doc/layout.png`` is the picture of this layout from ``make backend-picture``,
reduced to 560 pixels wide.

Not checked: the SRAMs have typical views only and no power model, so every
figure through them (their timing, power and IR drop) is an estimate. The
kit's DRC deck ran on 103 of the die's 513 windows, as the sign-off draws
them. Hold has 3.2 ps in hand at FF, and no check covers crosstalk.
