Run 12: static IR drop of the grid
==================================

The frozen design of run 08, rebuilt from commit 3323e75 at 4 threads, read
2.27% of static drop per rail with ideal supplies at its M7 straps, where the
specification had estimated about 9 mV (``signoff run --only ir,grid``)::

    drop/VDD 2.2661 % (at most 3), 15.9 mV at u_verdict.u_rewrite_sram.u_macro (150.326, 35.376)
    drop/VSS 2.267 % (at most 3), 15.9 mV at u_verdict.u_rewrite_sram.u_macro (150.326, 34.992)

Cause
-----

Both rails give the same map. Binned at 10 um, the instance voltages of
``ir/VDD.voltage.csv`` stay under 2 mV in the outer thirds and rise over the
middle third to 10 to 11.6 mV in its standard cells, with the rewrite table
(15.9 mV), the BA map and the templates (10.4 to 11.2 mV) above them. Summed
along the feeding path from the segment currents of ``ir/VDD.current.csv``,
with the kit's sheet and cut resistances, M6 alone accounts for 10 mV at the
middle of the span and 14.2 mV over the rewrite table. The cuts from M6 to the
innermost M7 straps add under 0.2 mV, and the rewrite table's own M5 straps
and M4 pins 1.3 mV.

The middle third has no M7, so its whole current reaches the straps sideways
over M6, across the 90.1 um between the innermost M7 pairs. It draws 24.1 mW
on the workload, 34 mA per rail, and 20.1 mW of that in its four macros. The
sign-off adds each macro's fixed figure to its Liberty power, so a template
draws 5.5 mW and the BA map and the rewrite table 4.5 mW each. The estimate had
spread that current evenly. The BA map and the rewrite table alone put 13 mA
into the few M6 straps of the lower east part of the middle third, 18 to 35 um
from the east straps.

Fix
---

A second M6 pair now lies between each two over the middle third, from the
innermost M7 pair of one side to that of the other, so each rail's M6 covers
20% of the height there (1.9 ohm per square in effect). M6 takes no strap wider
than 0.544 um, so more straps are the way to more copper. pdngen draws a grid's
straps over the whole core, and M6 blockages over the outer thirds, only where
the second pairs would run, cut them back while it runs. The drop fell to
1.49% and 1.30%, and the map showed a second cause::

    drop/VDD 1.486 % (at most 3), 10.4 mV at clkbuf_2_0__f_clk (103.032, 103.41)
    drop/VSS 1.2964 % (at most 3), 9.07 mV at u_verdict.u_rewrite_sram.u_macro (150.326, 34.992)

That buffer and two more of the clock tree sit at the east end of a row that
stops at the halo of template 1, 4.4 um past the row's last M5 strap
(x = 98.58 um). The 18 nm rails dropped 6.6 mV over that length, while M6
above stood at 2.3 mV. The same kind of row end, beside profile table 0 in the
north-west corner, held VSS at 10.4 mV in the first layout, under the rewrite
table's figure. With M5 pairs every 2.7 um instead of 5.4 um, no rail end lies
more than 2.7 um from a strap::

    drop/VDD 1.199 % (at most 3), 8.39 mV at u_verdict.u_rewrite_sram.u_macro (150.326, 35.376)
    drop/VSS 1.2069 % (at most 3), 8.45 mV at u_verdict.u_rewrite_sram.u_macro (150.326, 34.992)

The worst standard cell now reads 6.3 mV. At the rewrite table, VDD has 7.1 mV
on M6 over it and 1.3 mV in its own M5 straps and M4 pins.

Port buffer
-----------

The first layout with the new grid passed ``slack`` and ``routing`` and failed
``electrical``::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: verdict_ready

Placement had left a repair buffer on ``verdict_ready``, so ``buffer_ports``
passed over the port, and setup repair after the clock tree removed that buffer
among 735 others. That layout read +47.7 ps of setup and +9.3 ps of hold. The
clock tree stage now sets the buffer of every port dont_touch after
``buffer_ports``, and ``electrical`` passes. The last column of the table is
the layout with both changes, and a rebuild from the committed scripts gave
the same clock tree database byte for byte, so the later stages stood.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3323e75)
     - Second M6 pairs
     - Both changes
   * - drop VDD
     - 2.27% (15.9 mV)
     - 1.49% (10.4 mV)
     - 1.20% (8.39 mV)
   * - drop VSS
     - 2.27% (15.9 mV)
     - 1.30% (9.07 mV)
     - 1.21% (8.45 mV)
   * - worst standard cell
     - 11.6 mV
     - 10.4 mV
     - 6.3 mV
   * - VDD on M6, middle of the span and over the rewrite table
     - 10.1 and 14.2 mV
     - 5.7 and 7.9 mV
     - 5.5 and 7.1 mV
   * - M6 grid share, outer thirds and middle third
     - 24.6 to 24.8% and 25.2%
     - 25.0 to 25.2% and 49.8%
     - 25.0 to 25.2% and 49.8%
   * - M7 grid share, all tracks and outer third
     - 8.4% and 13.1%
     - 8.4% and 13.1%
     - 8.4% and 13.1%
   * - M5 grid share (computed from the pitch)
     - 8.4%
     - 8.4%
     - 16.9%
   * - global route: overflow, M6 capacity, tightest area
     - 0, 1,025,250, 120%
     - 0, 909,290, 126%
     - 0, 908,950, 124%
   * - detailed route violations
     - 0
     - 0
     - 0
   * - sign-off setup and hold
     - +59.6 and +10.1 ps (run 08)
     - not run
     - +54.0 and +1.8 ps
   * - cells, cell area
     - 18,320, 2,749.2 um2
     - 19,425, 2,826.6 um2
     - 18,452, 2,758.8 um2

The layout with both changes also passed ``grid``, ``routing``,
``electrical``, ``lvs`` and ``drc`` in partial sign-off runs. The kit's deck
left 97,356 markers in 15 rules that stock blocks break too (66,221 in 12 in
run 06), most of them in V5.M6.AUX.2 and V4.M5.AUX.2, on the layers where the
grid gained cuts. After the repair on the global routes, the incremental
update still left an overflow of 111 tracks, which its own passes removed
(GRT-0752), and the stage, which stops on overflow, passed.

Hold fell to +1.8 ps at FF, on ``desc_data[20]`` into
``u_input.input_data[20]``, a path of the port, its buffer and the register.
The flow's timer reads +22.2 ps on that path, since its SDC takes the
mean-arrival reference pin at 162.8 ps where the sign-off takes 150.5 ps, and
it sees the port buffer slower, so the flow's hold margin of 10 ps does not
reach such paths. Setup lost 5.6 ps, on the meter's refill path.

Not checked: the whole sign-off, and with it ``clocks``, which holds the port
registers to the mean arrival. The drop rests on the macros' estimated power.
Current density is not judged, and the M5 share is computed, not measured.
