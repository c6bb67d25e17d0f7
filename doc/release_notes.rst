Release notes
=============

The slice is released as layouts of four revisions of one design. Revision
1 is the function of release 1.0. Revision 2 adds the profile's drop-red bit
and reads 2 in ``ID`` bits 7:0. Revision 3 adds the yellow-pass bit and
reads 3, and comes both as a metal-only change and as a compact layout.
Revision 4 adds the refused bit of ``STATUS`` and reads 4, as a metal-only
change of the compact. Every release keeps the layouts of the
releases before it, and its release run builds all of them from a clean
checkout with ``make signoff RELEASE=1 THREADS=8``, each earlier routed DEF
again byte for byte. Each figure below names the run of the run records that
made it. Figures through the SRAMs rest on their typical views and stated
power, and are estimates.

.. list-table::
   :header-rows: 1

   * - Release
     - Adds
     - Release run
     - Commit
   * - 1.6.1
     - the metal-only hold step with chains of delay cells, and the
       interface's text of eight port and register cases; no layout changes
     - run 34
     - 397840a
   * - 1.6
     - revision 4, the refused bit, as a metal-only change of the compact
     - run 33
     - 1a59070
   * - 1.5
     - the compact derivative: revision 3 at 833 ps in 43,834 um2, as a
       new spare-cell base
     - run 31
     - 4a2a06f
   * - 1.4
     - the grade's spare-cell base, and revision 3 as a metal-only change
       of it
     - run 29
     - 68b6a7c
   * - 1.3.1
     - the grade signed off, and timing views written with the router's
       joint inputs off
     - run 26
     - 3ae082f
   * - 1.3
     - the 1.2 GHz grade, revision 2 laid out in full at 833 ps
     - run 24
     - 0593fd9
   * - 1.2
     - revision 2 laid out in full at 943 ps
     - run 20
     - aecfd24
   * - 1.1
     - revision 2 as an ECO of release 1.0's routed database
     - run 17
     - 334213e
   * - 1.0
     - revision 1
     - run 15
     - 598a7d5

Release 1.6.1
-------------

Release 1.6.1 changes the metal-only stage's hold step and the text of the
*Interface*; the eight layouts and their hand-off views are release 1.6's.
Its release run, run 34, rebuilt all eight routed DEFs byte for byte.

The hold step now puts on each new hop that is short of its margin as many
of the clusters' ``HB1xp67`` delay cells as its estimate needs, about 9.3
ps each at FF, chained on the pin where the hop enters the patch. The short
hops of one patch share the free cells within the stage's 50 um reach, one
to a cluster, and the mapping stops with their figures when no choice of
them serves every hop (*Design review*, row H2, closed in run 34).
Revision 4's patch with the flop choice reversed and a 22 ps margin, whose
worst hop is 17.1 ps short, takes six cells in chains of two and one within
70 um and keeps 129.3 ps of hold at FF at the new flop after routing. At a
20 ps margin in the 50 um reach the same mapping needs six cells and finds
five, and stops. No released revision has a short hop, so none uses a
delay cell.

The *Interface* now states eight cases as the design behaves: when a freed
FIFO entry counts again, an offered verdict under back-pressure, when
``COMMAND`` is refused for a core side that is not idle, when
``core_reset`` sets and clears, a ``COMMAND`` write in the first edges of a
core reset, how long ``COMMAND`` is refused after an APB reset (at most
4,106 slots and three ``pclk`` cycles after the interrupted write), and
commands that meet the fall of ``presetn``. The *Specification* gives the
bound that makes the staged command's crossing safe, and the sign-off
configurations give it as the crossing's reason.

Release 1.6
-----------

Release 1.6 holds eight layouts, all built and judged by one ``make
signoff``: the seven of release 1.5, each rebuilt to the same routed DEF,
and revision 4 (``build/rev4``, runs 32 and 33), whose layouts' checks now
run in two streams side by side.

