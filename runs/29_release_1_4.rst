Run 29: release 1.4 sign-off
============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
68b6a7c beside the locked limits, from 15:35:07 to 17:36:42 UTC on 2026-12-26
(121 minutes 35 seconds at 8 threads), with ``build/`` an empty folder. It built the six
layouts with their GDS and views, signed off the six configurations under
the release bars, and ran the project's checks on all six. The run changed
no committed file. The commits after 68b6a7c change documents only.

Each routed DEF is identical, byte for byte, to the layout that earlier runs
recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF
     - sha256 (run 29)
     - Same as
   * - revision 1, release 1.0
     - ``build/layout/7_eco.def``
     - ``c83e01e48797ddb8b2a2b5b3f2f4ba7a6bb1d7c2aaf188b4b8b67adb7efb4a40``
     - runs 15, 17, 20, 24 and 26
   * - revision 2, ECO, release 1.1
     - ``build/eco/drop_red/layout/8_drop_red.def``
     - ``b7df7a5f073e09109eb01df428ef30054c9a7af6993f507a48a7486b61cbed94``
     - runs 16, 17, 20, 24 and 26
   * - revision 2, full layout, release 1.2
     - ``build/rev2/layout/7_eco.def``
     - ``f919fbf92353809dbd5dac76e2af00f0f7feb7589781c54929ce990bb2f87aaa``
     - runs 19, 20, 24 and 26
   * - the 1.2 GHz grade, release 1.3
     - ``build/g1200/layout/7_eco.def``
     - ``c162621fa1cbcfe1e29b23c4357db6b435d72619199b7b630fdc2830c82ea8b9``
     - runs 21, 23, 24 and 26
   * - the grade's spare-cell base, release 1.4
     - ``build/base/layout/7_eco.def``
     - ``7681ef399c9a163b0d70ffe1e6110c3aba262e5f44408c3f0d09614504fa9e7a``
     - run 27
   * - revision 3, metal only, release 1.4
     - ``build/rev3/layout/8_ef_yellow.def``
     - ``fd6e00e06bc97c0746f3cef64a917775c1228034dd60cd009ac250ab059e51ca``
     - run 28

Sign-off verdicts
-----------------

.. code-block:: text

    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_spare_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures lines of the first four equal run 26's. Those of the base and
revision 3 equal runs 27 and 28, and their ``record`` check compared them
with ``runs/signoff.csv``:

.. code-block:: text

    tcb_spare_base: ... cell_area_um2=2575.9 wire_length_um=4.7798e+05 power_mw=152.57 period_ns=0.833
      setup_slack_ns=0.051958 hold_slack_ns=0.007791 timed_endpoints=19577
    tcb_rev3: ... cell_area_um2=2575.9 wire_length_um=4.7921e+05 power_mw=152.59 period_ns=0.833
      setup_slack_ns=0.052192 hold_slack_ns=0.007628 timed_endpoints=19588

Project checks
--------------

``79 passed, 0 failed``: the 48 of run 26 on the first four layouts, 16 on
the base and 15 on revision 3. On the base: model, equivalence with revision
2's RTL, scan shift, four-state reset on RTL and netlist, clock report, SLVT
share, track table, timing views (largest gap 0.09% of the period, on
``desc_ready`` setup at SS), floorplan, hold buffers (51 on scan inputs,
246 in all), the abstract against release 1.0's, the spare plan and its
fault case, and the tie-cell trace (152 markers at 38 tie cells). On
revision 3: model, scan shift, four-state reset on RTL and netlist, clock
report, SLVT share, track table, timing views (0.09%), floorplan, hold
buffers, the abstract, the spare plan with 17 spares in use, the GDS layer
comparison with the base (seven layers changed, M1 to M4 and V1 to V3; the
held ones unchanged) and its fault case.

Not covered by this run: crosstalk, and the SRAMs beyond their typical
views. The design review's rows H2, H3 and H4 stay open.
