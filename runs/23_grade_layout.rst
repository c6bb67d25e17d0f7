Run 23: the 1.2 GHz grade laid out in full
==========================================

``make g1200-handoff THREADS=8`` built the grade at commit a61acd3 into
``build/g1200``: revision 2's sources with the grade's patch set, synthesized
at 833 ps (12,141 cells), then floorplan, grid, placement, tree, scan
reorder, hold repair, routing, fill, the ECO stage, GDS and views. Its
routed DEF is run 21's (sha256 ``c162621f...``). The whole sign-off of
``signoff/tcb_1200mhz.toml`` then ran at 6 threads with ``--record``, and
the project's checks ran one by one on the same build at commits a61acd3 to
bee564c, which change no input of the layout.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL tcb_1200mhz (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12141 die_area_um2=50020 core_area_um2=49045 cell_area_um2=2561.8 wire_length_um=5.0123e+05 power_mw=152.97 period_ns=0.833 setup_slack_ns=0.024442 hold_slack_ns=0.005256 ...

Slack, clocks, electrical, DRC, LVS, IR drop, power, equivalence, the RTL
match, crossings, routing and goals passed. Every failure but one is the
``mixed`` run of the testbench:

.. code-block:: text

    fail run/test=mixed,seed=2,period_ns=0.833: BENCH FAIL verdict cb70019d, expected c840019d after the rewrite entry changed (test mixed, core cycle 13693, 11471000)
    fail clock/clk: period_ns is 0.943; the runs applied 0.833 ns

The second line was the design description, which still gave the core
clock as 0.943 ns. The grade's patch now sets 0.833 ns there too, and a
later run of the function checks on the working tree of 1cc0c44 passed the
clock item.

The mixed run's failure is the locked testbench's. It keeps a flag for each
rewrite entry that is set when a verdict shows a write that was in flight at
its descriptor's accept, and from then on it holds every descriptor of that
egress to the write's alternative verdict. Release 1.0's testbench did so
only for descriptors accepted while the write was in flight
(``e.has_alternative``); the drop-red patch of the testbench, which added the
same flag for profile writes, dropped that condition. A descriptor accepted
after the write has ended has no alternative, and its alternative verdict is
then computed from an empty entry. With the testbench's verbose notes and
one added line of trace in a copy, the simulator showed the sequence at
833 ps (seed 2, ``pclk`` phase 7.605 ns):

.. code-block:: text

    [13748000] command table 6 op 1 index 19 starts in cycle 16427
    SWITCH egress 19 at cycle 16449 by verdict 4e10079c old 4e20079c accepted 16436
    [13808000] command table 6 op 1 index 19 seen done in cycle 16499 (slot -1)
    BENCH FAIL verdict 5f1007c8, expected 5c0007c8 (old 5f1007c8, care ffffffff, has_alt 0, accepted 16502, egress 19) after the rewrite entry changed

The descriptor accepted in cycle 16502 got exactly the verdict that the
testbench's own model gives it with the new entry (``5f1007c8``). Whether
such a descriptor follows a switch depends on the phase between ``clk`` and
``pclk``: the simulator's runs of ``test=mixed`` fail in this way at 0.943,
0.9, 0.87 and 0.833 ns with every seed from 1 to 5, and Verilator's runs in
the sign-off of releases 1.1 and 1.2 at 0.943 ns happen not to meet it. With
the condition restored in a copy of the testbench, all 10 runs at 0.833 and
0.943 ns pass.

The locked testbench cannot be changed here, so the five items that the run
fails (bench, coverage, mutants, and the gate simulation of the synthesized
and final netlists) stand in ``tb/pending`` for the grade, and its sign-off
is open. ``make g1200-mixed-standin`` runs the mixed test in the simulator
three times: the locked testbench must fail it as listed, the copy with the
condition restored (``tests/standin/rewrite_guard.patch``) must pass it, and
that copy must fail it on RTL whose rewrite table loses its writes
(``tests/standin/rewrite_lost.sed``). All three behave so. No mutant was
drawn at 833 ps, since the mutant check needs every run to pass first; the
grade's RTL is revision 2's, whose mutant results are run 16's.

RTL and macros
--------------

The grade's 26 RTL files are byte-identical to revision 2's patched copy
(``cmp`` of ``build/g1200/src/rtl`` against ``build/eco/drop_red/src/rtl``),
so no register moved and there is no RTL change to prove against revision
2. The equivalence checker proved the grade's synthesized netlist equal to
that RTL (``make equivalence-synth`` with the grade's folders):

.. code-block:: text

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

No macro moved. Every class meets 833 ps with the released macro places
(run 21), so no report of the grade shows a need to move one.

The project's checks
--------------------

All passed on this layout: the model check, the scan shift through all
eight chains, the four-state run after reset on the RTL and on the routed
netlist, the clock report at every corner, the SLVT share (10.43%), the
track table (``runs/track_table_1200mhz.rst``), the timing views against
flat timing, the floorplan check (48 passed), the hold-buffer bars, and the
comparison of its abstract, die and 22 macros with release 1.0's. The views
came within 0.99% of the period of flat timing, against a tolerance of 1%:
the view reads ``verdict_ready``'s setup at SS 8.23 ps pessimistic, as in
earlier runs on the same input at 943 ps (5.66 ps in run 19).

Before and after
----------------

Revision 2 in full at 943 ps is run 19's layout, which the release runs
rebuild byte for byte. The worst path of each class is read at SS on the
sign-off's extraction, one path for each endpoint, by ``flow/path_table.tcl``
and ``flow/path_classes.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 in full, 943 ps (run 19)
     - 1.2 GHz grade, 833 ps (run 23)
   * - setup at SS, TT, FF, ``func``
     - +37.8, +200.7, +255.2 ps
     - +24.4, +148.7, +191.3 ps
   * - setup at SS, TT, FF, ``shift``
     - +122.5, +364.2, +500.1 ps
     - +32.4, +259.5, +384.3 ps
   * - hold at SS, TT, FF, ``func``
     - +20.0, +14.3, +5.5 ps
     - +15.5, +13.2, +5.3 ps
   * - hold at SS, TT, FF, ``shift``
     - +26.4, +15.6, +7.9 ps
     - +18.7, +14.9, +5.9 ps
   * - meter bank select and gather
     - +139.1 ps
     - +23.4 ps, ``u_slots.refresh_line[6]`` to
       ``u_gather_west.bank_select[1]``
   * - meter: scale (cycle 2)
     - +51.5 ps
     - +27.7 ps, ``u_gather_west.read_data[110]`` to
       ``u_meter.scaled_committed[19]``
   * - SRAM write
     - +103.4 ps
     - +30.4 ps, ``u_slots.refresh_line[6]`` to ``u_meter_sram_0`` chip
       enable
   * - meter: multiply and refill (cycle 3)
     - +59.5 ps
     - +32.0 ps, ``u_meter.mantissa_peak[3]`` to ``refill_peak_full``
   * - meter loop (cycles 4 and 5)
     - +44.8 ps
     - +35.4 ps, ``u_buckets.slot2_from_loop`` to
       ``u_meter.clamped_peak[20]``
   * - counter banks
     - +37.5 ps
     - +48.2 ps, ``u_buckets.slot3_counter_forward`` to
       ``u_counters.word[30]``
   * - verdict ports
     - +55.9 ps
     - +68.0 ps, ``verdict_ready`` to ``u_verdict_fifo.verdict_data[10]``
   * - descriptor fields into the rule comparators
     - +138.0 ps
     - +79.9 ps
   * - descriptor inputs
     - +153.0 ps
     - +115.5 ps
   * - template read into the rule comparators
     - +723.7 ps
     - +607.1 ps
   * - SRAM read
     - +684.9 ps
     - no endpoint whose worst path starts at an SRAM
   * - hold buffers (``flow/hold_buffers.py``)
     - 200
     - 199
   * - on scan inputs
     - 47
     - 35
   * - on descriptor inputs and ``verdict_ready``
     - 80
     - 91
   * - on register data
     - 73
     - 73
   * - synthesized cells, placed cells, cell area
     - 12,054, 15,645, 2,532.8 um2
     - 12,141, 15,774, 2,561.8 um2
   * - SLVT share
     - 7.89%
     - 10.43%
   * - routed wire
     - 492,028 um
     - 501,229 um
   * - power at TT on the workload
     - 135.71 mW
     - 152.97 mW
   * - of which SRAMs
     - 128.97 mW
     - 145.62 mW
   * - clock, sequential, combinational
     - 2.00, 1.61, 3.13 mW
     - 2.26, 1.72, 3.37 mW
   * - static IR drop per rail
     - 1.19% (8.33 mV)
     - 1.34% (9.36 mV)
   * - register skew at SS, TT, FF (clock report)
     - 37.3, 31.6, 30.3 ps
     - 30.3, 23.3, 21.3 ps
   * - SRAM clock lead at SS, TT, FF
     - 79.9, 45.9, 25.5 ps
     - 70.7, 42.4, 25.6 ps
   * - port registers from the mean, worst (clock report, sign-off)
     - 25.1, 25.7 ps
     - 13.9, 15.3 ps
   * - register insertion at SS (clock report mean)
     - 285.7 ps
     - 287.5 ps
   * - clock-pin slew at TT (sign-off)
     - 40.8 ps
     - 36.0 ps
   * - DRC markers in the stock classes
     - 96,935 in 13 classes
     - 98,555 in 13 classes

The SRAMs' power is their stated figure, scaled by 943/833 in the grade's
limits. The standard cells take 7.35 mW against 6.74 mW, 9% more at a
clock 13% faster. The grade has no power target.
The grade's port registers lie closer to the mean than release 1.2's
because its placement differs, with the same tree settings; run 22 gives
the trees it was chosen against.

The grade's layout also meets the 1.06 GHz constraints. The sign-off's
``--only slack`` on it, with ``signoff/tcb.limits.toml`` and the release's
constraints in a configuration made for the purpose in the build folder,
gave ``setup_slack_ns=0.11979 hold_slack_ns=0.005256``.

Goals and bars:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bar
     - Run 23
   * - ``bench_mdesc_per_s``
     - 600.0 at least
     - 600.17
   * - hold buffers on scan inputs
     - 100 at most
     - 35
   * - hold buffers in all
     - 330 at most
     - 199
   * - ``hold_slack_ns``
     - 0.0032 at least
     - 0.005256

The tie cells
-------------

The sign-off's DRC windows show four ``LIG.LISD.S.7`` markers inside the
grade's one ``TIELOx1``, placed N at (130.518, 61.56). ``make
g1200-tie-cell-drc`` runs the kit's deck flat on every layer within 1.5 um
of each tie cell of the routed GDS, and on each tie cell alone in the four
orientations:

.. code-block:: text

    TIELOx1_ASAP7_75t_L at 130.518 61.560 (r0 *1 130.518,61.56): 4 markers
    TIEHIx1_ASAP7_75t_L at 128.358 11.880 (m0 *1 128.358,11.88): 4 markers
    TIEHIx1_ASAP7_75t_L at 134.568 17.820 (m0 *1 134.568,17.82): 4 markers
    TIEHIx1_ASAP7_75t_L at 133.920 12.420 (r0 *1 133.92,12.42): 4 markers
    16 markers of LIG.LISD.S.7 within 1.5 um of 4 tie cells
    alone TIEHIx1_ASAP7_75t_L N: 4 markers
    ...
    alone TIELOx1_ASAP7_75t_L FN: 4 markers

The cause is the cell, not its orientation or its neighbours. Both tie
cells draw two LIG pads whose long edges face the ends of LISD shapes on
other nets 14 nm away, with their edges overlapping by about 12 nm. The
design rule manual's LIG.LISD.S.6 asks 14 nm between facing edges, which
they meet, and its LIG.LISD.S.7 asks 15 nm corner to corner. The kit's deck
codes S.7 as a 15 nm spacing between any edges in any direction, so it
flags those four pairs in every placement of either cell. The same probe
at the tie cells of release 1.2's three layouts found 16 markers
in each, four for each tie cell; the sign-off's DRC checks a sample of
windows, and only revision 2's full layout had a tie cell in one. The
markers stay: ``TIELOx1`` and ``TIEHIx1`` are the kit's only tie cells, no
orientation or placement avoids the shapes, and the sign-off counts the rule
among those that stock blocks break too.

Not checked
-----------

Coverage and mutants at 833 ps (the locked testbench, above), crosstalk,
and any figure through the SRAMs beyond their typical views and stated
power.
