Run 32: revision 4 in metal only on the compact derivative
==========================================================

``make rev4-handoff THREADS=8`` built revision 4 at commits d7ed54c to
a8ae74e into ``build/rev4``, on the routed database of the compact (run 31,
sha256 ``037d6e7a...``). The whole sign-off of ``signoff/tcb_rev4.toml``
ran at 8 threads with ``--record`` on the build of c510900, and the project's
checks ran one by one on the same build. The routed DEF's sha256 is
``7e1d4f2218c69957f3dadda247be951d5b8e328a26b1a93cb8b6b3d92f73df49``; the
later commits change the hold step's report and its reversed mapping, and
the DEF rebuilt the same.

.. code-block:: text

    SIGNOFF PASS tcb_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS    0.037197 ns   u_buckets.u_meter.mantissa_peak[3] to refill_peak_full
    setup/shift/SS   0.080611 ns   apb_paddr[11] to u_host.u_apb.prdata[20]
    hold/func/FF     0.009236 ns   u_classifier.dst_port_1[11] to dst_port_3[11]
    drop/VDD         1.211 %       drop/VSS 1.1757 %
    frozen           ports, pins, pin_order, outline, placement, base_layers, clock_tree, M5-M7, V4-V6: 0 changes
    goals            cells added, removed, moved, resized 0; setup 37.2 ps (>= 15); hold 9.2 ps (>= 3.2); IR 1.211 % (<= 1.5)

The patch
---------

Revision 4's RTL (``eco/status_refused``) was synthesized with the release
settings (12,175 cells), and the functional patch was taken against the
compact's final netlist with revision bits 0 to 2 already on their opposite
ties and the spares left out. A ``STATUS`` read is one address in 4,096, so
without help the simulation saw the change of ``prdata[4]`` too seldom to
mend it and copied 51 gates of its read multiplexer. Two focus groups, a
``STATUS`` read and a starting ``COMMAND`` write, each hold an eighth of the
vectors, drawn in the two slices without bias, and the mending gate may
combine the new register's output with a layout net:

.. code-block:: text

    mend u_host.u_apb.prdata[4]$_SDFF_PP0_ by OR2x2 of its old data and pair net (NOR2x1, _03537_, _09111_)
    end points changed: 1, 0 of them rewired
    registers added: 1  (u_host.u_apb.refused, DFFHQNx1)
    gates copied: 3, mending gates: 1
    nets reused from the layout: _14234_ -> _14166_ (APB reset and no command start)

The first patch had a single focus group of a ``STATUS`` read in a quarter
of the vectors, drawn in the slice whose bits lean to 1. It reused
``_05862_``, the synchronized APB reset alone, as the clear term, since a
starting ``COMMAND`` write almost never occurred in the vectors. The stage
passed it, and the sign-off's ``equiv`` failed (5 of 6 items); the review
found ``STATUS`` at ``0x11`` after a command start on the routed netlist
(*Design review*, row K1). With the second group the patch reuses
``_14166_``, and ``equiv``, ``rtl`` and ``gatesim`` pass.

The five gates were synthesized again onto the spare types, and each cell
took the nearest free spare of its type, the register first:

.. list-table::
   :header-rows: 1

   * - Function
     - Cell of the cone
     - Spare
   * - ``refused`` register
     - ``DFFHQNx1``
     - ``spare_c19_dff_1`` (``SDFHx1``, ``pclk``)
   * - set term: ``apb_penable`` and the error cycle
     - ``AND2`` (``_05_``)
     - ``spare_c16_and_0``
   * - set term with ``apb_psel``
     - ``NAND2`` (``_09_``)
     - ``spare_c16_nand_0``
   * - clear term: APB reset and no command start, inverted
     - ``INV`` (``_08_``)
     - ``spare_c03_inv_1``
   * - next value of the register
     - ``AOI21`` (``_10_``)
     - ``spare_c19_aoi21_0``
   * - old data of ``prdata[4]``, inverted
     - ``INV`` (``_06_``)
     - ``spare_c16_inv_1``
   * - ``prdata[4]``: old data, or ``refused`` in a ``STATUS`` read
     - ``OAI21`` (``_07_``)
     - ``spare_c16_oai21_0``
   * - ``ID`` bits 0, 1 and 2
     - tie swaps
     - ``spare_id_0`` and ``spare_id_1`` (``TIELO``), ``spare_id_2`` (``TIEHI``)