Revision 4 adds ``refused``, bit 4 of ``STATUS``, set at the end of every
access that ends with ``apb_pslverr`` and cleared when a command starts or
by the APB reset, so that software behind an interconnect that drops
``apb_pslverr`` sees a refused ``COMMAND`` write or an undefined address.
``ID`` reads 4. It is made on the compact's routed database in metal and
vias: one ``pclk`` spare flop of cluster 19, six spare gates, and the
opposite ties of revision bits 0 to 2. The ``prdata[4]`` read register is
mended by a gate at its pin. Only the 22 changed nets are routed again, on
M2 to M4, so the change costs the masks of M1 to M4 and V1 to V3.

The metal-only stage now picks a spare flop by its clock arrival at FF
against the registers that it exchanges data with, estimates the hold of
every new hop, and puts a cluster's delay cell on the pin where a hop short
of 3.2 ps enters the patch. Revision 4 needs none, since its four ``pclk``
spare flops lie within 5.3 ps of their partners (run 32). After routing, the stage
reads setup and hold through every pin of the changed nets and over the
whole design at SS, TT and FF in both modes.

Revision 4 signs off with the compact's figures: 37.2 ps of setup at SS,
80.6 ps in shift mode, 9.2 ps of hold at FF and 1.21% of IR drop. The
*Specification*, section Revision 4, metal-only, gives the plan, and the
*Design review* rows K1 to K5 its review.

.. image:: layout_rev4.png
   :width: 480

Revision 4, with the spare cells and ties that it uses marked (``make
rev4-picture``).

Release 1.5
-----------

Release 1.5 holds seven layouts, all built and judged by one ``make
signoff``: the six of release 1.4, each rebuilt to the same routed DEF, and
the compact derivative (``build/compact``, runs 30 and 31).

The compact lays out revision 3's synthesized netlist at the grade's
clock, ports, budgets and SRAM figures in an outline of its own, 247.482 x
177.120 um (43,834 um2, 12.4% under release 1.0's), at 55% of the core.
The west third no longer holds the profile column beside a gather channel
of its least width, so the profile tables stand in the middle third
between the input stage and the templates, and the outer thirds mirror
each other with their outer meter columns at the core edges and 22.2 um
gather channels. Descriptor and verdict pins keep their order and edges at
a pitch of 0.913 um on the west edge. The compact is a new spare-cell
base: the base's 18 clusters and two more with their flops on ``pclk``, 360
spares, every register within 41.4 um of a spare flop and every APB
register within 36.8 um of a ``pclk`` one. The spare mapping now stops on a
patch register whose clock no spare flop has. ``ID`` reads 3.

The release run, run 31, from a clean checkout of commit 4a2a06f, signed
off all seven configurations under the release bars, passed all 93 project
checks, and rebuilt the six earlier routed DEFs byte for byte (157 minutes
at 8 threads).

The compact signs off with 37.2 ps of setup at SS, 80.6 ps in shift mode
and 9.2 ps of hold at FF, against the base's 52.0, 80.2 and 7.8 ps, and
1.21% of IR drop against 1.45%. The *Specification*, section Compact
derivative, gives the plan, and the *Design review* rows J1 to J5 its
review, of which J4 stays open.

.. image:: layout_compact.png
   :width: 480

The compact, with its spare cells marked (``make compact-picture``).

Release 1.4
-----------

Release 1.4 holds six layouts, all built and judged by one ``make
signoff``: the four of release 1.3.1, each rebuilt to the same routed DEF,
and two new ones at the grade's clock on release 1.0's outline, macro
places, pins and pin order.

* The spare-cell base (``build/base``, runs 27 and 29) has revision 2's
  function and ``ID``. Each revision bit comes from a tie cell of its own
  with the opposite tie beside it, and 18 clusters of 18 spare cells (two
  scan flops, twelve gate types and a delay cell) stand where the logic is
  and near every register, 324 spares in all, 2.2% of the function's
  cells. Every register is within 47.4 um of a spare flop. The spare flops
  are in the ``clk`` chains, which hold 508 or 509 flops. The base's
  netlist is proven equal to revision 2's RTL.
* Revision 3 (``build/rev3``, runs 28 and 29) adds profile bit 10, which
  keeps a yellow EF descriptor, and reads 3 in ``ID``. It is made on the
  base's routed database from 17 spares and the opposite tie of revision
  bit 0, with no cell added, removed, moved or resized. The changed nets
  are routed below M5 with every other net held, and each changed net keeps
  its wiring above M4. Its GDS differs from the base's on M1 to M4 and V1
  to V3 only.

The release run, run 29, from a clean checkout of commit 68b6a7c, signed
off all six configurations under the release bars, passed all 79 project
checks, and rebuilt the four earlier routed DEFs byte for byte (121
minutes at 8 threads).

The base leaves 52.0 ps of setup at SS and 7.8 ps of hold at FF, against
the grade's 24.4 and 5.3 ps, for the wire that a metal-only change adds.
Revision 3 keeps 52.2 ps and 7.6 ps. The *Specification* gives the spare
plan and revision 3, and the *Design review* rows H1 to H8 the findings of
its review. Of those, H4 is closed on the compact (releases 1.5 and 1.6),
H2 in release 1.6.1, and H3 stays open.

.. image:: layout_spare_base.png
   :width: 480

The base, with its spare cells marked (``make base-picture``).

Release 1.3.1
-------------

Release 1.3.1 holds four layouts, all built and judged by one ``make
signoff``:

* revision 1, release 1.0's layout, rebuilt to the same routed DEF, byte for
  byte
* revision 2 as an ECO of release 1.0's routed database, release 1.1's
  layout
* revision 2 laid out in full at 1.06 GHz, release 1.2's layout
* the 1.2 GHz grade of release 1.3, revision 2 synthesized and laid out in
  full against constraints at 833 ps, in ``build/g1200``, with release 1.0's
  outline, macro places, pins and pin order, now signed off

No layout changed in 1.3.1. Every layout's Liberty timing views did, since
they are now written with the router's joint inputs off (Timing views,
below). The other views are identical to release 1.3's.

