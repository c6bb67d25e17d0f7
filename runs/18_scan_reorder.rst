Run 18: scan chains reordered by clock leaf, and the way to revision 2's tree
============================================================================

Revision 2's patched sources (``make eco-synth``) were taken through the whole
flow in ``build/rev2`` at 8 threads, with the scan chains reordered by clock
leaf in the tree stage (``flow/scan_reorder.tcl``, committed in 8b54f3b). The
first try showed the reorder doing its job and the clock tree failing the
clock report, so the tree was worked on until the report passed. Tries 1 to 7
ran on working trees between commits 11adb40 and 5c11371. Every setting that
a try used and that was kept is now a flow variable that revision 1 leaves
off, and revision 1's routed DEF rebuilt byte for byte after each commit
(sha256 ``c83e01e4...``, as in run 17). Slack here is the sign-off's
``--only slack,electrical``; hold buffers are counted by
``flow/hold_buffers.py``; skew and SRAM lead come from the clock report.

Reorder, first try on the tree database
---------------------------------------

Each chain keeps its clock, its ports and its length (six ``clk`` chains of
502 or 503 flops, two ``pclk`` chains of 286). Leaves are the cells that drive
the flops' clock pins. "Capturing later" counts hops between leaves whose
capturing flop's clock arrives later at FF, on the tree stage's placement
estimates, than the launching flop's. Scan wire is the sum of the Manhattan
distances between the centres of consecutive flops, not routed wire.

.. list-table::
   :header-rows: 1

   * - Chain
     - Leaves
     - Hops between leaves
     - Capturing later
     - Scan wire (um)
   * - 0 (``clk``)
     - 59 -> 49
     - 326 -> 48
     - 166 -> 17
     - 4,640 -> 3,340
   * - 1 (``clk``)
     - 49 -> 36
     - 335 -> 35
     - 172 -> 19
     - 1,137 -> 1,668
   * - 2 (``clk``)
     - 59 -> 37
     - 281 -> 36
     - 145 -> 13
     - 1,605 -> 1,874
   * - 3 (``clk``)
     - 49 -> 26
     - 194 -> 25
     - 93 -> 9
     - 1,354 -> 1,609
   * - 4 (``clk``)
     - 58 -> 34
     - 253 -> 33
     - 122 -> 13
     - 1,586 -> 1,672
   * - 5 (``clk``)
     - 60 -> 45
     - 321 -> 44
     - 157 -> 14
     - 4,820 -> 2,727
   * - 6 (``pclk``)
     - 28 -> 19
     - 161 -> 18
     - 85 -> 4
     - 985 -> 1,207
   * - 7 (``pclk``)
     - 29 -> 17
     - 174 -> 16
     - 90 -> 1
     - 665 -> 1,099
   * - all
     - 391 -> 263
     - 2,045 -> 255
     - 1,030 -> 90
     - 16,792 -> 15,196

The step swept 92 buffers that had served only the old scan wiring. The
hops that still capture later are those between leaves whose mean arrivals
lie within the 1 ps that the step counts as level, and those inside a leaf
split between two chains. Chains 0 and 5 lost wire because the stitch had
run them through two halves of the die; the others gained some.

The first try's layout (try 1 below) had 406 hold buffers: 57 on scan inputs
(revision 1: 822), 229 on descriptor inputs (124), 111 on register data (61),
5 on logic inputs, 3 on SRAM inputs and 1 on several. Its five worst hold
paths at FF were all descriptor inputs, none a scan hop: ``desc_data[59]``
+2.6 ps, ``desc_data[90]`` +4.8, ``desc_data[89]`` +5.3, ``desc_data[21]``
+6.2 and ``desc_data[4]`` +6.8, each into its ``u_input.input_data``
register. Revision 1's worst were scan hops
(``u_host.u_command_port.cmd_wdata[165]`` into the scan input of
``u_classifier.access_data[13]``, +3.2 ps).

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - Hold buffers (scan, ports, registers)
     - Setup / hold at sign-off
     - Clock report (skew SS/TT/FF, SRAM lead FF)
     - Outcome
   * - 1
     - reorder
     - 406 (57, 229, 111)
     - +34.2 / +2.6 ps
     - 61.7/58.1/56.4 ps, 15.9 ps; port registers 39 to 43 ps from the mean
     - the input registers spread over 92 x 171 um; their gate's four copies
       split only the long side, so each copy's leaves ran 92 um wide and came
       25 ps late at FF
   * - 2
     - + gate copies split along both sides (``GATE_GRID``)
     - 485 (71, 186, 205)
     - +20.9 / +6.4 ps
     - 51.1/47.6/48.0 ps, 18.6 ps
     - the timed tree spent skew on purpose: 59 ps built, 74 ps after the
       balance step (CTS-0929); the gather read gates' leaves came last
   * - 3a
     - + tree without timing (``TREE_NO_TIMING``), 55 ps edges
     - 341 (50, 127, 163)
     - +60.5 / +4.4 ps
     - not run
     - kept; 52 of the register-data buffers sat on ``u_transit.handle_stage``
       to itself, 46 on ``input_data`` into the classifier
   * - 3b
     - 3a without the two-sided split, 6 threads
     - 345 (57, 138, 143)
     - +64.7 / -4.1 ps
     - not run
     - hold failed at FF
   * - 4
     - 3a + delay cells in hold repair (``HOLD_DELAY_CELLS``)
     - 268 (40, 84, 143)
     - +64.1 / +7.3 ps
     - 43.3/30.6/29.2 ps, 15.4 ps
     - hold met the goals; skew at SS and the SRAM lead at FF failed. The
       register root's delay buffers had stopped at the tree stage's bound of
       295 ps at SS, which the untimed tree's estimates read 22 ps late
       (291.9 against 269.9 ps extracted)
   * - 5
     - 4 + ``repair_clock_tree -no_timing`` on the routed database
     - 298 (50, 98, 142)
     - not run
     - 41.3 ps at SS; SRAM lead at SS 43.2 ps (was 65.7)
     - dropped: 2 ps of skew for 22 ps of SRAM lead, and the step needs the
       antenna message let through (``tools/README.rst``)
   * - 6
     - 4 + the untimed tree's insertion bound raised to 317 ps on estimates
     - not counted
     - not run
     - estimated from this layout's own extraction: SRAM lead +13 ps, skew
       unchanged
     - kept
   * - 7
     - 6 + late leaves sized up on the tree's estimates
     - not counted
     - not run
     - estimated skew rose from 39.7 to 45.7 ps after the first round;
       extracted 43.8 ps
     - dropped: a larger buffer high in the tree sped early leaves as well;
       16,016 cells
   * - 8
     - 6 with a 40 ps aim at the register pins
     - 200 (47, 80, 73)
     - +37.8 / +5.5 ps
     - 37.3/31.6/30.3 ps, 25.5 ps; port registers within 25.1 ps
     - kept: the signed-off layout of run 19

The delay cells cut the count because ``HB3xp67`` and ``HB4xp67`` give 22
and 29 ps at FF where a ``BUFx2`` gives 11 ps, for 0.087 and 0.102 um2
against 0.073 um2. The 40 ps aim at the register pins narrowed the skew at SS
because the slowest edges, up to 96 ps on drive-4 tree buffers, spread most
at the slow corner.

Try 8 is the layout at commit 5c11371 (``make rev2-layout THREADS=8``). Its
five worst hold paths at FF, from the sign-off's report, and the full
sign-off are in run 19.
