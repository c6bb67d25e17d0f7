Run 30: the compact derivative
==============================

``make compact-handoff THREADS=8`` built the compact derivative at commits
7e99a8c to e38cd01 into ``build/compact``: revision 3's synthesized netlist
(``build/rev3/synth``, 12,160 cells), laid out with the grade's four flow
settings and ``COMPACT=1 SPARE_CELLS=1 SPARE_PCLK=1 SPARE_REGIONS=1
TREE_BUFFER_DISTANCE=40``. The floorplan derived its outline at 55% and
``make compact-freeze-outline`` kept it in ``flow/outline_compact.tcl``
once the floorplan had been judged at placement and global route. The whole
sign-off of ``signoff/tcb_compact.toml`` ran at 8 threads with ``--record``.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS tcb_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12160 die_area_um2=43834
      core_area_um2=42922 cell_area_um2=2580.1 wire_length_um=4.758e+05 power_mw=152.61 period_ns=0.833
      setup_slack_ns=0.037189 hold_slack_ns=0.009241 timed_endpoints=19618 exceptions=16

The goals hold: die area at most 44,000 um2 (43,834), setup at least 15 ps
at SS (37.2 ps), hold at least 3.2 ps at FF (9.2 ps) and an IR drop of at
most 1.5% (1.21%). Bench 16 of 16, coverage, mutants and gate simulation ran
at 833 ps. The equivalence checker proved revision 3's synthesized netlist,
which the compact lays out, equal to revision 3's RTL (``make
compact-equivalence``).

The plan and its attempts
-------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - profile tables in the middle third, 4 um rows at both core edges,
       one ``pclk`` cluster at the APB engine's centre
     - placement: verdict ports -46.3 ps and SRAM write -42.9 ps, repaired
       by the tree stage; sign-off setup +34.9 ps; an APB register 85.4 um
       from the ``pclk`` spare flops
   * - 2
     - two ``pclk`` clusters by halves of the APB registers, outline
       re-derived with 20 clusters (247.482 um wide)
     - a gather read register 50.5 um from a spare flop: the reach clusters
       aimed into the gather channels were pushed out of their regions
   * - 3
     - clusters that stand in a gather channel join its region
     - reach 49.7 um; the review found register skew 41.7 ps at SS (J2), the
       edge rows full of read-select gates (J3) and shift setup -24.1 ps in
       the flow (J1)
   * - 4
     - outer meter columns a halo from the core edges, gather channels
       22.2 um
     - skew 27.1, 22.6 and 21.3 ps; shift +59.7 ps in the flow; but an APB
       register 72.6 um from a ``pclk`` spare flop
   * - 5
     - ``pclk`` clusters by reach: the first at the APB registers' centre,
       the second at the APB register farthest from it
     - reach 36.8 um; skew 41.3 ps at FF, with the last leaves fed over
       77 um from a buffer between the profile tables and the templates
       (input edge 105.8 ps at SS)
   * - 6
     - tree wires held to 40 um (``TREE_BUFFER_DISTANCE=40``)
     - skew 30.1, 24.7 and 22.5 ps, slowest tree edge 55.5 ps: the layout
       signed off here

At placement the final plan reads every class but one with slack, on the
placement estimate with ideal clocks (``make compact-paths``):

.. code-block:: text

    class                                          worst ps  failing under 50 ps
    descriptor inputs                                 -72.7        3          3
    meter bank select and gather                       22.4        0          1
    meter: scale (cycle 2)                             29.0        0         21
    verdict ports                                      32.5        0          9
    meter: multiply and refill (cycle 3)               34.3        0          2
    meter loop (cycles 4 and 5)                        53.2        0          0

The three descriptor bits cross the west meter columns on M5 and M6 to
their registers near W/3, and the tree stage's repair buffers them, as it
did the grade's verdict ports at placement (run 21). Global route ended with
6 tracks of overflow on 6 edges after its first passes and none in the final
congestion report (M4 19.7%, the fullest layer). The picture is
``doc/layout_compact.png``, with the spare cells marked.

.. image:: ../doc/congestion_compact.png
   :width: 495

The congestion map of the global route (``make compact-congestion-map``,
grey over the macros, whose lower layers it counts as full) has 4.6% of the
area outside the macros at 90% or more of its tracks. Those spots lie at the
south-east corner of template 1, where the comparator strip meets the BA
map and the rewrite table, and along the south edge under the counter
columns, where 0.5 um of rows are left; the gather channels and the outer
thirds stay under 40%. None overflowed.

The compact beside the base
---------------------------