The register took a spare flop of ``pclk`` whose leaf lies within 10 ps at
FF of the registers that it exchanges data with, the nearest of them:

.. code-block:: text

    flop for u_host.u_apb.refused$_DFFE_PP_: spare_c19_dff_1 (nearest within 10 ps), leaf 84.4 ps,
        4 partner registers 86.2 to 89.7 ps
      candidate spare_c18_dff_0: leaf 88.2 ps, spread 2.0 ps, 59.1 um
      candidate spare_c19_dff_1: leaf 84.4 ps, spread 5.3 ps, 20.3 um

The first mapping drew every gate to all pins of the layout nets that it
reads, which put the mending gate in cluster 19, 34 um from ``prdata[4]``
on the shift-mode path from ``presetn``: the stage read -128.1 ps of shift
setup at SS there. Gates are now drawn to the drivers of those nets, a
mending gate to its register's pin, and every gate again once the register
has its flop (row K3). The mending gate stands 3.5 um from ``prdata[4]``.

The hold step
-------------

The estimate of each new hop at FF takes the compact's clock arrivals, the
earliest data arrival at each layout net that the patch reads, each spare
gate's fastest delay, 8 ps of hold uncertainty and an early derate of 0.95:

.. code-block:: text

    hold step: 8 new hops, margin 3.2 ps
      spare_c19_dff_1 -> prdata[4]:     data 31.5 ps, hold 15.3 ps, slack 4.9 ps, entering at _07_/A1
      spare_c19_dff_1 -> spare_c19_dff_1: data 31.5 ps, slack 6.7 ps, entering at _10_/A1
      net net4178 -> spare_c19_dff_1:   slack 13.6 ps, entering at _09_/A
      net net6 -> spare_c19_dff_1:      slack 19.9 ps
      net _09111_ -> prdata[4]:         slack 56.8 ps
      net _09165_ -> prdata[4]:         slack 66.8 ps
      net net4037 -> spare_c19_dff_1:   slack 68.3 ps
      net _14166_ -> spare_c19_dff_1:   slack 82.9 ps
      every new hop keeps 3.2 ps: no delay cell

After routing, the stage reads hold at FF of 51.3 ps at the flop's data pin
and 50.9 ps at ``prdata[4]``, since the estimate leaves the wires out.

``make rev4-hold-reversed`` maps the patch again with the spare flop
farthest in arrival. That is again a flop of cluster 19, since all four
``pclk`` spare flops lie within 5.3 ps of the partners, so the mapping was
also given a 10 ps margin. It puts a cluster's ``HB1xp67`` on the two
short hops and meets hold on both:

.. code-block:: text

    delay cell spare_c16_delay_0 at _07_/A1 for spare_c19_dff_0 -> prdata[4]: 4.9 ps becomes about 14.3 ps, 6.4 um away
    delay cell spare_c19_delay_0 at _10_/A1 for spare_c19_dff_0 -> spare_c19_dff_0: 6.7 ps becomes about 16.0 ps, 3.8 um away

.. list-table::
   :header-rows: 1

   * - Hold at FF after routing
     - Mapping of revision 4
     - Reversed, 10 ps margin
   * - the flop's data pin
     - 51.3 ps
     - 59.9 ps
   * - ``prdata[4]``, worst path
     - 50.9 ps
     - 80.3 ps
   * - shift setup at SS through the changed pins (flow)
     - 36.1 ps
     - 36.1 ps

A first version put the delay cell at the capture pin. On ``prdata[4]`` that
delayed every path into the register and took the shift-mode path from
``apb_paddr`` to -23.1 ps (flow, SS), and the stage stopped. The cell now
goes on the pin where the short hop's data enter the patch.

``make rev4-hold-faults`` maps with a 20 ps margin and no delay cell in
reach, and the step stops with the hop's figure:

.. code-block:: text

    spare_map: hop spare_c19_dff_1 -> u_host.u_apb.prdata\[4\]$_SDFF_PP0_ has 4.9 ps of hold at FF,
        under 20 ps, and no free delay cell lies within 0 um of u_host.u_apb.prdata\[4\]$_SDFF_PP0_

