Run 31: release 1.5 sign-off
============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
4a2a06f beside the locked limits, from 21:48:52 on 2026-12-26 to 00:25:28
UTC on 2026-12-27 (156 minutes 37 seconds at 8 threads), with ``build/`` an
empty folder. It built the seven layouts with their GDS and views, signed
off the seven configurations under the release bars, and ran the project's
checks on all seven. The run changed no committed file. The commits after
4a2a06f change documents, pictures, the CI list and make targets that the
run does not call, and add the compact's tie-cell trace to ``make
signoff``.

Each routed DEF is identical, byte for byte, to the layout that earlier runs
recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF
     - sha256 (run 31)
     - Same as
   * - revision 1, release 1.0
     - ``build/layout/7_eco.def``
     - ``c83e01e48797ddb8b2a2b5b3f2f4ba7a6bb1d7c2aaf188b4b8b67adb7efb4a40``
     - runs 15, 17, 20, 24, 26 and 29
   * - revision 2, ECO, release 1.1
     - ``build/eco/drop_red/layout/8_drop_red.def``
     - ``b7df7a5f073e09109eb01df428ef30054c9a7af6993f507a48a7486b61cbed94``
     - runs 16, 17, 20, 24, 26 and 29
   * - revision 2, full layout, release 1.2
     - ``build/rev2/layout/7_eco.def``
     - ``f919fbf92353809dbd5dac76e2af00f0f7feb7589781c54929ce990bb2f87aaa``
     - runs 19, 20, 24, 26 and 29
   * - the 1.2 GHz grade, release 1.3
     - ``build/g1200/layout/7_eco.def``
     - ``c162621fa1cbcfe1e29b23c4357db6b435d72619199b7b630fdc2830c82ea8b9``
     - runs 21, 23, 24, 26 and 29
   * - the grade's spare-cell base, release 1.4
     - ``build/base/layout/7_eco.def``
     - ``7681ef399c9a163b0d70ffe1e6110c3aba262e5f44408c3f0d09614504fa9e7a``
     - runs 27 and 29
   * - revision 3, metal only, release 1.4
     - ``build/rev3/layout/8_ef_yellow.def``
     - ``fd6e00e06bc97c0746f3cef64a917775c1228034dd60cd009ac250ab059e51ca``
     - runs 28 and 29
   * - the compact derivative, release 1.5
     - ``build/compact/layout/7_eco.def``
     - ``037d6e7a378f733a44efddb52233ed813cdf33cb02f795765ac1c065376b9b6d``
     - run 30

Sign-off verdicts
-----------------

.. code-block:: text

    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_spare_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures lines of the first six equal run 29's, and the compact's equals
run 30's, which its ``record`` check compared with ``runs/signoff.csv``:

.. code-block:: text

    tcb_compact: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12160 die_area_um2=43834
      core_area_um2=42922 cell_area_um2=2580.1 wire_length_um=4.758e+05 power_mw=152.61 period_ns=0.833
      setup_slack_ns=0.037189 hold_slack_ns=0.009241 timed_endpoints=19618

Project checks
--------------

``93 passed, 0 failed``: the 79 of run 29 on the first six layouts, and 14
on the compact. On the compact: its sign-off, equivalence of revision 3's
netlist with its RTL, scan shift through the eight chains, four-state reset
on RTL and netlist, clock report (skew 30.1, 24.7 and 22.5 ps at SS, TT and
FF, port registers within 17.8 ps of the mean), SLVT share, track table,
timing views (largest gap 0.39% of the period, on ``verdict_ready`` setup at
FF), the floorplan check of the compact's plan, hold buffers (37 on scan
inputs, 226 in all), the spare plan (41.4 um, and 36.8 um to a ``pclk``
spare flop) and its fault case, and the mapping's fault case for a
register on a clock without spare flops. The compact's tie-cell trace (160
markers at 40 tie cells) ran in run 30 on the same DEF; ``make signoff``
holds it from commit ba0f192 on.

The surviving mutant in the dispatch unit
-----------------------------------------

The extra mutant draws of run 28 left ``offset == 5'd1`` inverted in the
dispatch unit's ``table_done`` untraced. The dispatch unit is the same in
revision 1's RTL and in revision 3's. The trace shows the mutant to be
equivalent at the block's clocks, so no bench was added.

The term matters only for a command on the control table, since
``is_control`` is low for every other table. Such a command's
``table_active`` rises at the end of the ``slot_second`` cycle that takes
it, so offset 0 is the first cycle of the next slot, where
``control_write`` fires and ``traffic_enable`` changes at its end in both
versions. With ``offset != 5'd1``, ``table_done`` and ``cmd_done`` move from
offset 1 to offset 0, so the acknowledge flop ``ack`` rises one ``clk``
cycle earlier and ``read_word`` loads one cycle earlier. For a control read
the loaded word is the same, because no write changes ``traffic_enable``
between offsets 0 and 1. For a control write ``read_word`` holds the old
enable bit, which never shows: ``READ0`` to ``READ7`` load only at the end
of a read, whose own finish loads ``read_word`` first. After the
original's ``ack`` edge the two versions differ only in ``offset``, which is
unused while ``table_active`` is low and cleared at the next command.

What reaches ``pclk`` is therefore ``ack`` high for one ``clk`` cycle in
which the original's is low. The request rises at a ``pclk`` edge, the core
takes it at the second ``clk`` edge after, and the original's ``ack`` rises
at most 7 ``clk`` periods after the request: 6.60 ns at 943 ps and 5.83 ns
at 833 ps, before the next ``pclk`` edge 10 ns later. Both versions thus
show ``ack_synced`` at the same ``pclk`` edge, and ``STATUS`` and ``READ0``
to ``READ7`` read the same at every edge. A core reset in that cycle resets
both, and an APB reset acts only at ``pclk`` edges.

Lock-step simulations with every port logged at every ``clk`` and ``pclk``
edge agree: 96 of 96 runs on revision 3 (tests registers, resets, mixed,
workload, backpressure and sweep, seeds 1 to 8, at 943 and 833 ps, 422
control commands) and 82 of 82 on revision 1 with the locked testbench,
the five case files included, gave identical traces. The request-to-``ack``
time of control commands measured 4.75 to 6.59 ns at 943 ps and 4.17 to
5.83 ns at 833 ps, and exactly one period less on the mutant. The argument
needs 7 core periods and the synchronizer's setup to stay under one
``pclk`` period, which holds above about 700 MHz. At a 3.0 ns core clock
the difference shows: 12 of 24 revision 3 runs differ, and in ``test=registers
seed=1`` a ``STATUS`` read at 118,619 ns returns done on the mutant and busy
on the original. The interface gives no latency for table commands, so no
check of the bench could fairly fail it even there, and a bench of the
dispatch unit's own timing would check what the ports do not show. The
mutant is listed as equivalent at the interface's clocks; the sign-off's
mutant step cannot see the clock ratio, so it survives every draw that picks
it. The other five survivors of those draws were not traced.

Findings of the release 1.4 review
----------------------------------

The make target of the base's equivalence proof is named after its step
(``base-equivalence-rev2``), and run 23's record names ``make
equivalence-synth``. The base's and revision 3's sign-off configurations
open with a one-line label. The design review's rows H2 and H3 stay open
and listed; H4 is closed by the compact's ``pclk`` spares and the mapping's
clock check (run 30).

Not covered by this run: crosstalk, the SRAMs beyond their typical views,
and shift-mode repair in the stages. The design review's rows E3, H2, H3 and
J4 stay open.