Release run
~~~~~~~~~~~

The release run, run 26, built all four layouts from a clean checkout of
commit 3ae082f with ``make signoff RELEASE=1 THREADS=8`` in 75 minutes. All
four configurations are at SIGNOFF PASS under the release bars, with 29, 30,
29 and 29 checks passed, and all 48 checks of ``make signoff`` passed. The
four routed DEFs equal those of runs 17, 19 and 23 byte for byte, and the
sign-off figures of the layouts equal theirs. The commits after 3ae082f
change documents only.

Testbench correction
~~~~~~~~~~~~~~~~~~~~

Release 1.3 left the grade open on one run of the locked testbench. Its
check of a rewrite-table switch held a descriptor accepted after a write had
ended to an alternative verdict computed from an empty entry (run 23). The
lock's testbench patch now keeps release 1.0's condition on that check. With
it the grade's bench, coverage, mutants and gate simulation pass at 833 ps,
``tb/pending`` is empty and gone, and the stand-in run goes with it (run
25). Coverage and the mutant draw at 833 ps equal revision 2's at 943 ps:
100% of lines and branches, 28 of 30 and 18 of 20 mutants, and the same four
survivors.

The fault depended on the phase between ``clk`` and ``pclk``, which the
testbench draws from its seed. ``make mixed-phases`` runs the mixed test on
revision 2's RTL at 0.943, 0.9, 0.87 and 0.833 ns with five seeds each. All
20 runs pass, and ``make mixed-phases-faults`` fails with the old check. The
sign-off's bench takes twelve runs at most and the grade's list has twelve,
so it could not gain the seeds that exposed the fault. ``make
mixed-phases`` runs them in CI and in ``make signoff`` instead, so the
sign-off's own bench still runs ``test=mixed`` at one seed and one ``pclk``
phase.

