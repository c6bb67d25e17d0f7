Runs
====

One row per run that decided something. Slack is at SS with ideal clocks
before the clock tree and propagated clocks after it. Area is standard-cell
area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 01
     - e22d401
     - synthesis
     - +6 (estimate)
     - 0
     - -15 (SS, ideal)
     -
     -
     - 12,267
     - 1,944
     - ``01_first_synthesis.rst``
   * - 02
     - 2973812
     - global placement
     - +35
     - 0
     -
     - 0 (trial route)
     -
     - 12,289
     - 2,213
     - ``02_first_placement.rst``
   * - 03
     - 7b0e2af
     - crossings on the placed netlist
     -
     -
     -
     -
     -
     - 12,289
     -
     - ``03_reset_bypass.rst``
   * - 04
     - eab3254
     - global placement at 48%
     - -2.8
     - -2.8
     -
     - 0 (trial route)
     -
     - 12,051
     - 2,390
     - ``04_floorplan_48.rst``
   * - 05
     - 26ff2dc
     - ECO on the routed database, GDS
     - +59.6 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 18,320
     - 2,749
     - ``05_routing.rst``
   * - 06
     - 26ff2dc
     - whole sign-off
     - +59.6
     - 0
     - +10.1
     - 0
     - 0
     - 18,320
     - 2,749
     - ``06_first_signoff.rst``
   * - 07
     - 7dd3870
     - mutant survivors traced
     -
     -
     -
     -
     -
     -
     -
     - ``07_survivors.rst``
   * - 08
     - 7dd3870
     - ``make signoff`` from a clean checkout, then the sign-off with the
       lock and the record: SIGNOFF PASS
     - +59.6
     - 0
     - +10.1
     - 0
     - 0
     - 18,320
     - 2,749
     - ``08_signoff_pass.rst``
   * - 09
     - after 7426a36
     - unit benches of the walker and tick wraps
     -
     -
     -
     -
     -
     -
     -
     - ``09_unit_wraps.rst``
   * - 10
     - d567037
     - ECO on the routed database, then the sign-off's slack, electrical and
       clocks checks, and the hold buffers by class
     - +58.4 (sign-off)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 16,525
     - 2,601
     - ``10_hold_buffers.rst``
   * - 11
     - d567037
     - the same layout, read by the clock report at SS, TT and FF
     - +58.4 (sign-off)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 16,525
     - 2,601
     - ``11_clock_tree.rst``
   * - 12
     - f61ae83
     - ECO on the routed database, IR drop, slack, routing and decks of the
       new grid
     - +54.0 (sign-off)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0
     - 18,452
     - 2,759
     - ``12_ir_drop.rst``
   * - 13
     - 5b5034c
     - ECO on the routed database, then the sign-off's crossings, slack and
       electrical checks
     - +53.9 (sign-off)
     - 0
     - +11.9 (sign-off, FF)
     - 0
     - 0
     - 17,410
     - 2,657
     - ``13_scan_balance.rst``
   * - 14
     - eab914d
     - hand-off views against flat timing at SS, TT and FF
     -
     -
     -
     -
     -
     - 18,320
     - 2,749
     - ``14_timing_views.rst``
   * - 15
     - 598a7d5
     - release sign-off from a clean checkout: ``make signoff RELEASE=1``
     - +58.4 (sign-off)
     - 0
     - +3.2 (sign-off, FF)
     - 0
     - 0
     - 16,525
     - 2,601
     - ``15_release_signoff.rst``
   * - 16
     - 3610833
     - drop-red ECO on run 15's routed layout, its sign-off
     - +58.5 (sign-off)
     - 0
     - +3.4 (sign-off, FF)
     - 0
     - 0
     - 16,549
     - 2,605
     - ``16_drop_red_eco.rst``
   * - 17
     - 334213e
     - release 1.1 from a clean checkout: both revisions, ``make signoff RELEASE=1``
     - +58.4, +58.5 (sign-off)
     - 0
     - +3.2, +3.4 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549
     - 2,601, 2,605
     - ``17_release_1_1.rst``
   * - 18
     - 11adb40 to 5c11371
     - revision 2 in full with the scan reorder, eight tries to a tree that passes the clock report
     - +20.9 to +64.7 (sign-off)
     - 0
     - -4.1 to +7.3 (sign-off, FF)
     - 0
     - 0
     - 15,645 to 16,016
     - 2,533 to 2,564
     - ``18_scan_reorder.rst``
   * - 19
     - 5c11371
     - revision 2 laid out in full, its whole sign-off and project checks
     - +37.8 (sign-off)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0
     - 15,645
     - 2,533
     - ``19_rev2_layout.rst``
   * - 20
     - aecfd24
     - release 1.2 from a clean checkout: all three layouts, ``make signoff RELEASE=1``
     - +58.4, +58.5, +37.8 (sign-off)
     - 0
     - +3.2, +3.4, +5.5 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645
     - 2,601, 2,605, 2,533
     - ``20_release_1_2.rst``
   * - 21
     - working tree of 75e8713 and a61acd3
     - the 1.2 GHz grade's trial: revision 2 at 833 ps, placed paths by class, then the whole flow
     - -64.5 placed (ideal clocks), +24.4 routed (sign-off)
     - -101.2 placed, 0 routed
     - +5.3 (sign-off, FF)
     - 0 (81 before the repair's reroute)
     - 0
     - 15,774
     - 2,562
     - ``21_grade_trial.rst``
   * - 22
     - working trees before 75e8713
     - the grade's clock tree: untimed, timed, and both with the APB ports held in layout
     - +24.4, +43.4 (sign-off); the third not routed
     - 0
     - +5.3, +8.8 (sign-off, FF)
     - 81, 43, 821 and 863 before the repair's reroute
     - 0, 0, 539 and 529
     - 15,774, 15,714
     - 2,562, 2,556
     - ``22_grade_tree.rst``
   * - 23
     - a61acd3 to bee564c
     - the grade laid out in full, its whole sign-off (open on the locked testbench) and project checks
     - +24.4 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 15,774
     - 2,562
     - ``23_grade_layout.rst``
   * - 24
     - 0593fd9
     - release 1.3 from a clean checkout: all four layouts, ``make signoff RELEASE=1``; the grade's sign-off fails on the locked testbench
     - +58.4, +58.5, +37.8, +24.4 (sign-off)
     - 0
     - +3.2, +3.4, +5.5, +5.3 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645, 15,774
     - 2,601, 2,605, 2,533, 2,562
     - ``24_release_1_3.rst``
   * - 25
     - 7ccaecd (lock copied) to 7367f9a
     - the grade's function checks at 833 ps with the corrected testbench, the mixed test at five phases, views with joint inputs off, shift reports by stage; no layout changed
     - +24.4 (sign-off); shift -23.0 (flow), +32.4 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0
     - 15,774
     - 2,562
     - ``25_corrected_testbench.rst``
   * - 26
     - 3ae082f
     - release 1.3.1 from a clean checkout: all four layouts, ``make signoff RELEASE=1``; all four signed off
     - +58.4, +58.5, +37.8, +24.4 (sign-off)
     - 0
     - +3.2, +3.4, +5.5, +5.3 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645, 15,774
     - 2,601, 2,605, 2,533, 2,562
     - ``26_release_1_3_1.rst``
   * - 27
     - 42a6091 to 58b6f61
     - the grade's spare-cell base: revision bits on tie cells, 18 spare clusters, the whole flow and sign-off; SIGNOFF PASS
     - +52.0 (sign-off); shift +80.2
     - 0
     - +7.8 (sign-off, FF)
     - 0
     - 0
     - 15,694 and 350 spares
     - 2,576
     - ``27_spare_base.rst``
   * - 28
     - 290ee00 to 68b6a7c
     - revision 3 in metal only on the base: 17 spares, changed nets routed below M5 with the rest held; SIGNOFF PASS with frozen
     - +52.2 (sign-off)
     - 0
     - +7.6 (sign-off, FF)
     - 0
     - 0
     - the base's
     - 2,576
     - ``28_rev3_metal_eco.rst``
   * - 29
     - 68b6a7c
     - release 1.4 from a clean checkout: all six layouts, ``make signoff RELEASE=1``; all six signed off, 79 of 79 project checks
     - +58.4, +58.5, +37.8, +24.4, +52.0, +52.2 (sign-off)
     - 0
     - +3.2, +3.4, +5.5, +5.3, +7.8, +7.6 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645, 15,774, 16,044, 16,044
     - 2,601, 2,605, 2,533, 2,562, 2,576, 2,576
     - ``29_release_1_4.rst``
   * - 30
     - 7e99a8c to 4a2a06f
     - the compact derivative: revision 3 at 833 ps in 247.482 x 177.120 um at 55%, profile tables in the middle third, 20 spare clusters (two on ``pclk``); SIGNOFF PASS
     - +37.2 (sign-off); shift +80.6
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 15,737 and 388 spares
     - 2,580
     - ``30_compact.rst``
   * - 31
     - 4a2a06f
     - release 1.5 from a clean checkout: all seven layouts, ``make signoff RELEASE=1``; all seven signed off, 93 of 93 project checks
     - +58.4, +58.5, +37.8, +24.4, +52.0, +52.2, +37.2 (sign-off)
     - 0
     - +3.2, +3.4, +5.5, +5.3, +7.8, +7.6, +9.2 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645, 15,774, 16,044, 16,044, 16,125
     - 2,601, 2,605, 2,533, 2,562, 2,576, 2,576, 2,580
     - ``31_release_1_5.rst``
   * - 32
     - d7ed54c to a8ae74e
     - revision 4 (``STATUS`` bit 4, refused) in metal only on the compact: 1 spare flop on ``pclk``, 6 spare gates, 3 tie swaps, 22 nets routed below M5, delay-cell hold step; SIGNOFF PASS with frozen
     - +37.2 (sign-off); shift +80.6
     - 0
     - +9.2 (sign-off, FF)
     - 0
     - 0
     - 15,737 and 388 spares, 7 in use
     - 2,580
     - ``32_rev4_metal_eco.rst``
   * - 33
     - 1a59070
     - release 1.6 from a clean checkout: all eight layouts, ``make signoff RELEASE=1``; all eight signed off, 111 of 111 project checks
     - +58.4, +58.5, +37.8, +24.4, +52.0, +52.2, +37.2, +37.2 (sign-off)
     - 0
     - +3.2, +3.4, +5.5, +5.3, +7.8, +7.6, +9.2, +9.2 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645, 15,774, 16,044, 16,044, 16,125, 16,125
     - 2,601, 2,605, 2,533, 2,562, 2,576, 2,576, 2,580, 2,580
     - ``33_release_1_6.rst``
   * - 34
     - c544077 to 397840a
     - release 1.6.1 from a clean checkout: the hold step's delay-cell chains (row H2's case laid out: six cells, 129.3 ps of hold at FF at the new flop) and the interface text; all eight signed off, 112 of 112 project checks, eight DEFs unchanged
     - +58.4, +58.5, +37.8, +24.4, +52.0, +52.2, +37.2, +37.2 (sign-off)
     - 0
     - +3.2, +3.4, +5.5, +5.3, +7.8, +7.6, +9.2, +9.2 (sign-off, FF)
     - 0
     - 0
     - 16,525, 16,549, 15,645, 15,774, 16,044, 16,044, 16,125, 16,125
     - 2,601, 2,605, 2,533, 2,562, 2,576, 2,576, 2,580, 2,580
     - ``34_release_1_6_1.rst``
