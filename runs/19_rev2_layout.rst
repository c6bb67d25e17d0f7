Run 19: revision 2 laid out in full, signed off
===============================================

``make rev2-layout THREADS=8`` built revision 2 at commit 5c11371 (try 8 of
run 18) into ``build/rev2``: the patched sources, synthesized with the
release settings (12,054 cells), then floorplan, grid, placement, tree, scan
reorder, hold repair, routing, fill and the ECO stage, all in 1 minute 32
seconds. ``make rev2-handoff`` built its GDS and views. The whole sign-off of
``signoff/tcb_rev2.toml`` (committed unchanged in 7590bfc) then ran at 8
threads in 13 minutes 5 seconds. Every check passed but ``record``, which
failed because ``runs/signoff.csv`` had no row for the new configuration:

.. code-block:: text

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for tcb_rev2: run once with --record, and commit it
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=12054 die_area_um2=50020
      core_area_um2=49045 cell_area_um2=2532.8 wire_length_um=4.9203e+05 power_mw=135.71 period_ns=0.943
      setup_slack_ns=0.037811 hold_slack_ns=0.005468 timed_endpoints=19540 exceptions=16
      excepted_endpoints=3105 max_delays_ns=0.943
    SIGNOFF FAIL tcb_rev2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

A second whole run with ``--record`` on the same layout wrote the
configuration's rows to ``runs/signoff.csv`` and gave the same figures:

.. code-block:: text

    SIGNOFF PASS tcb_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on this layout, run one by one on the same build:
scan shift through all eight chains (0 of 7,042 outputs wrong in each),
four-state reset on the patched RTL and on the routed netlist, the clock
report at every corner, SLVT share (7.89%), track table, timing views against
flat timing (largest gap 0.60% of the period, 5.66 ps at SS on
``verdict_ready``), the floorplan check (48 passed), the hold-buffer bars, and
the comparison of its abstract and macros with release 1.0's. All passed.
The hold-buffer check failed, as it should, on revision 1's layout (822 and
1,032 against 100 and 330), and the abstract comparison failed on a copy of
the abstract with ``desc_data[0]`` moved by one track.

Before and after
----------------

Revision 1 and release 1.1's ECO layout are from run 17's sign-off, whose
layouts these runs rebuild byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 (run 17)
     - Revision 2, ECO (run 17)
     - Revision 2, full layout (run 19)
   * - setup at SS, TT, FF, ``func``
     - +58.4, +204.5, +247.6 ps
     - +58.5, +204.3, +247.3 ps
     - +37.8, +200.7, +255.2 ps
   * - setup at SS, TT, FF, ``shift``
     - +222.0, +428.8, +543.7 ps
     - +217.8, +425.5, +540.8 ps
     - +122.5, +364.2, +500.1 ps
   * - hold at SS, TT, FF, ``func``
     - +20.1, +15.3, +3.2 ps
     - +20.6, +15.3, +3.4 ps
     - +20.0, +14.3, +5.5 ps
   * - hold at SS, TT, FF, ``shift``
     - +21.2, +15.3, +3.2 ps
     - +21.1, +15.3, +3.4 ps
     - +26.4, +15.6, +7.9 ps
   * - hold buffers (``flow/hold_buffers.py``)
     - 1,032
     - 1,032
     - 200
   * - on scan inputs
     - 822
     - 822
     - 47
   * - on descriptor inputs
     - 124
     - 124
     - 80
   * - on register data
     - 61
     - 61
     - 73
   * - elsewhere (logic, SRAM inputs, several)
     - 25
     - 25
     - 0
   * - placed cells, cell area
     - 16,525, 2,601.2 um2
     - 16,549, 2,604.7 um2
     - 15,645, 2,532.8 um2
   * - scan wire, flop to flop (Manhattan)
     - not measured
     - not measured
     - 16,792 um stitched, 15,059 um reordered
   * - scan hops between clock leaves
     - not measured
     - not measured
     - 2,053 stitched, 263 reordered
   * - routed wire
     - 467,799 um
     - 469,721 um
     - 492,028 um
   * - power at TT on the workload
     - 135.27 mW
     - 135.29 mW
     - 135.71 mW
   * - of which SRAMs
     - 128.96 mW
     - 128.96 mW
     - 128.97 mW
   * - clock, sequential, combinational
     - 1.74, 1.55, 3.02 mW
     - 1.75, 1.56, 3.02 mW
     - 2.00, 1.61, 3.13 mW
   * - static IR drop per rail
     - 1.22% (8.53 mV)
     - 1.22% (8.53 mV)
     - 1.19% (8.33 mV)
   * - register skew at SS, TT, FF (clock report)
     - 34.6, 34.6, 36.6 ps
     - 34.7, 34.6, 36.6 ps
     - 37.3, 31.6, 30.3 ps
   * - SRAM clock lead at SS, TT, FF
     - 75.4, 44.4, 25.5 ps
     - 75.4, 44.3, 25.4 ps
     - 79.9, 45.9, 25.5 ps
   * - port registers from the mean (clock report, worst)
     - 10.0 ps
     - 10.1 ps
     - 25.1 ps
   * - clock-pin slew at TT (sign-off)
     - 36.8 ps
     - 39.9 ps
     - 40.8 ps
   * - register insertion at SS (clock report mean)
     - 274.6 ps
     - 274.6 ps
     - 285.7 ps
   * - DRC markers in the stock classes
     - 95,857 in 12 classes
     - 96,000 in 12 classes
     - 96,935 in 13 classes

