Integration notes
=================

The slice is one hard block, ``tcb``, built on the seven-layer stack (M1 to
M7). A chip places four copies. This document gives what the chip level needs
to place, connect, time and power each copy. The port behavior is in the
interface document, and the structure in the specification.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff``. The views are taken from the final routed database of the
layout flow, after the ECO stage, and are made again whenever the content of
that database, its GDS, the constraints or the hand-off scripts changes.
``LAYOUT_DIR`` names another layout folder and ``HANDOFF_DIR`` another output
folder.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``tcb.gds``
     - the merged layout on M1 to M7, with the kit's cells as instances and
       the SRAM macros as empty references
   * - abstract
     - ``tcb.lef``
     - signal pins on M4 and M5, the supply pins ``VDD`` and ``VSS`` as the
       M7 straps of the outer thirds, and obstructions on M1 to M7 merged
       from the layout's shapes
   * - timing
     - ``tcb_ss.lib``, ``tcb_tt.lib``, ``tcb_ff.lib``
     - one cell ``tcb`` in ``func`` mode, with port checks, clock-to-output
       arcs and the clock tree's insertion range
   * - netlist
     - ``tcb.v``
     - the final netlist without fill and decap cells
   * - parasitics
     - ``tcb_ss.spef``, ``tcb_tt.spef``, ``tcb_ff.spef``
     - the final layout extracted with the kit's rules
   * - constraints
     - ``tcb_func.sdc``, ``tcb_shift.sdc``
     - the block's constraints of each mode as read on the final layout
   * - technology
     - ``tech.lef``
     - the seven-layer technology that the block was built on

The views of release 1.0 are those that ``make handoff`` built in the release
run, run 15 (``runs/15_release_signoff.rst``), from a clean checkout of
commit 598a7d5. Run 14
(``runs/14_timing_views.rst``) built every view above at commit eab914d, from
the RTL, constraints and layout scripts of the sign-off in run 08
(``runs/08_signoff_pass.rst``), and compared the timing views with flat
timing.

Revision 2, the drop-red ECO of release 1.1, has the same views, built by
``make eco-handoff`` into ``build/eco/drop_red/handoff`` from its final
database ``build/eco/drop_red/layout/8_drop_red``. Its outline, pins, pin
order, supply straps and placement of every release 1.0 cell are those of
release 1.0, as the sign-off's ``frozen`` check holds them, so the abstract
places and connects alike. Its netlist and timing views differ by the ECO's
49 cells and 25 removed gates. The views of release 1.1 are those of the
release run, run 17, from a clean checkout of commit 334213e, for both
revisions. ``ID`` bits 7:0 tell software which revision a copy holds.

Release 1.2 adds revision 2 laid out in full: the same function as release
1.1, synthesized from the patched sources and taken through the whole flow
with the scan chains reordered by clock leaf after the clock tree. ``make
rev2-handoff`` builds its views into ``build/rev2/handoff`` from the final
database ``build/rev2/layout/7_eco``. Its die, outline, macro placement, pin
names, pin shapes and pin order are those of release 1.0: ``make
rev2-same-abstract`` compares its abstract with release 1.0's and its layout's
die and 22 macros with release 1.0's layout, and passes, so a chip that placed
release 1.0 or 1.1 takes it unchanged. Its cells, netlist, parasitics, timing
views and clock tree are its own, so the chip level reads all of its views
again. The views of release 1.2 are those of its release run, run 20 of the
run records, from a clean checkout of commit aecfd24, for all three layouts;
its routed DEFs equal those of runs 17 and 19 byte for byte, and the run
record gives their checksums.

Release 1.3 adds the 1.2 GHz grade: revision 2's function, synthesized
against the grade's constraints (``constraints/1200mhz``, core clock 833
ps) and laid out in full like release 1.2's revision 2 layout. ``make
g1200-handoff`` builds its views into ``build/g1200/handoff`` from the final
database ``build/g1200/layout/7_eco``. Its die, outline, macro placement,
pin names, pin shapes and pin order are release 1.0's, as ``make
g1200-same-abstract`` shows, so a chip that placed any earlier release
takes it in the same place. Its cells, netlist, parasitics, timing views,
constraints and clock tree are its own. Its views time the ports against
833 ps, and the chip level must read them at that clock. The views of
release 1.3 were those of its release run, run 24 of the run records, from
a clean checkout of commit 0593fd9.

