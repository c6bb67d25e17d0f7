Run 24: release 1.3 sign-off
============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
0593fd9 beside the locked limits, from 07:31:34 to 08:51:10 UTC on
2026-12-26 (79 minutes 36 seconds at 8 threads), with ``build/`` an empty
folder. It built revision 1 (release 1.0) to GDS and views, the drop-red
ECO on its final database (release 1.1), revision 2 laid out in full
(release 1.2) and the 1.2 GHz grade (new in release 1.3), each with its GDS
and views, signed off the four configurations under the release bars, and
ran the project's checks on all four. The run changed no committed file.

Each routed DEF is identical, byte for byte, to the layout that earlier runs
recorded:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF
     - sha256 (run 24)
     - Same as
   * - revision 1, release 1.0
     - ``build/layout/7_eco.def``
     - ``c83e01e48797ddb8b2a2b5b3f2f4ba7a6bb1d7c2aaf188b4b8b67adb7efb4a40``
     - runs 15, 17 and 20
   * - revision 2, ECO, release 1.1
     - ``build/eco/drop_red/layout/8_drop_red.def``
     - ``b7df7a5f073e09109eb01df428ef30054c9a7af6993f507a48a7486b61cbed94``
     - runs 16, 17 and 20
   * - revision 2, full layout, release 1.2
     - ``build/rev2/layout/7_eco.def``
     - ``f919fbf92353809dbd5dac76e2af00f0f7feb7589781c54929ce990bb2f87aaa``
     - runs 19 and 20
   * - the 1.2 GHz grade, release 1.3
     - ``build/g1200/layout/7_eco.def``
     - ``c162621fa1cbcfe1e29b23c4357db6b435d72619199b7b630fdc2830c82ea8b9``
     - runs 21 and 23

Sign-off verdicts
-----------------

.. code-block:: text

    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tcb_1200mhz (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The first three figures lines equal run 20's. The grade's:

.. code-block:: text

    FAIL  bench        15 of 16 items passed, 204 s
    ERROR coverage     1 of 2 items passed, 277 s
    ERROR mutants      0 of 1 items passed, 433 s
    FAIL  gatesim      22 of 24 items passed, 524 s
    PASS  drc          3 of 3 items passed, 674 s
            note: 98555 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12141 die_area_um2=50020
      core_area_um2=49045 cell_area_um2=2561.8 wire_length_um=5.0123e+05 power_mw=152.97 period_ns=0.833
      setup_slack_ns=0.024442 hold_slack_ns=0.005256 timed_endpoints=19546 exceptions=16
      excepted_endpoints=3109 max_delays_ns=0.833

The four failed checks are the five items of ``tb/pending``, all from the
locked testbench's ``mixed`` run at 833 ps, which run 23 traces to the
testbench. Under the release bars a listed item still fails, so the grade
is not signed off. Every figure of the grade equals run 23's.

Project checks
--------------

46 of ``make signoff``'s 47 checks passed. The one failure is the grade's
sign-off above (``signoff-1200mhz``). The 33 checks of release 1.2 passed
as in run 20, and on the grade:

.. code-block:: text

    PASS g1200-model                 PASS g1200-track-table
    PASS g1200-scan-shift            PASS g1200-timing-views
    PASS g1200-reset-xcheck          PASS g1200-floorplan
    PASS g1200-reset-xcheck-netlist  PASS g1200-hold-buffers
    PASS g1200-clock-report          PASS g1200-same-abstract
    PASS g1200-vt-share              PASS g1200-mixed-standin
                                     PASS g1200-tie-cells
    46 passed, 1 failed

Excerpts of the grade's logs in ``build/signoff-own``:

.. code-block:: text

    hold buffers scan input: PASS, 35 against at most 100
    hold buffers in all: PASS, 199 against at most 330
    abstract: compared outline and 235 signal pins against build/handoff/tcb.lef
    abstract: compared die and 22 macros against build/layout/7_eco.def
    abstract: PASS, 0 faults
    scan shift: PASS, 8 chains; 502, 503, 503, 503, 503, 503 flops on clk, 286, 286 on pclk,
      0 of 7042 outputs wrong in each
    clock report, func, clk: skew 30.3 / 23.3 / 21.3 ps at SS / TT / FF,
      port registers 10.8 / 6.9 / 5.7 ps from the mean, SRAM lead from 70.7 / 42.4 / 25.6 ps
    SLVT share 10.43 % of 15774 cells (at most 28 %)
    timing views: largest difference 0.99% of the period, -8.23 ps, SS verdict_ready setup
    mixed run at 833 ps: the locked testbench fails it after the rewrite entry changed,
      the guarded copy passes it, and fails it on RTL that loses rewrite writes
    tie cells: 16 markers of LIG.LISD.S.7 within 1.5 um of 4 tie cells, 4 at each,
      and 4 at each tie cell alone in each orientation

Not run: coverage and mutants of the grade, which need the mixed run to
pass first.