The review of release 1.3 found three items (G1 to G3), all closed without
moving a layout. G3, the stand-in's third run, which failed on an unknown
``verdict_data`` rather than on the check it was meant to show, went with
the stand-in. The timing views below close G1, and the shift-mode reports
close G2.

Timing views
~~~~~~~~~~~~

The timing views are now written with the router's joint inputs off. The
router's timer takes the two inputs of a gate that carry one signal as
switching together and adds a delay, up to 8.3 ps on one ``AO33x2`` of
``verdict_ready``'s path. The sign-off's timer and OpenSTA do not. Every
layout's views changed in 33 to 56 of 934 tables, by up to 13.6 ps, on port
checks and the minimum period (runs 25 and 26). They now come within 0.08%
to 0.25% of the period of flat timing, where release 1.3's views came within
0.56% to 0.99%. ``make views-joint-change`` writes each view again with the
joint inputs on, as up to release 1.3, and compares the two table by table.

Shift-mode reports
~~~~~~~~~~~~~~~~~~

Each saved stage of every layout now has a shift-mode report,
``STAGE_shift.txt``, from a session that reads the stage and writes nothing
back. ``make place`` and ``make eco`` make them, and ``make shift-reports``
makes them alone. On revision 2 the reports show that the tree stage took
the shift margin of the APB input path from +130.8 to +54.6 ps. On the grade
they show that path at -40.3 ps after the tree and -23.0 ps at the end in
the flow's reading, which is 55 ps slower than the sign-off's +32.4 ps on
that 770 ps path under an 833 ps bound (runs 25 and 26). The router's
extraction gives its nets more capacitance than the sign-off's, and its
timer's joint inputs add the rest (run 25). The stages repair only the
functional constraints, so a layout that missed there would be mended by
hand or by an ECO stage.

Results by layout
~~~~~~~~~~~~~~~~~

