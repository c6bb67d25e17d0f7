Run 33: release 1.6 sign-off
============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
1a59070 beside the locked limits, from 06:50:56 to 08:57:52 UTC on
2026-12-27 (126 minutes 59 seconds at 8 threads), with ``build/`` an empty
folder. It built the eight layouts with their GDS and views, then signed
off the eight configurations under the release bars and ran the project's
checks in two streams side by side: releases 1.0 to 1.3 in one, and 1.4 to
1.6 in the other. The run changed no committed file. The commits after
1a59070 change documents, run records, the layout picture and the tools'
README.

A first release run, from a clean checkout of a8ae74e at 05:50, was stopped
after 60 minutes: once the compact was built, the make of revision 4's
patch asked the compact's make for its clock report, and the rule that did
so stood in that make too, which called itself again and again. The rule
now stands only outside the compact's own make (1a59070).

Each routed DEF is identical, byte for byte, to the layout that earlier runs
recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF
     - sha256 (run 33)
     - Same as
   * - revision 1, release 1.0
     - ``build/layout/7_eco.def``
     - ``c83e01e48797ddb8b2a2b5b3f2f4ba7a6bb1d7c2aaf188b4b8b67adb7efb4a40``
     - runs 15, 17, 20, 24, 26, 29 and 31
   * - revision 2, ECO, release 1.1
     - ``build/eco/drop_red/layout/8_drop_red.def``
     - ``b7df7a5f073e09109eb01df428ef30054c9a7af6993f507a48a7486b61cbed94``
     - runs 16, 17, 20, 24, 26, 29 and 31
   * - revision 2, full layout, release 1.2
     - ``build/rev2/layout/7_eco.def``
     - ``f919fbf92353809dbd5dac76e2af00f0f7feb7589781c54929ce990bb2f87aaa``
     - runs 19, 20, 24, 26, 29 and 31
   * - the 1.2 GHz grade, release 1.3
     - ``build/g1200/layout/7_eco.def``
     - ``c162621fa1cbcfe1e29b23c4357db6b435d72619199b7b630fdc2830c82ea8b9``
     - runs 21, 23, 24, 26, 29 and 31
   * - the grade's spare-cell base, release 1.4
     - ``build/base/layout/7_eco.def``
     - ``7681ef399c9a163b0d70ffe1e6110c3aba262e5f44408c3f0d09614504fa9e7a``
     - runs 27, 29 and 31
   * - revision 3, metal only, release 1.4
     - ``build/rev3/layout/8_ef_yellow.def``
     - ``fd6e00e06bc97c0746f3cef64a917775c1228034dd60cd009ac250ab059e51ca``
     - runs 28, 29 and 31
   * - the compact derivative, release 1.5
     - ``build/compact/layout/7_eco.def``
     - ``037d6e7a378f733a44efddb52233ed813cdf33cb02f795765ac1c065376b9b6d``
     - runs 30 and 31
   * - revision 4, metal only, release 1.6
     - ``build/rev4/layout/8_status_refused.def``
     - ``7e1d4f2218c69957f3dadda247be951d5b8e328a26b1a93cb8b6b3d92f73df49``
     - run 32

The patch scripts that the drop-red ECO and revision 3 share with revision 4
(``flow/eco_patch.py``, ``flow/spare_map.py``, ``flow/eco_spare.tcl``)
changed, so those stages ran again; their new options stay off for them, and
their DEFs came out the same.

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
    SIGNOFF PASS tcb_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures lines of the first seven equal run 31's, and revision 4's
equals run 32's, which its ``record`` check compared with
``runs/signoff.csv``:

.. code-block:: text

    tcb_rev4: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12175 die_area_um2=43834
      core_area_um2=42922 cell_area_um2=2580.1 wire_length_um=4.7618e+05 power_mw=152.62 period_ns=0.833
      setup_slack_ns=0.037197 hold_slack_ns=0.009236 timed_endpoints=19622

Project checks
--------------

``111 passed, 0 failed``: the 94 of the first seven layouts (run 31's 93
and the compact's tie-cell trace), and 17 on revision 4: its sign-off, the
model, equivalence of the synthesized netlist with the RTL, scan shift
through the eight chains, four-state reset on RTL and netlist, clock
report, SLVT share, track table, timing views (largest gap 0.39% of the
period), floorplan, hold buffers, the spare plan with 7 spares in use, the
layer comparison (M5 to M7 and V4 to V6 unchanged), the tie-cell trace, the
reversed hold mapping with its two delay cells laid out and timed, and the
hold step's fault case.

.. code-block:: text

    delay cell spare_c16_delay_0 at _07_/A1 for spare_c19_dff_0 -> prdata[4]: 4.9 ps becomes about 14.3 ps
    delay cell spare_c19_delay_0 at _10_/A1 for spare_c19_dff_0 -> spare_c19_dff_0: 6.7 ps becomes about 16.0 ps
    layer_change: held layers unchanged: M5 M6 M7 V4 V5 V6

Two streams took 127 minutes where run 31 took 157 for one layout fewer.
