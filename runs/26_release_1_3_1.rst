Run 26: release 1.3.1 sign-off
==============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
3ae082f beside the locked limits, from 09:59:08 to 11:14:09 UTC on
2026-12-26 (75 minutes 1 second at 8 threads), with ``build/`` an empty
folder. It built the four layouts with their GDS and views, signed off the
four configurations under the release bars, and ran the project's checks on
all four. The run changed no committed file. The commits after 3ae082f
change documents only.

Each routed DEF is identical, byte for byte, to the layout that earlier runs
recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF
     - sha256 (run 26)
     - Same as
   * - revision 1, release 1.0
     - ``build/layout/7_eco.def``
     - ``c83e01e48797ddb8b2a2b5b3f2f4ba7a6bb1d7c2aaf188b4b8b67adb7efb4a40``
     - runs 15, 17, 20 and 24
   * - revision 2, ECO, release 1.1
     - ``build/eco/drop_red/layout/8_drop_red.def``
     - ``b7df7a5f073e09109eb01df428ef30054c9a7af6993f507a48a7486b61cbed94``
     - runs 16, 17, 20 and 24
   * - revision 2, full layout, release 1.2
     - ``build/rev2/layout/7_eco.def``
     - ``f919fbf92353809dbd5dac76e2af00f0f7feb7589781c54929ce990bb2f87aaa``
     - runs 19, 20 and 24
   * - the 1.2 GHz grade, release 1.3
     - ``build/g1200/layout/7_eco.def``
     - ``c162621fa1cbcfe1e29b23c4357db6b435d72619199b7b630fdc2830c82ea8b9``
     - runs 21, 23 and 24

Sign-off verdicts
-----------------

.. code-block:: text

    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figures line equals run 24's. The grade's function items, which
failed in run 24:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 690 s
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12141 die_area_um2=50020
      core_area_um2=49045 cell_area_um2=2561.8 wire_length_um=5.0123e+05 power_mw=152.97 period_ns=0.833
      setup_slack_ns=0.024442 hold_slack_ns=0.005256 timed_endpoints=19546 exceptions=16
      excepted_endpoints=3109 max_delays_ns=0.833

Coverage is 100% of lines (516 of 516) and branches (208 of 208) on the
grade and on both revision 2 configurations, 511 and 208 on revision 1. The
mutant draw catches 28 of 30 and 18 of 20 in control logic on all four, and
its four survivors are those of runs 07, 16 and 25 (revision 1's at lines
75 and 76 of ``tcb_verdict.sv``, revision 2's at 76 and 77, each with the
same ``tcb_bamap.sv`` and ``tcb_slots.sv`` places). Releases 1.1 and 1.2 ran
their bench with the corrected testbench and passed, 16 of 16 items each.

Project checks
--------------

All 48 checks of ``make signoff`` passed: the 33 of release 1.2, the grade's sign-off and, on the
grade, the model, scan shift, four-state runs on RTL and netlist, clock
report, SLVT share, track table, timing views, floorplan, hold buffers,
abstract comparison and tie-cell trace, then ``mixed-phases`` (20 runs, all
``BENCH PASS``) and ``mixed-phases-fail``, which replace run 24's stand-in.

Timing views
------------

Every view was written with the router's joint inputs off (run 25). The
views check, largest difference from flat timing at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Layout
     - Release 1.3 (run 24)
     - Release 1.3.1 (run 26)
   * - revision 1
     - 0.56%, -5.28 ps, TT ``verdict_ready`` setup
     - 0.09%, +0.85 ps, TT ``desc_data[*]`` hold
   * - revision 2, ECO
     - 0.56%, -5.28 ps, TT ``verdict_ready`` setup
     - 0.09%, +0.85 ps, TT ``desc_data[*]`` hold
   * - revision 2, full layout
     - 0.60%, -5.66 ps, SS ``verdict_ready`` setup
     - 0.08%, -0.71 ps, SS ``verdict_data[0]`` setup
   * - the grade
     - 0.99%, -8.23 ps, SS ``verdict_ready`` setup
     - 0.25%, -2.12 ps, TT ``desc_data[*]`` setup

``verdict_ready``'s setup now reads within 0.16 ps of flat timing at every
corner on every layout. ``flow/view_change.py`` compared each Liberty view of
release 1.3's run with this run's; the other views (LEF, netlist, SPEF,
both SDC files, GDS) are identical byte for byte:

.. list-table::
   :header-rows: 1

   * - Layout
     - Tables changed of 934, SS / TT / FF
     - Largest change
   * - revision 1
     - 34 / 36 / 40
     - 10.70 ps, FF minimum period of ``clk``; setup 8.57 ps at SS
       (``apb_penable``), hold 5.99 ps at SS (``apb_paddr[4]``)
   * - revision 2, ECO
     - 33 / 36 / 38
     - 10.70 ps, FF minimum period of ``clk``; setup 8.58 ps at SS
       (``apb_penable``), hold 8.54 ps at TT (``apb_paddr[5]``)
   * - revision 2, full layout
     - 56 / 48 / 49
     - 13.55 ps, SS hold of ``apb_paddr[3]``; setup 9.78 ps at SS
       (``apb_penable``), minimum period 7.80 ps at FF
   * - the grade
     - 40 / 49 / 36
     - 9.28 ps, SS setup of ``apb_paddr[11]``; minimum period 6.22 ps at
       TT, hold 3.78 ps at SS

Only setup, hold and minimum-period tables changed, on the APB inputs,
``verdict_ready`` and the internal period; no clock-to-output or clock-tree
table did.

Shift-mode reports
------------------

The layouts' builds made a shift-mode report of each saved stage. Setup at
SS, against the sign-off's shift setup at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 1
     - Revision 2, full layout
     - The grade
   * - placement
     - +165.6 ps
     - +130.8 ps
     - -4.4 ps
   * - tree
     - +162.7 ps
     - +54.6 ps
     - -40.3 ps
   * - global route
     - +144.7 ps
     - +45.4 ps
     - -60.0 ps
   * - route
     - +172.4 ps
     - +50.0 ps
     - -21.2 ps
   * - final
     - +171.7 ps
     - +49.1 ps
     - -23.0 ps
   * - sign-off
     - +222.0 ps
     - +122.5 ps
     - +32.4 ps

The ECO layout's final stage reads +168.8 ps (sign-off +217.8 ps). Shift
hold at FF at the final stage is +10.5, +8.9, +10.0 and +11.3 ps on the four
layouts. The reports show where revision 2 lost its shift margin: its tree
stage took the APB input path from +130.8 to +54.6 ps, where revision 1's
tree stage lost 2.9 ps. The flow reads the final shift setup 50 to 73 ps
under the sign-off, for the causes run 25 gives.
