Run 20: release 1.2 sign-off
============================

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
aecfd24 beside the locked limits, from 03:48:55 to 04:49:15 UTC on
2026-12-26 (60 minutes 20 seconds at 8 threads), with ``build/`` an empty
folder. It built revision 1 (release 1.0) to GDS and its hand-off views,
synthesized the patched RTL of revision 2, ran the drop-red ECO stage on
revision 1's final database (release 1.1), laid revision 2 out in full with
the scan reorder (new in release 1.2), built the GDS and views of both
revision 2 layouts, signed off the three configurations under the release
bars, and ran the project's checks on all three. The three layouts and their
views were built by 03:54, five minutes in; the three sign-offs and the
project's checks took the rest.

Each routed DEF is identical, byte for byte, to the layout that earlier runs
recorded, so the sign-off's ``record`` check compared every figure with
``runs/signoff.csv`` and found them equal:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF
     - sha256 (run 20)
     - Same as
   * - revision 1, release 1.0
     - ``build/layout/7_eco.def``
     - ``c83e01e48797ddb8b2a2b5b3f2f4ba7a6bb1d7c2aaf188b4b8b67adb7efb4a40``
     - runs 15 and 17
   * - revision 2, ECO, release 1.1
     - ``build/eco/drop_red/layout/8_drop_red.def``
     - ``b7df7a5f073e09109eb01df428ef30054c9a7af6993f507a48a7486b61cbed94``
     - runs 16 and 17
   * - revision 2, full layout, release 1.2
     - ``build/rev2/layout/7_eco.def``
     - ``f919fbf92353809dbd5dac76e2af00f0f7feb7589781c54929ce990bb2f87aaa``
     - run 19

Sign-off verdicts
-----------------

Revision 1, ``signoff/tcb.toml``::

    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=11980
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2601.2
      wire_length_um=4.678e+05 power_mw=135.27 period_ns=0.943
      setup_slack_ns=0.058387 hold_slack_ns=0.003203 timed_endpoints=19484
      exceptions=16 excepted_endpoints=3093 max_delays_ns=0.943
    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 2 as an ECO, ``signoff/tcb_drop_red.toml``::

    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=12054
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2604.7
      wire_length_um=4.6972e+05 power_mw=135.29 period_ns=0.943
      setup_slack_ns=0.05852 hold_slack_ns=0.003374 timed_endpoints=19508
      exceptions=16 excepted_endpoints=3093 max_delays_ns=0.943
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision 2 laid out in full, ``signoff/tcb_rev2.toml``::

    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 96935 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=12054
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2532.8
      wire_length_um=4.9203e+05 power_mw=135.71 period_ns=0.943
      setup_slack_ns=0.037811 hold_slack_ns=0.005468 timed_endpoints=19540
      exceptions=16 excepted_endpoints=3105 max_delays_ns=0.943
    SIGNOFF PASS tcb_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO configuration passes 30 checks because it alone has a ``[frozen]``
table; the other two pass 29.

Project checks
--------------

All 33 of ``make signoff``'s own checks passed::

    PASS signoff                     PASS eco-clock-report
    PASS scan-shift                  PASS eco-vt-share
    PASS reset-xcheck                PASS eco-track-table
    PASS reset-xcheck-netlist        PASS eco-timing-views
    PASS clock-report                PASS eco-floorplan
    PASS vt-share                    PASS signoff-rev2
    PASS track-table                 PASS rev2-model
    PASS timing-views                PASS rev2-scan-shift
    PASS floorplan                   PASS rev2-reset-xcheck
    PASS signoff-drop-red            PASS rev2-reset-xcheck-netlist
    PASS eco-model                   PASS rev2-clock-report
    PASS eco-scan-shift              PASS rev2-vt-share
    PASS eco-reset-xcheck            PASS rev2-track-table
    PASS eco-reset-xcheck-netlist    PASS rev2-timing-views
                                     PASS rev2-floorplan
                                     PASS rev2-hold-buffers
                                     PASS rev2-hold-buffers-fail
                                     PASS rev2-same-abstract
                                     PASS rev2-same-abstract-fail
    33 passed, 0 failed

On the full layout (excerpts of the logs in ``build/signoff-own``):

.. code-block:: text

    hold buffers scan input: PASS, 47 against at most 100
    hold buffers in all: PASS, 200 against at most 330
    (revision 1's layout, the check's bad input: 822 and 1032, FAIL as it should)
    abstract: PASS, 0 faults
    (a copy with desc_data[0] moved by one track: FAIL as it should)
    scan shift: PASS, 8 chains; 503, 503, 503, 503, 503, 502 flops on clk, 286, 286 on pclk,
      0 of 7042 outputs wrong in each
    clock report, func, clk: skew 37.3 / 31.6 / 30.3 ps at SS / TT / FF,
      port registers 25.1 / 22.0 / 21.0 ps from the mean, SRAM lead from 79.9 / 45.9 / 25.5 ps
    SLVT share 7.89 % of 15645 cells (at most 28 %)
    timing views: largest difference 0.60% of the period, -5.66 ps, SS verdict_ready setup
    floorplan: 48 passed, 0 failed

For revision 1 and the ECO layout, the figures read here equal run 17's:
register skew 34.6 / 34.6 / 36.6 and 34.7 / 34.6 / 36.6 ps, timing views
within 0.56% of the period, SLVT share 10.42% and 10.40%, 48 floorplan
checks and eight chains each.

The four DRC markers of ``LIG.LISD.S.7``
----------------------------------------

Run 19 left open where the full layout's four markers in this stock rule lie.
They stand at x 142.99 to 143.05 um, y 60.26 to 60.40 um, all inside the
outline of the layout's only low tie cell, ``_22832_`` (``TIELOx1``, mirrored
about x, at 142.938, 60.21 um), which abuts a half-width filler on its left
and a ``DECAPx10`` on its right. Revision 1 also has one ``TIELOx1``, unmirrored at
112.86, 50.22 um, with no marker of this rule; whether the deck's windows
covered it was not determined. The rule is one the sign-off does not judge,
and no change was made for it.

Not checked: as in runs 15, 17 and 19, the SRAMs have typical views only
and no power model, so every figure through them is an estimate, and the
kit's DRC deck ran on 103 of the die's 513 windows. No check covers
crosstalk.