Routing and timing
------------------

The 22 nets whose pins changed were routed below M5 with every other net
held (0 router markers, 0 open nets). Wire by layer of those nets, against
the compact (``make rev4-net-wires``):

.. code-block:: text

    all 22 nets, um    M1 0.0>0.0   M2 33.4>121.7   M3 23.0>211.6   M4 59.3>168.4
                       M5 137.0>137.0   M6 0.4>0.4   M7 0.0>0.0
    net_wires: wire above M4 unchanged

The pin timing of the stage, with the sign-off's constraints and the stage's
own extraction, through the 47 timed pins of the changed nets and over the
whole design, against the same reading of the compact (``make
rev4-start-timing``):

.. list-table::
   :header-rows: 1

   * - Reading (flow)
     - Compact
     - Revision 4
   * - changed pins, worst setup SS func / shift
     - 
     - 4,649.4 / 36.1 ps
   * - changed pins, worst hold FF func / shift
     - 
     - 33.0 / 40.4 ps
   * - design, setup SS func / shift
     - 16.2 / 19.7 ps
     - 16.2 / 19.7 ps
   * - design, hold FF func / shift
     - 10.2 / 11.3 ps
     - 10.2 / 11.3 ps
   * - design, hold SS func
     - 15.5 ps
     - 16.1 ps

Sign-off figures beside the compact's (run 31):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact
     - Revision 4
   * - setup at SS, func and shift
     - +37.2, +80.6 ps
     - +37.2, +80.6 ps
   * - hold at FF
     - +9.2 ps
     - +9.2 ps
   * - static IR drop, VDD
     - 1.21%
     - 1.21%
   * - power on the workload
     - 152.61 mW
     - 152.62 mW
   * - wire length
     - 475,797 um
     - 476,183 um
   * - cells in use
     - 15,737 and 388 spares
     - the same, 7 spares in use
   * - timed end points
     - 19,618
     - 19,622

Masks
-----

``make rev4-layers`` compares every layer of the GDS with the compact's:
only M1 to M4 and V1 to V3 changed, and the held layers M5 to M7 and V4 to
V6 are unchanged, so the revision costs seven masks. Its fault case is
revision 3's (``make rev3-layers-faults``).

.. list-table::
   :header-rows: 1

   * - Layers
     - Changed
   * - base layers, V0
     - no
   * - M1, M2, M3, M4, V1, V2, V3
     - yes
   * - M5, M6, M7, V4, V5, V6
     - no (held)

Checks on revision 4
--------------------

Bench 12 of 12 runs, coverage 531 of 531 lines and 216 of 216 branches,
mutants 29 of 30 and 18 of 20 (the three survivors of revision 3, none
drawn on the new logic), gate simulation 24 of 24, equivalence of the
synthesized netlist with the RTL (``make rev4-equivalence``), and of the
final netlist with both (``equiv``, ``rtl``). The project's checks passed:
model, scan shift (the used flop stays in its ``pclk`` chain), four-state
reset on RTL and netlist, clock report, SLVT share, track table, timing
views (largest gap 0.39% of the period), floorplan, hold buffers, the spare
plan with 7 spares in use and 353 free (39 of 40 spare flops), the layer
comparison, the tie-cell trace (160 markers at 40 tie cells) and the hold
step's fault case.

What was not checked
--------------------

None of the 50 mutants of the sign-off's draw, nor of four more draws with
seeds 2 to 5 outside the sign-off, lands on the refused logic. The bench
was instead run with eight hand-made faults of bit 4 in a scratch copy, and
each failed a run. The four extra draws left 13 survivors in earlier logic,
of which ``offset == 5'd1`` in ``table_done`` was traced in run 31 and
``walker`` bit 9 and ``stage_valid[10]`` are known; the others
(``cmd_start`` and ``cmd_table[1]`` in the dispatch unit, ``refresh_line``'s
reset in the slot unit, ``add_color``, the APB read gate's clock, the reset
synchronizers' test path, and ``meter_read`` in the buckets) were not
traced. The hold estimate leaves out wires and takes clock arrivals at the
clock report's midpoints. The stage's pin timing uses the router's
extraction and joint-input delays, which read shift setup lower than the
sign-off (36.1 ps against 80.6 ps).