Of the 200 hold buffers, 187 are the kit's delay cells (``HB1xp67`` to
``HB4xp67``) and 13 are ``BUFx2``. The standard cells take 6.74 mW against
6.31 mW: the untimed tree's registers sit 6 to 11 ps later and it has more buffers, and
clock power rose by 0.26 mW; no target is set on power. Setup at SS fell by
20.6 ps and stays met; the shift mode's setup fell by 100 ps against its 10
ns period.

The DRC markers of the new layout fall in the 12 classes of revision 1 and in
one more, ``LIG.LISD.S.7``, with 4 markers in the windows that the deck ran
on. The sign-off counts that rule among those that stock blocks break too and
judges none of the 13; where the four lie was not traced.

Goals of ``signoff/tcb_rev2.toml`` and the project's bars:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bar
     - Run 19
   * - hold buffers on scan inputs
     - 100 at most
     - 47
   * - hold buffers in all
     - 330 at most
     - 200
   * - ``cell_area_um2``
     - 2,565 at most
     - 2,532.8
   * - ``hold_slack_ns``
     - 0.0032 at least
     - 0.005468

The five worst hold paths at FF
-------------------------------

From the sign-off's ``func`` report at FF. Arrivals are the midpoints of
early and late clock arrival at FF on the extracted layout, as the reorder
compares them on the tree's estimates.

.. list-table::
   :header-rows: 1

   * - Slack
     - Path
     - Kind
   * - +5.5 ps
     - ``desc_data[87]`` to ``u_input.input_data[87]/D``
     - descriptor input; no hold buffer on the path
   * - +7.9 ps
     - ``u_buckets.u_gather_west.read_data[84]`` to ``read_data[72]/SI``
     - scan hop between two copies of the gather read gate's leaves; the
       launching leaf comes 3.3 ps after the capturing one (0.3 ps on the
       tree's estimates), as the reorder orders them
   * - +8.3 ps
     - ``u_buckets.slot3_tick[19]`` to ``u_classifier.access_data[91]/SI``
     - scan hop between leaves; the launching leaf comes 3.4 ps after the
       capturing one (1.3 ps on the estimates)
   * - +8.8 ps
     - ``u_input.input_data[75]`` to ``u_transit.length_stage[14]/D``
     - register data
   * - +9.1 ps
     - ``u_host.u_apb.read_words[190]`` to ``u_host.u_apb.g_data[6].value[28]/SI``
     - scan hop between leaves; the launching leaf comes 1.7 ps after the
       capturing one (0.2 ps earlier on the estimates, within the 1 ps that
       the reorder counts as level)

The sixth is ``u_buckets.slot1_bucket[3]`` to ``slot2_bucket[3]/D`` (+9.2
ps), register data. Each scan hop among them launches after it captures, as
the reorder intends; its slack is what the sign-off's 5% derate on the
unshared parts of the two clock paths leaves, and none needed a hold buffer.
A chain of 500 flops over 20 to 50 leaves has hops between leaves, so no
order avoids such hops; the reorder sets their direction. The shift mode's
worst at FF are the same scan hops (+7.9 ps first).

Not checked: crosstalk; the SRAMs have typical views only and no power
model, so the figures through them are estimates; the kit's DRC deck ran on
103 of the die's 513 windows, as in run 15.
