Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added
findings S1 to S4, a reading of the signed-off layout before hand-off
added C1 to C6, the drop-red change of revision 2 added D1, the reading
of release 1.1 added E1 to E3, the reading of release 1.2 and the
1.2 GHz grade added F1 to F4, and the reading of release 1.3 added G1 to
G3. Each row gives the failing case, its severity, the fix
that the specification carries, and the test or run that covers it. A row
stays open until that test or run exists and passes. The status column names
the run that last showed it. The bench runs are named as in the design
description (``test=workload`` and so on), and the directed cases of the
reference model run as ``test=case`` with the named case file.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A meter write that carries a tick chosen by software makes a later
       descriptor's color depend on whether it got the forwarded word or the
       bank's.
     - high
     - A meter write is a read-modify-write in its own slot and stamps the
       slot's tick. The whole word is forwarded.
     - bench case ``meter_write``
     - closed: bench in the sign-off of 26ff2dc
   * - R2
     - Table commands that each take a descriptor slot drop the rate to about
       523 M/s during a counter sweep.
     - medium
     - Profile, template, BA map and rewrite accesses use the free cycle of a
       slot. Meter and counter commands take idle slots, else one slot in
       4,096.
     - bench run ``test=sweep``
     - closed: bench in the sign-off of 26ff2dc
   * - R3
     - A short measuring window that holds a refresh slot reads under
       530 M/s.
     - medium
     - ``mdesc_per_s`` is measured over whole refresh intervals of at least
       32,768 cycles.
     - bench run ``test=workload``
     - closed: bench in the sign-off of 26ff2dc
   * - R4
     - A verdict FIFO of 9 to 11 entries cannot sustain the rate over the
       credit loop.
     - medium
     - 16 entries, against 13 needed at the latency limit.
     - bench runs ``test=workload`` and ``test=backpressure``
     - closed: bench in the sign-off of 26ff2dc
   * - R5
     - The pre-color of a non-AF arrival mapped to an AF PHB is undefined.
     - low
     - The BA map entry gives the pre-color for every ``{class, dscp}``.
     - bench case ``classify``
     - closed: bench in the sign-off of 26ff2dc
   * - R6
     - A synchronous reset leaves a port open for one cycle, and registers
       behind a closed clock gate miss the reset.
     - high
     - Ports are gated by the asynchronously asserted synchronized reset,
       which is also ORed into every clock-gate enable.
     - bench run ``test=resets``, gate-level runs from random starts, the
       four-state run after reset
     - closed: bench and gate simulation in the sign-off of 26ff2dc, four-state run
   * - R7
     - A core reset during a table command has no defined outcome, and a
       short reset can run a command twice.
     - medium
     - The command ends with an error and may have taken effect. ``rst_n``
       lasts at least 50 ns.
     - bench run ``test=resets``
     - closed: bench in the sign-off of 26ff2dc
   * - R8
     - A coarse tick and few fraction bits make a 2 Mbit/s class impossible.
     - medium
     - Tick of 256 cycles, 12-bit rates from 2.07 Mbit/s to 135 Gbit/s,
       tokens with 11 fraction bits.
     - bench case ``rates``
     - closed: bench in the sign-off of 26ff2dc
   * - R9
     - The middle third's top row and the counter column do not fit the core
       height.
     - high
     - Templates stacked with a comparator strip, BA map beside the meter
       datapath, strips free of macros along the thirds.
     - floorplan check in CI, global route of the placed design
     - closed: floorplan check, routed with no overflow (run 05)
   * - R10
     - An M6 strap width of 0.576 um is illegal, and the grid has no IR
       headroom to trade.
     - medium
     - M6 straps of 0.544 um, innermost M7 straps against the reserved band.
     - sign-off IR drop, the track table
     - closed: 2.27% in the sign-off of 26ff2dc, track table
   * - R11
     - The per-cycle logic budget of 780 ps is too generous.
     - low
     - RTL sized to 715 ps a cycle and 565 ps after an SRAM read.
     - placed timing at SS
     - closed: +59.6 ps at SS in the sign-off of 26ff2dc
   * - S1
     - An APB reset while a meter write waits for its slot clears the staged
       command, and the old command's acknowledge later meets a new request.
     - high
     - Staging is not reset. The core copies the command when it takes the
       request. After an APB reset no command starts until the core side is
       idle.
     - bench run ``test=resets``
     - closed: bench in the sign-off of 26ff2dc
   * - S2
     - Traffic is accepted right after a core reset, before software has
       rewritten the tables, and is metered from stale state.
     - high
     - A traffic-enable bit in the core's control table, cleared by the core
       reset, holds ``desc_ready`` low until software sets it.
     - bench runs ``test=resets`` and ``test=registers``
     - closed: bench in the sign-off of 26ff2dc
   * - S3
     - A meter write that keeps the tokens loses what the bucket earned since
       its last update, and the order of refill and replacement is open.
     - medium
     - Refill with the old rates first, then replace rates and bursts, clamp
       to the new bursts, stamp the tick.
     - bench case ``meter_write``
     - closed: bench in the sign-off of 26ff2dc
   * - S4
     - A core reset of three ``pclk`` edges can end before the request has
       dropped in the core, so the old command runs again.
     - high
     - ``rst_n`` lasts at least 50 ns, and the core takes a request only after
       it has seen it low since its reset.
     - bench run ``test=resets``
     - closed: bench in the sign-off of 26ff2dc
   * - C1
     - The frozen outline is not among the locked goals, so a larger die
       would pass.
     - low
     - The locked limits hold the die at 50,021 um\ :sup:`2` or less.
     - sign-off ``lock`` and ``goals``
     - closed: release sign-off (run 15)
   * - C2
     - The pending list holds the cell ceiling of 96,000 as a misstated
       size, though the design passes it.
     - low
     - The ceiling is a bound, not a size to reach. The row is removed, and
       the specification keeps the corrected planned size.
     - sign-off ``size``
     - closed: release sign-off (run 15)
   * - C3
     - A sixth of the routed cells are hold buffers, a third of them on the
       descriptor inputs, where sign-off reads 80 ps and more of hold slack.
     - medium
     - Port budgets are read on each stage's wires, repair pads no path that
       meets its target, and hold is repaired with the layout's margin only
       on extracted wires. The clock report bounds hold buffers on input
       paths.
     - clock report, run 10
     - closed: run 10
   * - C4
     - Register skew and port-register offsets exceed the plan at TT and FF,
       and the SRAM lead at FF is under the plan's 35 ps.
     - medium
     - Clock gates of long register columns are copied, trees use drive 4
       and stronger buffers and are evened out across corners. The SRAM
       lead budget is derived from hold at every corner.
     - clock report, run 11
     - closed: run 11
   * - C5
     - The block's static IR drop of 2.27% leaves the chip level 0.7% of the
       3% budget.
     - medium
     - A second M6 pair between each two over the middle third, and M5
       pairs every 2.7 um. The block takes 1.5% of the 3% budget and leaves
       the chip level the other 1.5%.
     - sign-off ``ir``, run 12
     - closed: 1.21% in run 12
   * - C6
     - Chain 7 holds 572 flops against 430 on the others and sets the shift
       time.
     - low
     - Six chains on ``clk`` and two on ``pclk``, the longest 502 flops.
       Chains do not mix clocks, which would need lockup latches.
     - scan-shift check, run 13
     - closed: run 13
   * - D1
     - The drop-red bit of revision 2 meets other requests in these cases.
       A profile write in mid-traffic flips bit 9, and must act from the
       slot after the write's and on no earlier descriptor. A red pre-color
       in color-aware mode, or pre-color 3, is red without a token test. EF
       with bit 9 set is dropped when not green, as before, and also when
       red. The reserved PHB codes 6 and 7 are dropped only by bit 9. A
       dropped descriptor is still counted as non-green and a red one takes
       no tokens.
     - medium
     - Bit 9 is taken from the same profile read as the template number and
       the color-blind bit, and follows the color-blind bit to the class
       register, so the Ordering section applies unchanged. Only the drop
       bit changes; color, tokens and counters are those of revision 1.
     - ``test=drop_red`` (case ``drop_red.hex``): every PHB code with bit 9
       set and clear, in both modes, with red and code 3 pre-colors and
       green and yellow demoted by tokens; EF and codes 6 and 7 in full;
       token and counter reads after red groups, and a read-and-clear
       between dropped descriptors; six profile writes of bits 9:8 under
       full traffic, each verdict from the old or the new profile and none
       old after the first new one. ``test=sweep`` counts bytes with bit 9
       at random. The bench cannot see the slot in which a write lands, so
       the switch from the old to the new profile is checked for each write,
       not its exact slot.
     - closed: ECO sign-off (run 16)
   * - E1
     - The README of release 1.1 says that both configurations passed 29
       checks each; the ECO configuration passes 30 under the release bars,
       since its ``frozen`` check applies.
     - low
     - The README gives the count of each configuration and says why the
       ECO layout's differs.
     - the release run's verdict lines
     - closed: README of release 1.2
   * - E2
     - The worst hold paths at FF are scan hops between leaves of different
       clock gates, and 822 of revision 1's 1,032 hold buffers sit on scan
       inputs: the chains are stitched before any clock tree.
     - medium
     - Revision 2 laid out in full reorders the chains by clock leaf after
       the tree, from the latest leaf at FF to the earliest, and repairs hold
       after the reorder with the flow's margin.
     - ``make rev2-hold-buffers`` (bars of 100 and 330), sign-off ``goals``;
       the five worst FF hold paths of the new layout, with each scan hop's
       leaf arrivals
     - closed: 47 and 200 hold buffers; three of the five worst are hops
       that launch after they capture (run 19)
   * - E3
     - No check covers crosstalk, the SRAM figures are estimates, and four
       mutants survive.
     - low
     - Kept in the README's open list.
     - none
     - open, listed
   * - F1
     - The scan reorder script opens with a 17-line summary of its steps,
       which the other flow scripts do not.
     - low
     - The opening comment keeps only why the chains are rebuilt after the
       tree, and the tie rule's value has its own comment.
     - the release run's DEF checksums of revision 2's full layout, which
       the script builds
     - closed: run 24
   * - F2
     - Revision 2's untimed tree put its port registers 25.7 ps from the
       mean against 10.5 ps in revision 1, and cost 20.6 ps of setup at SS.
     - medium
     - The grade's tree was chosen from its worst paths among an untimed
       tree, a timed tree, and both with the APB ports held in layout. Only
       the untimed tree passes the clock report and routes. The timed tree
       leaves the SRAM clock lead at FF under 20 ps.
     - clock report and sign-off ``slack`` on each try (run 22)
     - closed: port registers within 13.9 ps (clock report) and 15.3 ps
       (sign-off) of the mean, run 23
   * - F3
     - Four ``LIG.LISD.S.7`` markers lie inside the full layout's only
       ``TIELOx1``, untraced.
     - low
     - Traced to the tie cells' own drawing against the kit deck's coding
       of the rule, which checks any edges where the rule names corners.
       Every tie cell gives four markers in every orientation and beside any
       neighbour, and the kit has no other tie cell, so the markers stay.
     - ``make g1200-tie-cell-drc`` (run 23)
     - closed: cause stated, markers stay
   * - F4
     - The locked testbench holds a descriptor accepted after a rewrite
       write has ended to the write's alternative once an earlier verdict
       showed the write, so its mixed run fails at 833 ps although the
       design gives the expected verdict.
     - high
     - None in the design. The lock's testbench patch regained release 1.0's
       condition (``e.has_alternative``) on that check, and the grade's
       rows of ``tb/pending`` were dropped.
     - the grade's sign-off ``bench``, ``coverage``, ``mutants`` and
       ``gatesim`` at 833 ps; ``make mixed-phases``: the mixed test at 0.943,
       0.9, 0.87 and 0.833 ns with five ``pclk`` phases each, which fail with
       the old condition (run 25)
     - closed: run 26
   * - G1
     - The grade's timing views sit at 0.99% of the period from flat timing,
       against the 1% tolerance, on ``verdict_ready``'s setup at SS.
     - medium
     - Traced to the router's timer, which takes the two inputs of an
       ``AO33x2`` on one net as switching together and adds 8.3 ps to the
       arc; the sign-off's timer and OpenSTA take them one by one. The views
       are written with the joint inputs off, which changes every layout's
       views and no DEF.
     - ``make timing-views`` on each layout, ``make views-joint-change``
       (runs 25 and 26)
     - closed: run 26
   * - G2
     - Shift-mode setup fell from +122.5 to +32.4 ps on the one-period bound
       of the functional ports, and only the sign-off sees it, since the
       stages time the functional constraints.
     - medium
     - A shift-mode report of each saved stage, in a session that reads the
       stage and writes nothing back, so the released DEFs stay.
     - ``STAGE_shift.txt`` beside each stage of every layout (runs 25 and 26)
     - closed: run 26; the flow reads the grade's shift path 55 ps slower
       than the sign-off, as the README says
   * - G3
     - The stand-in's third run failed on an unknown ``verdict_data``, not on
       the switch check, so it did not show what it was meant to.
     - low
     - The stand-in was removed with the fault it stood in for; the
       sign-off's mutants measure the bench.
     - the grade's sign-off ``mutants`` (run 25)
     - closed: run 25