Release 1.3.1 signs the grade off and changes no layout: its four routed
DEFs equal those of runs 17, 19 and 23 byte for byte. Every layout's timing
views changed, because they are now written with the router's joint inputs
off (below), in 33 to 56 of each view's 934 tables, by up to 13.6 ps, in
port setup and hold checks and the minimum period; no clock-to-output or
clock-tree arc changed (run 26 lists each view). A chip level that read
release 1.3's views reads them again. The views of release 1.3.1 are those
of its release run, run 26 of the run records, from a clean checkout of
commit 3ae082f, for all four layouts.

Release 1.4 adds two layouts of the grade's clock and outline. The
spare-cell base (``make base-handoff``, ``build/base``) has revision 2's
function and ``ID``, the grade's constraints at 833 ps, and 18 clusters of
spare cells and a tie cell of each polarity for every revision bit, so that a
later change can be made in metal and vias alone (*Specification*, section
Spare-cell base). Revision 3 (``make rev3-handoff``, ``build/rev3``) is such
a change on the base's routed database: profile bit 10 keeps a yellow EF
descriptor (*Interface*, section Revision 3) and ``ID`` reads 3. It uses 17
spares and the opposite tie of revision bit 0, and adds, removes, moves and
resizes no cell. Its GDS differs from the base's on M1 to M4 and V1 to V3
only, so a chip team that has taped out the base makes revision 3 with those
seven masks and keeps every base layer, V0, M5 to M7 and V4 to V6 (run 28).
Both have release 1.0's die, outline, macro places, pins and pin order, and
their views time the ports against 833 ps. The views of release 1.4 are those of
its release run, run 29 of the run records, from a clean checkout of commit
68b6a7c, for all six layouts; those of the four earlier layouts are
unchanged.

Release 1.5 adds the compact derivative (``make compact-handoff``,
``build/compact``): revision 3's function and ``ID``, the grade's
constraints at 833 ps, and an outline of its own, so a chip places it anew.
Its die is 247.482 x 177.120 um and its core 245.322 x 174.960 um from
(1.080, 1.080) um. Its abstract (``tcb.lef``) has the same pin names, layers
and edges as every release, with the descriptor pins on M4 of the west edge
and the verdict pins on M4 of the east edge, each group in the middle half
of the 177.12 um edge: the 98 descriptor pins 0.913 um apart on
average (19 or 20 M4 tracks) and the 34 verdict pins 2.68 um apart. The south pins keep their
order, spread over the compact's thirds. The supply pins are the M7 straps
of the outer thirds, nine pairs in the east third and eight in the west
(*Design review*, row J4), and the reserved band runs from x = 82.494 to
164.988 um. Its views time the ports against 833 ps. It holds 360 spare
cells, two of its clusters on ``pclk``, for later metal-only changes. The
views of release 1.5 are those of its release run, run 31 of the run
records, from a clean checkout of commit 4a2a06f, for all seven layouts;
those of the six earlier layouts are unchanged.

Release 1.6 adds revision 4 (``make rev4-handoff``, ``build/rev4``), a
metal-only change of the compact's routed database: ``STATUS`` bit 4,
``refused``, and ``ID`` revision 4 (*Interface*, section Revision 4). It
uses seven of the compact's spares and the opposite ties of revision bits 0
to 2, and adds, removes, moves and resizes no cell. Its GDS differs from the
compact's on M1 to M4 and V1 to V3 only, so a chip team that has taped out
the compact makes revision 4 with those seven masks and keeps every base
layer, V0, M5 to M7 and V4 to V6 (run 32). Its die, outline, pins, pin order,
abstract and port timing are the compact's; its views time the ports
against 833 ps. The views of release 1.6 are those of its release run, run
33 of the run records, from a clean checkout of commit 1a59070, for all
eight layouts; those of the seven earlier layouts are unchanged.