Sign-off figures of the compact (this run) and of the spare-cell base (run
27), both at 833 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - Die, core
     - 264.276 x 189.270 um, 50,020 and 49,045 um2
     - 247.482 x 177.120 um, 43,834 and 42,922 um2
   * - Utilization at the floorplan, and of the final cells, taps and macros
     - 48.03%, 49.35%
     - 55.00%, 56.25%
   * - Global-route overflow, final
     - 0
     - 0
   * - Wire length, M2 to M7
     - 25.5, 63.5, 73.4, 142.6, 125.8, 47.2 mm (478.0)
     - 28.0, 67.8, 79.2, 151.1, 107.4, 42.4 mm (475.8)
   * - Setup at SS, TT and FF, func
     - +52.0, +159.0, +199.7 ps
     - +37.2, +156.3, +202.3 ps
   * - Setup at SS, TT and FF, shift
     - +80.2, +298.4, +420.8 ps
     - +80.6, +300.9, +426.7 ps
   * - Hold at SS, TT and FF, func
     - +20.2, +15.2, +7.8 ps
     - +20.0, +15.2, +9.2 ps
   * - Hold at SS, TT and FF, shift
     - +20.8, +17.2, +8.2 ps
     - +28.0, +16.7, +9.2 ps
   * - Cells (function and spares)
     - 15,694 and 350
     - 15,737 and 388
   * - Buffers, inverters and delay cells of the function
     - 1,674, 4,554, 217
     - 1,777, 4,403, 192
   * - Hold buffers, scan inputs and all
     - 51, 246
     - 37, 226
   * - Power at TT on the workload
     - 152.57 mW
     - 152.61 mW
   * - Static IR drop, VDD and VSS
     - 1.44%, 1.45%
     - 1.21%, 1.18%, worst at template 0 (x 120.9, y 152.5 um)
   * - Register insertion, mean at SS
     - 277.4 ps
     - 284.3 ps
   * - Clock skew at SS, TT and FF (clock report)
     - 36.0, 29.7, 26.0 ps
     - 30.1, 24.7, 22.5 ps
   * - Port registers from the mean, SS
     - 14.0 ps
     - 17.8 ps
   * - M6 grid and signal tracks, whole block
     - 33.3%, 16.1%
     - 33.3%, 15.8%
   * - M7 grid and signal tracks, whole block
     - 8.4%, 6.1%
     - 9.3%, 6.3%

The compact's IR drop is lower than the base's although its middle third
draws more, because the hot spot of the base lay over the rewrite table, at
the end of the longer M6 span, and the compact's lies over template 0, near
the innermost west M7 pair. The M7 grid takes 9.3% because the east third
holds nine pairs (design review, row J4).

Spare plan
----------

.. code-block:: text

    spare clusters 20 (plan 20), spare cells 360, spare ties 20, opposite revision ties 8
    function cells 15737, 2532.9 um2; spare cells 388, 47.3 um2 (2.47 % of the function's cells); die 43834 um2
    largest distance from a classifier-to-verdict register to a spare flop 38.9 um (u_transit.handle_stage\[28\]$_DFF_P_)
    largest distance from any register to a spare flop 41.4 um (u_input.input_data\[5\]$_DFF_P_), bound 50 um
    pclk spare flops 4, largest distance from an APB register 36.8 um (u_host.u_apb.prdata\[4\]$_SDFF_PP0_)
    PASS

``make compact-spares-faults`` runs the check on the base's layout, which
has no ``pclk`` cluster, and it fails with ``18 spare clusters, the plan has
20``. ``make compact-spare-clock-faults`` moves the first register of
revision 3's patch onto ``pclk`` and maps it onto the base, whose spare
flops are all on ``clk``, and the mapping stops:

.. code-block:: text

    spare_map: register u_classifier.out_yellow_pass$_DFF_P_ is clocked by layout net pclk; the free spare flops are on clk

The four ``pclk`` spare flops are in the ``pclk`` chains, whose scan shift
passed with every other chain. The tie cells' LIG.LISD.S.7 markers (``make
compact-tie-cell-drc``):

.. code-block:: text

    160 markers of LIG.LISD.S.7 within 1.5 um of 40 tie cells

The 40 are the function's 4, the 20 cluster ties, the 8 revision ties and
their 8 opposites.

The project's checks
--------------------

Every check of the base passed on the compact: the floorplan check at 55%
and aspect 1.4 with the compact's macro plan, pin order and band, the track
table, the clock report (skew, port registers, SRAM leads and slews at each
corner and mode), the SLVT share, the hold-buffer bars, scan shift through
the eight chains, the four-state reset on RTL and netlist, the spare plan,
the timing views against flat timing, and the abstract's own check of its
pins, band and straps. The comparison with release 1.0's abstract does not
apply to a new outline.

What was not checked
--------------------

Some checks of attempt 6 ran at 4 threads, and since the thread count is
among each stage's hashed settings, they rebuilt the layout from the
floorplan while the sign-off above ran. The rebuilt routed DEF is byte for
byte the one that an 8-thread build gives (sha256 ``037d6e7a...``), so every
figure above is of one layout. The release run (run 31) builds and checks
the compact again at 8 threads in one sequence. The stages repair only the functional
constraints, and shift mode is read, not repaired. The SRAM figures remain
estimates, and no crosstalk check ran.
