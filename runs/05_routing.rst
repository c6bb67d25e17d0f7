Run 05: clock tree, routing and the ECO stage
=============================================

The back end took the placement of run 04 to a routed, filled GDS in a series
of runs. Three of them decided the flow.

Macro pins off the routing tracks
---------------------------------

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_verdict.u_rewrite_sram.u_macro/rd_out[0] (fakeram7_128x64).
    4300 pins have none (...). 4300 pins of blocks lie on no track of their layer

The macros had been placed at exact positions on the row grid, which left
their M4 pins off the M4 tracks. Without the exact option the placer moves
each macro by a few nanometres onto the tracks (the BA map from y = 48.330 to
48.336 um). The floorplan check still passed 47 of 47 items, and routing then
came out with no violation.

SRAM clock lead
---------------

With the SRAMs on a tree of their own from the clock port, that tree arrived
about as late as the register tree, and hold into the SRAMs (50 ps at every
corner) was met by padding every SRAM input::

    cts: SS clk registers at 240.7 ps, SRAMs 230.5 to 249.7 ps, lead -9.0 to 10.2 ps
    cts_tree: FF setup wns 180.3 tns 0.0 hold wns -44.5 tns -13904.9

The clock tree stage now holds the register tree back by buffers before its
root until the last SRAM leads by 60 ps at SS, with the register mean kept
under 290 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - FF hold TNS after the tree, before repair
     - -13,905 ps
     - -147 ps
   * - hold buffers at the end
     - 4,438
     - 2,775, plus 764 of the ECO
   * - cells
     - 19,584
     - 18,717
   * - sign-off setup / hold
     - +68.3 / +4.2 ps
     - +63.8 / +9.7 ps

On the routed layout the lead at FF is smaller than at SS, since the SRAM
tree is mostly wire, whose delay does not shrink at FF as the cells' does.
Hold repair covers the difference.

Clock gates too weak for their groups
-------------------------------------

The 128 registers behind the west gather channel's read gate arrived 65 ps
behind the mean, and the sign-off read a clock skew figure of 96 ps. Every
clock gate is now sized up before the tree, may be sized further by repair,
and leaf clusters hold at most 24 sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - tree builder's skew of ``clk``
     - 77.7 ps
     - 33.0 ps
   * - sign-off clock skew figure
     - 96 ps
     - 49 ps
   * - sign-off setup / hold
     - +58.0 / +10.3 ps
     - +59.6 / +10.1 ps

Result
------

The committed flow from floorplan to GDS took 2 minutes 15 seconds at 8
threads (commit 26ff2dc).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF hold (ps)
     - Cells
     - Utilization
   * - clock tree
     - +69.3
     - +10.0
     - 16,155
     - 49.31%
   * - global route, no overflow
     - +38.1
     - +10.0
     - 17,752
     - 49.61%
   * - detailed route, no violation
     - +45.6
     - +5.7
     - 17,752
     - 49.61%
   * - ECO, 1,390 nets rerouted, no violation
     - +45.3
     - +11.4
     - 18,320
     - 49.71%

``signoff run --only slack,electrical,clocks`` on that layout::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.059597 hold_slack_ns=0.010111

Open after this run: register skew is 41.8 ps at TT and 44.6 ps at FF, over
the plan's 40 ps (the project's clock report holds 40 ps at SS, where the
timing budget counts it), and port registers lie up to 32.4 ps from the mean
at FF, over the plan's 30 ps but within the locked 5% (47 ps).
