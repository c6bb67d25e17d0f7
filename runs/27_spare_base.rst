Run 27: the spare-cell base of the 1.2 GHz grade
================================================

``make base-handoff THREADS=8`` built the base at commits 42a6091 to 58b6f61
into ``build/base``: the grade's sources with ``grade/spare_base`` (the
revision bits on tie cells of their own), synthesized at 833 ps (12,141
cells, as the grade), then the grade's flow with ``SPARE_CELLS = 1``. The
whole sign-off of ``signoff/tcb_spare_base.toml`` ran at 8 threads with
``--record``, and the project's checks ran one by one on the same build.
The routed DEF's sha256 is ``7681ef399c9a163b0d70ffe1e6110c3aba262e5f44408c3f0d09614504fa9e7a``,
the layout that runs 28 and 29 start from.

Sign-off
--------

.. code-block:: text

    SIGNOFF PASS tcb_spare_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13 synth_cells=12141 die_area_um2=50020
      core_area_um2=49045 cell_area_um2=2575.9 wire_length_um=4.7798e+05 power_mw=152.57 period_ns=0.833
      setup_slack_ns=0.051958 hold_slack_ns=0.007791 timed_endpoints=19577 exceptions=16

The goals hold: setup at least 15 ps at SS (52.0 ps) and hold at least
3.2 ps at FF (7.8 ps). Every project check of the grade passed on the base:
model, scan shift through all eight chains, four-state reset on the RTL and
the netlist, clock report, SLVT share, track table, timing views, floorplan,
hold buffers, the spare plan and its fault case. The base's synthesized
netlist is equivalent to revision 2's RTL (the equivalence checker's
verdict ``EQUIVALENT (exit 0)``, with the 22 SRAMs compared at their pins),
and the sign-off's ``equiv`` and ``rtl`` passed against the base's own RTL.

Spare plan
----------

.. code-block:: text

    spare clusters 18 (plan 18), spare cells 324, spare ties 18, opposite revision ties 8
    function cells 15694, 2533.3 um2; spare cells 350, 42.6 um2 (2.23 % of the function's cells); die 50020 um2
    largest distance from a classifier-to-verdict register to a spare flop 47.2 um (u_transit.handle_stage\[40\]$_DFF_P_)
    largest distance from any register to a spare flop 47.4 um (u_input.input_data\[7\]$_DFF_P_), bound 50 um
    PASS

The spare cells are the 324 cluster cells, the 18 cluster ties and the 8
opposite revision ties. Each opposite tie drives an unloaded net of its own,
since the sign-off counts cells by their connections: before that change
revision 3's sign-off counted the revision tie that it swapped as one cell
removed and one added, although no cell moved (run 28). The change left
every timing and size figure of the base as it was. ``make base-spares-faults`` runs the same check on
the grade's layout, which has no spares, and it fails with ``0 spare
clusters, the plan has 18``.

Three placements of the clusters were tried on the way:

* Clusters made after the timing-driven placement, with the first 14 by
  density and 4 at the classifier-to-verdict registers farthest from any
  cluster, reached every such register within 18 um, but the cells
  that they pushed aside took shift-mode setup on the APB read path to
  -100.0 ps in the flow, which no repair stage sees.
* The same clusters made after the first placement and held during the
  timing-driven one left shift setup at +20.6 ps (flow), but the transit
  input stage's registers lay 43 um from a spare flop, and the design
  review (row H1) found the gather channels' registers 48 to 78 um away,
  and the spare flops outside the scan chains (row H5).
* The layout above: spare flops are scan flops made ahead of the stitch,
  and the last six clusters go to the register farthest from any cluster,
  whatever its unit. Every register is within 47.4 um of a spare flop.

The tie cells' LIG.LISD.S.7 markers (``make base-tie-cell-drc``), four for
each tie cell in any orientation, as run 23 found:

.. code-block:: text

    152 markers of LIG.LISD.S.7 within 1.5 um of 38 tie cells

The 38 are the function's 4, the 18 cluster ties, the 8 revision ties and
their 8 opposites.

The base beside the grade
-------------------------

Both at 833 ps, sign-off figures of the base (this run) and of the grade
(run 26):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Base
   * - Setup at SS, func and shift
     - +24.4, +32.4 ps
     - +52.0, +80.2 ps
   * - Setup at TT and FF, func
     - +148.7, +191.3 ps
     - +159.0, +199.7 ps
   * - Hold at SS, TT and FF, func
     - +15.5, +13.2, +5.3 ps
     - +20.2, +15.2, +7.8 ps
   * - Hold at SS, TT and FF, shift
     - +18.7, +14.9, +5.9 ps
     - +20.8, +17.2, +8.2 ps
   * - Cells (function and spares)
     - 15,774
     - 15,694 and 350
   * - Cell area
     - 2,561.8 um2
     - 2,533.3 and 42.6 um2
   * - Utilization
     - 49.32%
     - 49.35%, of which the spares' 42.6 um2 are 0.09 points
   * - SLVT share of the function's cells
     - 10.43%
     - 18.82% (spares 0%)
   * - Hold buffers, scan inputs and all
     - 35, 199
     - 51, 246
   * - Power at TT on the workload
     - 152.97 mW
     - 152.57 mW
   * - Static IR drop, VSS
     - 1.34%
     - 1.45%
   * - Clock skew at SS, TT and FF (clock report)
     - 30.3, 23.3, 21.3 ps
     - 36.0, 29.7, 26.0 ps
   * - Port registers from the mean, SS
     - 10.8 ps
     - 14.0 ps
   * - M7 tracks taken by the grid
     - 8.4%
     - 8.4%

The tree has 36 more sinks (3,055 on ``clk``), and the ``clk`` chains hold
508 or 509 flops. The base leaves more setup than the grade because the
repair of a different placement closed with more to spare, not because of
the spares; that margin is what a metal-only revision spends on wire.

What was not checked
--------------------

The spares' own function is checked only as far as the sign-off's
gate-level runs and the scan-shift check reach them: a spare gate's output
is open, so no test observes it. The SRAM figures remain estimates, and no
crosstalk check ran.