Figures of the first three layouts are from runs 17 and 19, and of the grade
from run 23. Runs 24 and 26 rebuilt the same DEFs and gave the same layout
figures. The grade's coverage and mutants and every layout's view figures
are run 26's.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision 1 (run 17)
     - Revision 2, ECO (run 17)
     - Revision 2, full layout (run 19)
     - 1.2 GHz grade (run 23)
     - Source
   * - core clock, setup at SS with 5% OCV
     - 943 ps; grade 833 ps; slack 0 or more
     - +58.4 ps (func), +222.0 ps (shift)
     - +58.5 ps (func), +217.8 ps (shift)
     - +37.8 ps (func), +122.5 ps (shift)
     - +24.4 ps (func), +32.4 ps (shift)
     - sign-off ``slack``
   * - hold at every corner, both modes
     - slack 0 or more
     - +3.2 ps (FF), +15.3 ps (TT), +20.1 ps (SS)
     - +3.4 ps (FF), +15.3 ps (TT), +20.6 ps (SS)
     - +5.5 ps (FF), +14.3 ps (TT), +20.0 ps (SS)
     - +5.3 ps (FF), +13.2 ps (TT), +15.5 ps (SS)
     - sign-off ``slack``
   * - hold buffers: on scan inputs, in all
     - full layouts: 100 and 330 at most
     - 822, 1,032
     - 822, 1,032
     - 47, 200
     - 35, 199
     - ``make rev2-hold-buffers``, ``make g1200-hold-buffers``
   * - cell area
     - revision 2 in full: 2,565 um2 at most
     - 2,601.2 um2
     - 2,604.7 um2
     - 2,532.8 um2
     - 2,561.8 um2 (no bar)
     - sign-off ``goals``
   * - hold slack at FF
     - full layouts: 3.2 ps at least
     - 3.2 ps
     - 3.4 ps
     - 5.5 ps
     - 5.3 ps
     - sign-off ``goals``
   * - throughput, ``mdesc_per_s``
     - 530 M descriptors/s or more; grade 600
     - 530.16 (530.03 with a counter sweep)
     - 530.16
     - 530.16
     - 600.17
     - bench run ``workload``
   * - latency, ``latency_cycles``
     - 22 cycles or fewer
     - 13
     - 13
     - 13
     - 13
     - bench run ``workload``
   * - starting utilization
     - 48%
     - 48.00% at the floorplan, 49.4% routed
     - 49.4% routed
     - 49.3% routed
     - 49.3% routed
     - floorplan check, sign-off ``placement``
   * - outline
     - 1.4:1, long side east-west, 50,021 um2 or less
     - die 264.28 x 189.27 um (50,020 um2)
     - the same, frozen
     - the same, with release 1.0's macros, pins and pin order
     - the same, with release 1.0's macros, pins and pin order
     - sign-off ``goals``, ``frozen``; the abstract comparisons
   * - layers
     - M1 to M7; no block shape on M7 over the middle third
     - M2 to M7 used; the band is empty
     - the same
     - the same
     - the same
     - sign-off ``routing``, abstract check
   * - M7 grid share
     - 20% of M7 tracks at most
     - 8.4% of all, 13.1% of an outer third
     - the same
     - the same
     - the same
     - track tables in ``runs/``
   * - SLVT share
     - 28% of cells at most
     - 10.4%
     - 10.4%
     - 7.9%
     - 10.4%
     - ``make vt-share``
   * - static IR drop, the block's share
     - 1.5% per rail of the 3% budget
     - 1.22% (8.53 mV), an estimate
     - 1.22% (8.53 mV), an estimate
     - 1.19% (8.33 mV), an estimate
     - 1.34% (9.36 mV), an estimate
     - sign-off ``ir``
   * - clock-pin slew at TT
     - 60 ps
     - 36.8 ps
     - 39.9 ps
     - 40.8 ps
     - 36.0 ps
     - sign-off ``clocks``
   * - port registers from the mean arrival
     - 30 ps (sign-off: 5% of the period)
     - 10.5 ps
     - 10.7 ps
     - 25.7 ps (clock report: 25.1 ps)
     - 15.3 ps (clock report: 13.9 ps)
     - sign-off ``clocks``, clock report
   * - register skew at SS, TT, FF
     - under 40 ps
     - 34.6, 34.6, 36.6 ps
     - 34.7, 34.6, 36.6 ps
     - 37.3, 31.6, 30.3 ps
     - 30.3, 23.3, 21.3 ps
     - clock report
   * - SRAM clock lead at SS, TT, FF
     - 20 ps or more
     - 75.4, 44.4, 25.5 ps
     - 75.4, 44.3, 25.4 ps
     - 79.9, 45.9, 25.5 ps
     - 70.7, 42.4, 25.6 ps
     - clock report
   * - scan
     - chains balanced within each clock
     - 6 chains of 501 or 502 on ``clk``, 2 of 286 on ``pclk``
     - 6 of 502 or 503 on ``clk``, 2 of 286 on ``pclk``
     - 6 of 502 or 503 on ``clk``, 2 of 286 on ``pclk``
     - 6 of 502 or 503 on ``clk``, 2 of 286 on ``pclk``
     - scan-shift checks
   * - DRC, LVS
     - no class of error beyond a stock block's
     - 0 violations; 95,857 markers in the 12 stock classes
     - 0 violations; 96,000 markers in the 12 stock classes
     - 0 violations; 96,935 markers in 13 stock classes
     - 0 violations; 98,555 markers in 13 stock classes
     - sign-off ``drc``, ``lvs``
   * - coverage, mutants
     - 90%; 85% and 70%
     - 100%; 28 of 30 and 18 of 20
     - 100%; 28 of 30 and 18 of 20
     - 100%; 28 of 30 and 18 of 20
     - 100%; 28 of 30 and 18 of 20
     - sign-off ``coverage``, ``mutants``
   * - timing views against flat timing
     - 1% of the period
     - 0.09% (+0.85 ps, TT ``desc_data`` hold)
     - 0.09% (+0.85 ps, TT ``desc_data`` hold)
     - 0.08% (-0.71 ps, SS ``verdict_data[0]`` setup)
     - 0.25% (-2.12 ps, TT ``desc_data`` setup)
     - ``make timing-views`` and the revision and grade targets
   * - the ECO's size (revision 2's ECO goals)
     - 49 cells added, 25 removed, 0 moved, 650 nets rerouted
     - not applicable
     - 49, 25, 0, 618
     - not applicable
     - not applicable
     - sign-off ``frozen``, ``goals``