Software on a chip whose interconnect drops ``apb_pslverr`` sees a refused
``COMMAND`` write or an access to an undefined address only through
``refused``. The bit stays set until the next command starts or the APB
reset, so software reads ``STATUS`` after a ``COMMAND`` write, and a set
``refused`` with ``busy`` clear says that the write started nothing. Bits 3:0
keep their meaning, and revisions 1 to 3 read zero in bit 4.

Which layout to take, for each bin:

.. list-table::
   :header-rows: 1

   * - Bin and function
     - Layout
     - Views
   * - 1.2 GHz, drop-red and yellow-pass bits and the refused bit,
       smallest die
     - revision 4 (release 1.6), a metal change of the compact derivative,
       43,834 um2
     - ``build/rev4/handoff``
   * - 1.2 GHz, drop-red and yellow-pass bits, smallest die, new
       floorplan at the chip level
     - the compact derivative (release 1.5), 43,834 um2
     - ``build/compact/handoff``
   * - 1.2 GHz, drop-red and yellow-pass bits
     - revision 3 (release 1.4), a metal change of the spare-cell base
     - ``build/rev3/handoff``
   * - 1.2 GHz, drop-red bit, with spares for later metal changes
     - the spare-cell base (release 1.4)
     - ``build/base/handoff``
   * - 1.2 GHz, drop-red bit
     - the grade (release 1.3, signed off in 1.3.1)
     - ``build/g1200/handoff``
   * - 1.06 GHz, drop-red bit, new floorplan work at the chip level
     - revision 2 in full (release 1.2); 200 hold buffers in place of
       1,032, and more hold slack at FF than the ECO layout (run 19)
     - ``build/rev2/handoff``
   * - 1.06 GHz, drop-red bit, timing closed on release 1.0's views
     - the ECO layout (release 1.1), a metal and cell change of release 1.0
     - ``build/eco/drop_red/handoff``
   * - 1.06 GHz, no drop-red bit
     - revision 1 (release 1.0)
     - ``build/handoff``

The grade also meets the 1.06 GHz constraints, with +119.8 ps of setup at
SS (run 23), so a chip may run it at either clock, but its views are written
at 833 ps.
``ID`` reads 2 in every revision 2 layout, the grade's and the spare-cell
base's included, 3 in revision 3 and the compact, and 4 in revision 4; the
bin is the clock that the chip supplies.

The layout blocks M7 over the middle third so that the router keeps out of
the reserved band. The abstract is written without that blockage, because the
chip level must see the band as free. ``flow/check_abstract.py`` then reads
the abstract, and ``make handoff`` fails if any shape of the block lies on M7
over the band, if a supply pin has a shape off M7, or if any shape lies on a
layer that the seven-layer stack does not have. An abstract written with the
blockage kept fails this check, and ``make handoff-faults`` shows that one
added obstruction in the band fails it too.

Each Liberty file is written in a session that loads only its own corner, so
that no view takes the clock-to-output delay of another corner. The model is
made from the functional constraints without their driving cells, because a
driver on the clock port would be counted into every arc. The setup and hold
checks of the input ports hold the block's derated paths, but the
clock-to-output arcs carry no derate, so the chip level must apply its own 5%
(0.95 early, 1.05 late) to them. The router's timer, which writes the views,
takes the inputs of a gate that carry one signal as switching together and
adds a delay for it; the sign-off's timer and OpenSTA take them one by one,
so the views are written with that model off. With the chip level's derate,
the views of release 1.3.1 give the slack of flat timing on the routed
netlist within 0.08% to 0.25% of the clock period at SS, TT and FF (run 26).
Release 1.3's views, written with the joint inputs on, were pessimistic on
``verdict_ready`` by 4.0 to 8.2 ps in setup (0.56% to 0.99% of the period;
runs 15 and 23), which runs 14 and 25 traced to one ``AO33x2`` whose two
inputs hang on one net. Without the derate, the register-to-port paths read
up to 31 ps more slack than flat timing at SS. ``make timing-views`` makes
this comparison again on the current layout.

The model leaves out the exceptions given with ``-to``, which in ``func``
mode are the exceptions between ``clk`` and ``pclk`` inside the block and the
bound on ``scan_out``. The scan ports have no arcs in ``func`` mode, so shift
timing at the chip level uses the netlist, the parasitics and
``tcb_shift.sdc``.

