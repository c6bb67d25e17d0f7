Run 28: revision 3 in metal only on the spare-cell base
=======================================================

``make rev3-handoff THREADS=8`` built revision 3 at commits 290ee00 to
68b6a7c into ``build/rev3``, on the routed database of run 27's base
(sha256 ``7681ef39...``). The whole sign-off of ``signoff/tcb_rev3.toml``
ran at 8 threads with ``--record``, and the project's checks ran one by one
on the same build. The routed DEF's sha256 is
``fd6e00e06bc97c0746f3cef64a917775c1228034dd60cd009ac250ab059e51ca``.

The patch
---------

Revision 3's RTL (``eco/ef_yellow``) was synthesized with the release
settings, and the functional patch was taken against the base's final
netlist, in which revision bit 0 already stands on its opposite tie and the
spares are left out:

.. code-block:: text

    substitute layout net _07330_ by new net _07238_ (4 gates), mending 17 end points
    end points changed: 17, 0 of them rewired
    registers added: 6
    gates copied: 11, mending gates: 0

The 17 end points are the drop bit of the 16 verdict FIFO entries and of the
verdict register. The 11 gates (AO21, AO32, INV, OAI22) were synthesized
again onto the spare types alone, which gave 11 spare gates, and each gate
and register took the nearest free spare of its type:

.. code-block:: text

    revision ties changed: 1
      bit 0: u_host.u_apb.g_revision\[0\].u_bit.low.u_tie -> spare_id_0 on net _09120_
    spares used: 17
    by type: AND2x2 1, AO22x1 2, INVx1 2, NAND2x1 1, NOR2x1 1, OAI22x1 4, SDFHx1 6
    spares left free: 307

The six registers of bit 10 are spare scan flops of clusters 01, 03 and 15
and keep their places in the ``clk`` chains, so no flop of the revision is
outside a chain.

Routing below M5
----------------

Three ways of routing the changed nets were tried. Each kept every cell
and its place.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - the router on the whole database, changed nets rerouted on M2 to M4
     - clean (0 markers), but the 11 changed nets that had wiring on M5 to
       M7 lost it: the sign-off's ``frozen`` failed on ``layer/M5`` (11
       changes), M6 (6), M7 (1), V4 (11), V5 (6) and V6 (1)
   * - the same with the changed nets free on every layer
     - 27 nets changed on the held layers
   * - a scratch session from the patched DEF that holds every other net as
       special wiring, keeps each changed net's wiring above M4 and reroutes
       only the lower pieces that a pin change touches, ending on the held
       vias' landings, then splices them into the patched DEF
       (``flow/eco_route.tcl``, ``flow/eco_splice.py``)
     - 0 router markers, 0 open changed nets, 14 s; held layers unchanged

The 43 changed nets are the 18 existing nets that the patch reads or whose
loads it takes, the 11 new nets between spares, the six scan-chain links of
the spare flops, the six cluster tie nets and the two nets of the swapped
revision ties. The 42 that carry wire were routed:

.. code-block:: text

    eco_route: 18303 nets held, 42 routes, 0 held branches that no pin uses
    eco_route: 0 router markers, 0 open changed nets
    eco: SS setup wns 29.4 tns 0.0 hold wns 17.5 tns 0.0
    eco: FF setup wns 203.0 tns 0.0 hold wns 1.3 tns 0.0
    eco: changed flop pins, worst setup 312.0 ps at spare_c15_dff_0/D, worst hold 11.1 ps at spare_c01_dff_0/D

The stage's own checks were seen to fail on bad inputs. The timing
session, given constraints with 200 ps of hold uncertainty in a scratch
folder, stopped with ``eco: changed flop pins, ... worst hold -170.9 ps at
spare_c01_dff_0/D`` and ``eco: timing missed at a changed flop pin``. The
routing session's check that every changed net is in one piece stopped on
a deliberately broken splice during its development on a synthetic change
of the grade's layout (0 markers and 0 opens on two such changes of 44 and
68 nets otherwise).