Revision 1 synthesizes to 11,980 cells, revision 2 to 12,054 and the grade
to 12,141. The routed blocks hold 16,525, 16,549, 15,645 and 15,774 cells.

Power on the workload at TT is 135.27, 135.29 and 135.71 mW at 943 ps, of
which the SRAMs take 128.96 to 128.97 mW, and 152.97 mW for the grade at
833 ps, of which the SRAMs take 145.62 mW by their stated figures scaled to
the clock (runs 19 and 23). No target is set on power.

What the release run covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of all four configurations under the release bars closes lock,
design, bench, coverage, mutants, gate simulation from random starts, size,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, power, IR drop, DRC, LVS, corners, parasitics, slack in both modes
at SS, TT and FF, clocks, electrical, SDC, constraints, exceptions, goals and
the record. The ECO layout alone also has the ``frozen`` check, and
therefore passes 30 checks where the other three pass 29.

The project's own checks in the same run close the following on each
layout: the model check, the scan shift through all eight chains, the
four-state run after reset on the RTL and the routed netlist, the clock
report at every corner, the SLVT share, the track table, the timing views
against flat timing and the floorplan check. On the two full layouts at
1.06 and 1.2 GHz they also close the hold-buffer bars and the comparison of
their abstracts and macros with release 1.0's, each also seen to fail on a
bad input. The mixed test at five ``pclk`` phases and four periods, seen to
fail with the old check, and the tie-cell DRC trace on the grade complete
the 48.

Release 1.3
-----------

.. image:: layout_1200mhz.png
   :width: 360

The picture is the grade's layout (``make g1200-picture``), unchanged in
1.3.1.

Release 1.3 adds the 1.2 GHz grade. The grade's constraints
(``constraints/1200mhz``) differ from the release's only in the core period,
833 ps, and what is derived from it: the descriptor budgets (336 ps, 40%),
the verdict budgets (415 ps, 50%) and the one-period bounds. Its patch set
(``grade/1200mhz``) sets that period and those constraints in the design
description, so the testbench runs at 833 ps and reports 600.17 M
descriptors/s. ``make g1200-handoff`` builds it to GDS and views in
``build/g1200``.

Release 1.2 met 943 ps with +37.8 ps at SS, which seemed to leave the grade
about 110 ps short. A trial before any fix (run 21) synthesized revision 2
at 833 ps and placed it on the released floorplan. Five endpoints missed on
placement estimates with ideal clocks, worst the verdict outputs' wire
(-64.5 ps), and after the tree stage's repair every class met, +24.4 ps at
SS at sign-off. ``make g1200-paths`` sorts the grade's placed setup paths by
class. Synthesis and repair stop once they meet the clock they are given, so
the 110 ps was the target, not the logic, and the grade keeps revision 2's
RTL, registers, latency and ``ID``.

Of three clock trees (run 22), only the untimed tree of release 1.2 passes
the clock report and routes. A timed tree gained 19 ps at SS but left the
SRAM clock lead at FF at 15.8 ps, under its 20 ps budget, and holding the
APB ports in layout broke routing. The grade's port registers lie within
13.9 ps of the mean, against release 1.2's 25.1 ps (clock report). The
grade's layout also meets the 1.06 GHz constraints, with +119.8 ps of setup
at SS (run 23).