The kit has one set of extraction rules, so the three parasitic files hold
the same extraction. The port delays of the constraint files refer to the
register nearest the mean clock arrival at all three corners
(``-reference_pin``), and the driving cells are named without their library,
so both files read at every corner.

Other hand-off items
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Made again by
   * - reduced technology
     - ``flow/tech/seven_layer.py``
     - ``make platform``, which writes ``build/platform/asap7_7m/tech.lef``
       and the KLayout set-up
   * - west and east pin order
     - *Pin order* below, placed by ``flow/pins.tcl``
     - ``make floorplan``, with the coordinates in
       ``build/layout/1_floorplan.def``, and ``make check-floorplan``
   * - M6 and M7 track table
     - ``runs/track_table.rst``
     - ``make track-table``, on the final routed layout

The technology script builds the seven-layer LEF at build time from the
installed kit's, without M8, M9, V7, V8 and V9 and nothing else. The chip
level uses the same script, so the stock decks apply to both. The track
table in the repository was measured on the released layout in run 15.

Pin order
---------

The descriptor pins lie on the west edge on M4 and the verdict pins on the
east edge on M4, each group spread over the middle of its edge in bit order,
which is the order in which the parser's and the traffic manager's pins abut.
Each group spans the middle half of its edge, from a quarter to three
quarters of the height, with the handshake pins first:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order from south to north, or from west to east
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to ``desc_data[95]``
   * - east
     - ``verdict_valid``, ``verdict_ready``, ``verdict_data[0]`` to
       ``verdict_data[31]``
   * - south, west third
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
   * - south, middle third
     - ``scan_in[6]``, ``scan_in[7]``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``,
       ``presetn``, ``pclk``, then ``test_mode``, ``scan_en``, ``clk``,
       ``rst_n`` at the center, then ``apb_prdata[0..31]``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out[6]``, ``scan_out[7]``
   * - south, east third
     - ``scan_in[4]``, ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``

The west and east pins are on M4 and the south pins on M5. The exact
coordinates are in the abstract and in the placed DEF. The floorplan check
holds every pin to its edge, layer and order, and passed on the layout of
run 15.

Reserved band
-------------

The chip level owns the M7 tracks over the middle third of the block's width
(x from W/3 to 2W/3, 88.092 to 176.184 um in run 15, and 82.494 to
164.988 um in the compact) for the slice-to-slice
statistics bus. The block has no pin, wire or strap on M7 there. The layout
database keeps a routing blockage over the band, which the abstract and the
GDS do not carry, so the band is free for the chip level.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide, a
pair every 10.8 um in the outer thirds (the abstract of run 15). The
innermost pair of each side stands against the reserved band. The chip level joins them from above or
from the side on M7 outside the band.

Drops of the levels add, so the static drop budget of 3% (21 mV at 0.7 V)
per rail is shared. The block takes 1.5% (10.5 mV) from its M7 straps to its
cells, and the chip's grid down to the straps keeps the other 1.5%
(10.5 mV). The sign-off reads 1.22% (8.53 mV) per rail in the block with
ideal supplies at the M7 straps (run 15, and 1.21% on the grid's first layout
in run 12), an estimate that rests on the SRAMs' stated power. The block
draws 135 mW on the workload (run 15), 193 mA per rail. The 1.2 GHz grade
reads 1.34% (9.36 mV) and draws 153 mW on the workload at 833 ps (run 23),
219 mA per rail.

Clocks and resets
-----------------

``clk`` (0.943 ns, or 0.833 ns for the 1.2 GHz grade) and ``pclk`` (10 ns)
are asynchronous and enter on the
south edge. Both resets are asserted asynchronously and released inside the
block by its own synchronizers, so the chip level needs only to hold each
reset low for its minimum length with both clocks running: 50 ns (five
``pclk`` periods) for ``rst_n`` and 30 ns (three ``pclk`` periods) for
``presetn``. The lengths follow from the synchronizers that each reset must
clear, as the specification derives them.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver and load
   * - ``desc_*``
     - ``clk``
     - 0.38 ns (grade: 0.336 ns)
     - 0.38 ns (grade: 0.336 ns)
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``verdict_*``
     - ``clk``
     - 0.47 ns (grade: 0.415 ns)
     - 0.47 ns (grade: 0.415 ns)
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - ``scan_in*``, ``scan_out*``
     - tester, ``shift`` mode
     - 4.5 ns
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_L``, 10 fF

