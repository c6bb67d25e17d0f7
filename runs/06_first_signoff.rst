Run 06: first whole sign-off
============================

The layout of run 05, built at 8 threads from commit 26ff2dc, went through a
whole ``signoff run`` in both modes at SS, TT and FF. It took 13 minutes at 8
cores. Every check passed or had nothing to judge, but for the record of the
run figures, which did not exist yet::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: 66221 markers lie in 12 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tcb: run once with --record, and commit it
    SIGNOFF FAIL tcb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and shift at SS
     - +59.6 ps, +182.1 ps
   * - hold slack at FF
     - +10.1 ps
   * - clock latency, skew, port skew
     - 267 ps, 48.9 ps, 35.6 ps
   * - clock-pin slew at TT
     - 51.8 ps
   * - IR drop
     - 2.27% (15.9 mV)
   * - power at TT on the workload
     - 135.6 mW, of which 129.0 mW in the SRAMs (estimate)
   * - mutants caught
     - 28 of 30, 18 of 20 in control logic
   * - the RTL match
     - proved but for 35 of 13,274 points in the meter's refill product,
       which rest on 20,000 random cycles

The four surviving mutants (``u_verdict.expedited`` inverted, bit 0 of the
BA map's PHB register inverted while it holds, the verdict's select stage
valid stuck at 1, and ``u_slots.command_waiting`` inverted) change only
registers behind a hold multiplexer whose value cancels over the two-cycle
slot, or move a command by one slot. No test at the ports was found that tells
them apart, and they stay listed as survivors.

The next step was to freeze the outline, rebuild at the default 4 threads with
``make signoff`` and record the figures.