Masks
-----

``make rev3-layers`` compares every layer and datatype of the two GDS files
(the base's and revision 3's), with M5 to M7 and V4 to V6 held. Only these
layers changed; every other layer of either file, the cells' layers, V0,
the pins and the labels included, is unchanged:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in the base
     - Shapes in revision 3
     - Only in the base
     - Only in revision 3
   * - M1
     - 565,217
     - 565,226
     - 81
     - 90
   * - V1
     - 2,425,722
     - 2,425,731
     - 81
     - 90
   * - M2
     - 270,476
     - 270,866
     - 301
     - 689
   * - V2
     - 170,230
     - 170,485
     - 82
     - 337
   * - M3
     - 279,349
     - 280,138
     - 196
     - 985
   * - V3
     - 103,548
     - 103,816
     - 24
     - 292
   * - M4
     - 206,060
     - 206,473
     - 45
     - 458

So revision 3 costs the masks of M1 to M4 and V1 to V3. ``make rev3-layers-faults`` runs the
same comparison between the base and the grade, and it fails on every held
layer.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS tcb_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12160 die_area_um2=50020
      core_area_um2=49045 cell_area_um2=2575.9 wire_length_um=4.7921e+05 power_mw=152.59 period_ns=0.833
      setup_slack_ns=0.052192 hold_slack_ns=0.007628 timed_endpoints=19588 exceptions=16
    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42

``frozen`` passed all 13 items: ports, pins, pin order, outline, placement,
base layers, clock tree, and M5 to M7 with V4 to V6. The equivalence check
proved the routed netlist equal to revision 3's synthesized one (3,607 of
3,607 registers), and the RTL check proved 3,572 registers' next states
and rested the rest on random runs. Bench 16 of 16, coverage 100% of lines
(524) and branches (212), gate simulation 24 of 24, mutants 29 of 30 and
18 of 20. The three survivors are run 07's ``u_bamap.phb`` bit, run 25's
``u_verdict.expedited`` condition and run 07's ``u_slots.command_waiting``,
none on the new logic; both mutants drawn on the new logic were caught.

Revision 3 beside the base, sign-off figures (runs 27 and 28):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision 3
   * - Setup at SS, func and shift
     - +52.0, +80.2 ps
     - +52.2, +80.1 ps
   * - Hold at SS, TT and FF, func
     - +20.2, +15.2, +7.8 ps
     - +22.4, +15.0, +7.6 ps
   * - Hold at FF, shift
     - +8.2 ps
     - +8.2 ps
   * - Cell area
     - 2,575.9 um2
     - 2,575.9 um2
   * - Power at TT on the workload
     - 152.57 mW
     - 152.59 mW
   * - Static IR drop, VSS
     - 1.45%
     - 1.45%

The project's checks of a layout all passed on revision 3: model, scan
shift through the eight chains with the six new registers in them, the
four-state reset on RTL and netlist, clock report, SLVT share, track table,
floorplan, hold buffers, the spare plan with 17 spares in use, the layer
comparison and its fault case.
What was not checked
--------------------

Two more mutant draws on revision 3's RTL, with seeds 2 and 3 in a
scratch configuration outside the sign-off, caught 29 of 30 and 28 of 30.
Their six survivors lie in revision 2's logic, none on bit 10:
``cmd_start`` stuck at 0 and ``offset == 5'd1`` inverted in
``table_done`` of the dispatch unit, a lost reset of ``refresh_line`` in
the slot unit, ``add_color`` inverted in the verdict, the clock of the APB
read gate inverted, and walker bit 9 (known from run 07). They were not
traced, and no test was added for them; the ``table_done`` one may show a
gap in the bench.

Hold on a new path is read by the stage and stops it on a miss, but the
stage cannot yet mend one with a cluster's delay cell (design review, row
H2). A later revision made on revision 3's database is not supported by
the mapping script (row H3). No spare flop is on ``pclk`` (row H4).