Port delays count from the mean clock arrival at the block's registers. The
constraints name the register nearest that mean (``-reference_pin``), and the
chip level must time the views' ports against a clock that arrives at that
register's time after the clock pin. Run 15 measured it:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early and late
     - ``pclk``, early and late
   * - SS
     - 259.9 ps, 303.5 ps
     - 137.3 ps, 161.5 ps
   * - TT
     - 194.9 ps, 226.0 ps
     - 104.4 ps, 121.8 ps
   * - FF
     - 157.7 ps, 181.9 ps
     - 86.6 ps, 100.5 ps

The grade's reference registers, from its views (run 23):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early and late
     - ``pclk``, early and late
   * - SS
     - 276.3 ps, 321.4 ps
     - 162.1 ps, 187.2 ps
   * - TT
     - 212.1 ps, 245.0 ps
     - 121.9 ps, 140.3 ps
   * - FF
     - 176.2 ps, 202.4 ps
     - 100.3 ps, 114.8 ps

The late figure serves setup and the early one hold. The parser abuts the
west edge, and the traffic manager lies across the spine from the east edge,
which its larger budget covers.

Test
----

In ``shift`` mode both clocks come from the tester at 10 ns, and ``scan_en``
and ``test_mode`` are high. Each chain is clocked by one of them, and the
chains of a clock are balanced. The longest chain takes 502 shift cycles
(runs 13 and 15), so one pattern loads in 5.02 us.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Ports on the south edge
   * - 0 to 3
     - ``clk``
     - 501 (chain 0) or 502
     - west third
   * - 4, 5
     - ``clk``
     - 502
     - east third
   * - 6, 7
     - ``pclk``
     - 286
     - middle third, with the APB group

In revision 2 chains 0 to 4 hold 503 flops and chain 5 502, so a pattern
takes 503 shift cycles (5.03 us); the ``pclk`` chains are unchanged
(run 16).

In release 1.2's revision 2 layout chain 0 holds 502 flops and chains 1 to 5
hold 503, the ``pclk`` chains 286, on the same ports. The order within each
chain is that of the reorder, from the latest clock leaf to the earliest, so
a tester reads it from ``build/rev2/checks/scan/chains.txt``, which the
scan-shift check writes from the final layout (runs 18 and 19).

In the spare-cell base and revision 3 the ``clk`` chains also hold the 36
spare flops, so chain 0 holds 508 flops and chains 1 to 5 hold 509, a
pattern takes 509 shift cycles (5.09 us), and the ``pclk`` chains keep 286
(run 27). Revision 3's six new registers are spare flops in those chains,
so its chain order is the base's; ``build/base/checks/scan/chains.txt``
and ``build/rev3/checks/scan/chains.txt`` give it.

The scan-shift check of ``make signoff`` writes each chain's order and
polarity to ``build/checks/scan/chains.txt``, for release 1.1's revision 2
to ``build/eco/drop_red/checks/scan/chains.txt``, and for release 1.2's to
``build/rev2/checks/scan/chains.txt``. ASAP7's scan flops have only an
inverted output, so a chain may come out inverted at its ``scan_out``.

Estimates
---------

The SRAMs have a typical view only and no power model. The constraints derate
their delays by 10% in place of 5%, and the power figures use the stated 4 mW
per 256x128, 2.5 mW per 256x64 or 64x256 and 1.5 mW per smaller macro. The
following figures rest on them and are estimates:

- the block's static IR drop and the share of the 3% budget that it leaves
  to the chip level (*Power*)
- the block's power of 135.3 mW at TT on the workload, of which 129.0 mW is
  the SRAMs' (run 15)
- every internal path that starts or ends at an SRAM, which the sign-off
  times in the block (run 15)

No port path that run 14 compared passes through an SRAM, so the port arcs
of the timing views do not rest on the SRAMs' views.