Every tie cell gives four DRC markers of the stock rule ``LIG.LISD.S.7``.
The cell's LIG pads face LISD shapes 14 nm away, and the kit's deck codes the
rule, which names corners, as a 15 nm spacing between any edges. All four
layouts hold 16 such markers, four at each tie cell. The sign-off samples
DRC windows and judges no stock rule, so it shows them only where a window
covers a tie cell (run 23, finding F3). ``make g1200-tie-cell-drc`` runs the
kit's deck around each tie cell of the grade, and ``make signoff`` runs it
too.

The release run, run 24, signed off the three earlier layouts with the same
DEFs. The grade's sign-off failed only on the bench, coverage, mutants and
gate simulation, all from the locked testbench's mixed run at 833 ps (finding
F4), and 46 of the 47 project checks passed. Release 1.3.1 closes it.

Release 1.2
-----------

.. image:: layout_rev2.png
   :width: 360

The picture is revision 2's full layout (``make rev2-picture``).

Release 1.2 lays out revision 2 in full, from its patched sources, on
release 1.0's floorplan, with the same outline, macro places, pins, pin
order and power grid. The scan chains are reordered by clock leaf after the
clock tree, and hold is repaired after the reorder. The *Specification*,
section Revision 2 laid out in full, gives the four flow settings that apply
to this layout only. ``make rev2-handoff`` builds it, with the scan reorder,
to GDS and views in ``build/rev2``.

The reorder brought the hold buffers from 822 on scan inputs and 1,032 in
all to 47 and 200 (run 19, finding E2). Run 18 took eight tries to reach a
tree that passes the clock report. The tree balanced without timing cost
20.6 ps of setup at SS against revision 1's timed tree, and put the port
registers up to 25.7 ps from the mean (run 22, finding F2).

The release run, run 20, signed off all three layouts with 29, 30 and 29
checks, and all 33 project checks passed.

Release 1.1
-----------

.. image:: layout_drop_red.png
   :width: 360

The picture is the ECO layout with its 49 new cells marked (``make
eco-picture``).

Release 1.1 adds revision 2, with the profile's drop-red bit, made as an ECO on
release 1.0's routed database. ``make eco-handoff`` applies the patches to a
copy of the sources, synthesizes them, runs the ECO stage on the final
database, and builds GDS and views in ``build/eco/drop_red``. The ECO added
49 cells, removed 25 and moved none, and rerouted 618 nets (run 17).

The ECO's patch for the two ``ID`` read bits is the new netlist's read
multiplexer for those bits, 35 gates, because random simulation reaches an
``ID`` read too seldom to trust a smaller patch. The goal of 650 rerouted
nets counts the router's neighbours, which no step holds (run 16).

The testbench cannot see the slot in which a profile write lands, so the
switch of the drop-red bit is checked per write, not at exactly the slot
after the write (finding D1).

The release run, run 17, signed off both revisions with 29 and 30 checks,
and all 19 project checks passed.

Release 1.0
-----------

.. image:: layout.png
   :width: 360

The picture is revision 1's layout (``make backend-picture``).

Release 1.0 is revision 1, which ``make handoff`` builds to GDS and views
in ``build/handoff``. ``make timing-views`` compares the port timing of its
Liberty views with flat timing of the routed netlist at SS, TT and FF (run
14). The release run, run 15, gave SIGNOFF PASS with 29 checks, and all 9
project checks passed.

The worst hold paths at FF have 3.2 ps in hand. The layout keeps a 10 ps
margin over the sign-off, and the two timers read some clock-gate paths up
to 7 ps apart (run 10).

Four mutants of the default draw survive, and they survive in every later
revision and in the grade. Three change no output in any cycle. The fourth
changes ``verdict_data[31]`` only while ``verdict_valid`` is low, where the
data counts for nothing (runs 07, 16 and 25).

The refresh walker's wrap and the tick's wrap take far longer than a bench
run. Unit benches of the slot scheduler and of the meter and counter unit
(``make unit-tests``, in CI) cover them, outside the sign-off's bench (run
09).
