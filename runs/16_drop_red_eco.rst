Run 16: drop-red ECO
====================

Revision 2 adds the profile's drop-red bit and reads 2 in ``ID`` bits 7:0
(*Interface*, Meter and Registers). It was made on release 1.0's final
routed database (``build/layout/7_eco``, the layout of run 15, rebuilt with
the same DEF byte for byte) by the stage of ``flow/eco_function.tcl``, at 8
threads. The figures below come from commit 3610833 and the sign-off of the
stage's layout on it, ``signoff run signoff/tcb_drop_red.toml --record``::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 25 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    figures: bench_mdesc_per_s=530.16 bench_latency_cycles=13 synth_cells=12054
      die_area_um2=50020 core_area_um2=49045 cell_area_um2=2604.7
      wire_length_um=4.6972e+05 power_mw=135.29 period_ns=0.943
      setup_slack_ns=0.05852 hold_slack_ns=0.003374 timed_endpoints=19508
      exceptions=16 excepted_endpoints=3093 max_delays_ns=0.943
    SIGNOFF PASS tcb_drop_red: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run of both revisions is run 17.

The patch
---------

The patched RTL synthesizes to 12,054 cells against release 1.0's 11,980.
``flow/eco_patch.py`` simulated the routed netlist and the new one from the
same 8,192 random states and found 19 end points whose next state differs:
the drop bit of the 16 verdict FIFO entries and of the output register, and
bits 0 and 1 of the APB read-data register. Six registers are new. For each,
the new netlist's gates were copied back to the nets that the routed
netlist already drives with the same values. The synthesized cone, so cut,
is what the change needs:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - How it is joined
   * - old drop bit of the FIFO and output register (17 end points)
     - OA33x2, INVx1
     - the old drop net's loads move to the new net
   * - drop-red flops and their inputs
     - 6 SDFHx1, AO32x1 (bit 9 of the two profile reads), 5 INVx1
     - new
   * - ``ID`` bits 0 and 1 of the read-data register
     - 35 gates of the new read multiplexer for the two bits
     - the two flops' data pins move to the new gates
   * - total
     - 49 added (43 gates, 6 flops)
     -

The drop bit's substitution was tried first, as the smallest patch, and the
simulation showed the change at all 17 end points on 234 of 8,192 states,
so it was taken. The read-data bits change only on an APB read of ``ID``,
which the random states reach on one state in 8,192, too seldom to trust a
smaller patch found by simulation. Their patch is therefore the new
netlist's own multiplexer for the two bits, cut at nets that the simulation
matched on at least 32 states. In every case the sign-off's ``equiv``
check proves the patched layout against the new netlist.

Removing the old logic that nothing reads left 25 gates to sweep: the old
drop net's driver and 24 gates of the old read multiplexer of bits 0 and 1
(7 OA332x1, 4 OA211x2, 3 OA22x2, 2 AO221x1, 2 AND4x1, 2 INVx1, and one each
of AO331x1, AO332x1, OR3x1, NOR2x1 and NOR2x1 in SLVT).

Layout
------

The new cells were placed at the middle of the pins that they join and
legalized with every start cell locked. The six flops took the nearest leaf
of their clocks (the free-running tree for ``drop_red_2`` and
``out_drop_red``, the leaves of classifier stage 3 and transit stages 3 to 5
for the others) and went into the shortest ``clk`` chains next to a flop of
their own leaf where one was near: chains 0 to 4 now hold 503 flops and
chain 5 502. Fill made room for the new cells: 69 fill cells gave way and
144 new ones close the gaps; no start cell moved. The stage routed again the
162 nets whose pins changed, and the router moved the wires of 456 more
nearby to keep its rules, 618 in all. No hold buffer was needed at the
changed flop pins.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``frozen``)
     - Run 16
     - Goal
   * - cells added
     - 49
     - 49 (the cone above)
   * - cells removed
     - 25
     - 25 (the swept gates)
   * - cells resized, cells moved
     - 0, 0
     - 0 moved
   * - nets rerouted
     - 618
     - 650 (162 with changed pins, and the router's neighbours)

The nets' goal is the only one not derived from the cone alone: the router
rips up the wires next to a new pin or wire where the new ones break a rule,
and no step here holds the other wires. 456 of the 618 are such neighbours.

New flops against the clock budget, latencies midway between early and late
from ``make eco-clock-report`` (the other ``clk`` registers span 260.9 to
295.6 ps at SS and 155.4 to 192.0 ps at FF)::

    u_classifier.drop_red_2         SS 276.7   FF 168.7
    u_classifier.drop_red_3         SS 278.2   FF 170.1
    u_classifier.out_drop_red       SS 276.7   FF 165.5
    u_transit.drop_red_stage[3]     SS 281.3   FF 167.2
    u_transit.drop_red_stage[4]     SS 275.4   FF 166.2
    u_transit.drop_red_stage[5]     SS 272.7   FF 161.4

Register skew stays at 34.7, 34.6 and 36.6 ps at SS, TT and FF against the
budget of 40 ps, and clock-pin slew at TT stays under 60 ps (37.8 ps at
``drop_red_stage[5]``).

Timing
------

Sign-off slack in ps, release 1.0's layout (``--only slack`` on the rebuilt
run 15 layout) and the ECO's:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - SS before, after
     - TT before, after
     - FF before, after
   * - setup
     - func
     - +58.4, +58.5
     - +204.5, +204.3
     - +247.6, +247.3
   * - hold
     - func
     - +20.1, +20.6
     - +15.3, +15.3
     - +3.2, +3.4
   * - setup
     - shift
     - +222.0, +217.8
     - +428.8, +425.5
     - +543.7, +540.8
   * - hold
     - shift
     - +21.1, +21.1
     - +15.3, +15.3
     - +3.2, +3.4

In the layout's own timer the flop pins on changed nets have at least
+420.8 ps of setup (``drop_red_2``) and +4.2 ps of hold with its 10 ps of
extra margin. Hold at FF is +3.4 ps against release 1.0's +3.2 ps, on the same path
(``cmd_wdata[165]`` to the scan input of ``access_data[13]``). In the
layout's own timer, whose hold uncertainty is 10 ps above the sign-off's,
two scan inputs next to the changed clock leaves read -1.1 and -0.1 ps
(``handle_stage[118]`` and ``default_class_2[0]``); they are not on changed
nets, and the sign-off reads them above +8 ps. IR drop is 1.22% per rail as
before, and power on the workload 135.3 mW (135.27 in run 15).

Checks of the revision
----------------------

The project's own checks passed on the ECO revision: the patched model
(``make eco-model-check``), the scan shift through all eight chains with
0 wrong outputs, the four-state run after reset on the patched RTL and the
ECO netlist, the clock report at every corner, the SLVT share (10.40%),
the track table (``runs/track_table_drop_red.rst``), the floorplan check
(48 of 48) and the timing views.

The default mutant draw on the patched design caught 28 of 30 and 18 of 20.
Both mutants drawn on the new logic (``drop_red_stage[5]`` stuck at 1 and,
in draw 3, at 0) were caught by ``test=backpressure``. The four survivors
are those of run 07, at the same places. One of them, ``u_verdict.expedited``
inverted, sits on the EF term that the new drop rule joins; as in run 07 it
changes ``verdict_data[31]`` only while ``verdict_valid`` is low.

Not checked: the bench cannot see the slot in which a profile write lands,
so the switch of bit 9 is checked per write (each verdict from the old or
the new profile, no old one after the first new one), not at exactly slot
*s* + 1. Matching by simulation found the patch; only the sign-off's proof
shows it right. The read-data bits' patch is larger than the function
needs, for the reason above.
