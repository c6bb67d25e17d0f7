Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added
findings S1 to S4, a reading of the signed-off layout before hand-off added
C1 to C6, the drop-red change of revision 2 added D1, the reading of release
1.1 added E1 to E3, the reading of release 1.2 and the 1.2 GHz grade added
F1 to F4, the reading of release 1.3 added G1 to G3, and the reading of
release 1.4, the spare-cell base and its metal-only revision 3, added H1 to
H8, the reading of the compact derivative's plan added J1 to J5, and the
reading of revision 4's plan and its first metal-only layout added K1 to
K5. Each row gives the failing case, its severity, the fix that the
specification carries, and the test or run that covers it. Rows H1 to K5
give the fix
taken, or the fix proposed where the row is still open. A row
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
   * - H1
     - No spare cluster lies west of x = 90.6 um or east of x = 178.9 um,
       because the tile shares are counted on the first, untimed placement. In
       the final base the south-west and south-east tiles hold 3.1% and 2.4%
       of the cells, over the 1.5% rule, and the 292 registers of the two
       gather channels stand 48 to 78 um from the nearest spare flop. The 45
       um bound covers the classifier, transit and verdict only.
       ``u_buckets.u_gather_east.bank_select[1]`` at (223.7, 24.0) um is 100.5
       um (Manhattan) from the nearest spare gate, in ``spare_c12``, and has
       67.3 ps of setup slack at SS (OpenSTA on ``7_eco`` with its SPEF). One
       spare gate on that path adds two such legs of M2 to M4 wire, about 17
       fF each, on an x1 drive of about 5 ps/fF at SS, some 200 ps in all. The
       bank select, which the specification counts among the deepest paths,
       therefore takes no metal-only fix.
     - medium
     - The last six clusters go to the register farthest from any cluster, of
       whatever unit, and the spare check bounds the distance from every
       register to a spare flop at 50 um.
     - ``make base-spares``: every register within 50 um of a spare flop, 47.4
       um at most in the base (run 27); the gather registers lie within
       it
     - closed, run 27
   * - H2
     - At FF the base's spare flops are clocked at 172.5 ps (``spare_c14``)
       and 174.2 ps (``spare_c02``, ``spare_c16``) in the west of the middle
       third, and at 195.0 to 197.7 ps in ``spare_c05`` to ``spare_c13``
       further east, where a bit carried east is captured. In revision 3's
       layout the hop from ``spare_c04_dff_0`` through ``spare_c02_inv_1`` to
       ``spare_c02_dff_1`` takes 33.3 ps of clock-to-QN and 8.2 ps of
       inverter, and meets hold by 16.2 ps between leaves about 8 ps apart.
       The same hop from a ``spare_c02`` flop (clock 161.1 ps early) to a
       ``spare_c07`` flop (210.2 ps late), with 8 ps of uncertainty and 11.4
       ps of hold, is 0.7 ps short even if the two leaves shared their whole
       path, and about 17 ps short where they share 100 ps of trunk. Nothing
       in the metal-only flow finds or mends it. ``flow/eco_spare.tcl`` prints
       the slack and ends as a pass at any value, ``flow/spare_map.py`` maps
       no delay cell, and ``HOLD_DELAY_CELLS`` in ``tools/rev3.mk`` reaches no
       repair in that stage.
     - high
     - ``spare_map.py`` reads the base's clock arrivals at FF, prefers flops
       whose leaves lie within 10 ps of the registers they exchange data
       with, and puts on every new hop whose estimated hold slack is under
       the grade's 3.2 ps a chain of the clusters' ``HB1xp67`` cells, as
       many as the estimate needs (about 9.3 ps each at FF), on the pin
       where the hop enters the patch. The short hops share the free cells
       within the stage's 50 um reach, one to a cluster, and the mapping
       stops with their figures when no choice of them serves every hop.
       The stage fails on a negative setup or hold slack at any corner.
     - ``make rev4-hold-h2case``: revision 4's patch with the flop choice
       reversed and a 22 ps margin, whose worst hop is 17.1 ps short, takes
       six cells in chains of two and one within 70 um and keeps 129.3 ps
       of hold at FF at the flop and 80.3 ps at ``prdata[4]`` after
       routing. ``make rev4-hold-reversed``: at a 20 ps margin in the 50 um
       reach the same mapping needs six cells and finds five, and stops
       with the figures. ``make rev4-hold-faults``: no cell in reach, and
       a hop that needs 11 (run 34)
     - closed: run 34; the cells in reach bound what one patch can mend,
       as the README's open items say
   * - H3
     - The plan does not say whether a later revision starts from the base or
       from revision 3's database, and the scripts serve only the base. On
       revision 3's database ``flow/spare_map.py layout`` stops, since it
       reads each revision tie's net with a pattern that the revised netlist's
       ``u_host.u_apb.g_revision[0].u_bit.low.u_tie ()`` does not match. Were
       that read mended, bit 0 would be judged by that ``TIELOx1`` and not by
       the ``TIEHIx1`` of ``spare_id_0``, which now drives ``_09120_``, so a
       revision 4 would leave the bit high and read 5 in ``ID``. The 17 spares
       that revision 3 wired up keep their names and are listed as free again,
       so ``spare_c01_dff_0`` could be handed out twice.
     - low
     - The specification says that each revision is made on the database of the
       one before. ``spare_map.py`` judges each revision bit by the tie
       that drives its net, and counts a spare as free only while its
       inputs are on its cluster's tie net and its outputs are open, as
       ``flow/spare_check.py`` counts them.
     - open; revision 3 is made on the base, and a later revision on revision 3
       is not yet supported
     - open
   * - H4
     - Every spare flop is clocked from the free ``clk`` tree, so no metal-
       only change can add a register on ``pclk`` (the 572 flops of the APB
       side) or behind a clock gate. ``flow/spare_map.py`` drops each patch
       register's clock pin without comparing it with the new netlist's clock,
       so such a register would go onto a ``clk`` leaf without a message, as a
       new crossing into ``pclk`` or as a register that loads in every cycle.
       ``tools/rev3.mk`` has no clock report, although the router moves
       neighbouring wires around a patch and the tree's wires on M4 are not
       among the held layers.
     - medium
     - ``spare_map.py`` stops on a patch register whose clock in the new
       netlist no free spare flop has. Two clusters over the APB engine hold
       two ``pclk`` spare flops each, and a revision's RTL keeps every new
       ``clk`` register on the free clock with an enable, as revision 3
       does. Revision 3 gets the clock report of the other layouts.
     - ``spare_map.py`` traces each spare flop's clock to its port and
       stops on a patch register whose clock no free spare flop has
       (``make compact-spare-clock-faults``, run 30); ``make
       rev3-clock-report`` passes (run 28). The compact's two clusters over
       the APB engine hold four ``pclk`` spare flops (run 30), and revision
       4's register takes one of them (run 32). The base of release 1.4 has
       none.
     - closed: runs 30 and 32, on the compact
   * - H5
     - The six registers of bit 10 are ``DFFHQNx1`` spares outside the chains,
       as are the base's 36 spare flops, while the interface's Test mode
       section puts every flip-flop but the reset synchronizers' in the eight
       chains and the requirements ask for full scan. Through
       ``eco_ef_yellow__07238_``, which took the loads of ``_07330_``, the
       bit-10 flops reach the 17 end points of the drop bit, ``word[31]`` of
       all 16 verdict FIFO entries among them. In a capture cycle these take a
       value that no pattern sets, so faults of revision 2's drop and color
       logic that scan observed there are lost unless the patterns keep yellow
       EF descriptors out. ``flow/scan_chains.py`` counts only ``SDF`` flops
       and passes both layouts. The specification's answer, that the testbench
       covers the new flops, concerns design errors and not manufacturing
       faults.
     - high
     - The base's spare flops are ``SDFHx1`` scan flops with D tied low,
       stitched by location into the ``clk`` chains (508 or 509 flops a
       chain), so a patch rewires only D and the new loads join the
       flop's own output, which stays the chain link. Revision 3's six
       registers are in the chains.
     - ``make base-scan-shift`` and ``make rev3-scan-shift`` through all eight
       chains with the spare flops in them (runs 27 and 28)
     - closed, runs 27 and 28
   * - H6
     - The specification holds "M5 to M7 and the vias above M4" and counts as
       changed "the masks of M1 to M4 and the vias below M5". In the seven-
       layer LEF the cut V4 joins M4 and M5, so it falls in both lists, and V0
       is a cut below M1 inside the cells, a base layer that the second list
       counts as changed. Revision 3's wires use ``VIA12``, ``VIA23`` and
       ``VIA34`` only (``8_ef_yellow.def``), so the change is V1, M2, V2, M3,
       V3 and M4, and M1 only where a ``VIA12`` enclosure leaves a pin. The
       comment in ``signoff/tcb_rev3.toml`` repeats the wording, although its
       ``layers`` hold V4.
     - low
     - The specification names M1 to M4 and V1 to V3 as the changed masks and
       every other layer, V0 and V4 included, as held.
     - ``make rev3-layers``: every GDS layer compared with the base, M1 to M4
       and V1 to V3 changed, the rest unchanged (run 28); the sign-off's
       ``frozen`` holds M5 to M7 and V4 to V6
     - closed, run 28
   * - H7
     - ``make signoff`` (``scripts/signoff.sh``) builds and judges releases
       1.0 to 1.3 only. Neither ``signoff/tcb_spare_base.toml`` nor
       ``signoff/tcb_rev3.toml`` runs in it, nor do the base's own checks
       (``base-spares``, ``base-scan-shift``, ``base-clock-report``, ``base-
       hold-buffers``), so release 1.4 has no sign-off from a clean checkout,
       although ``make signoff`` must rebuild every level, ECOs included. The
       figures in ``build/rev3`` (18.4 ps of setup at SS and 1.1 ps of hold at
       FF in ``8_ef_yellow.log``) come from a base whose ``7_eco.def`` has
       since been rebuilt.
     - high
     - ``scripts/signoff.sh`` builds the base and revision 3 to GDS after the
       grade, and runs both configurations and their checks, revision 3
       on the base that its patch was mapped from.
     - the release run, with both configurations and their checks in ``make
       signoff`` (run 29)
     - closed, run 29
   * - H8
     - The base is to leave 15 ps of setup at SS on every path for the wire
       that a patch adds, but ``signoff/tcb_spare_base.toml`` bounds only hold
       (3.2 ps), and the last repair aims at 5 ps (``flow/eco.tcl``). A base
       that closed at 6 ps would pass. The present base reads 19.8 ps in the
       flow and 23.5 ps in OpenSTA, so the margin holds by chance.
     - low
     - The base's sign-off configuration holds setup at SS to 15 ps by a goal.
     - the goal ``setup_slack_ns`` of at least 0.015 ns in
       ``signoff/tcb_spare_base.toml``: 52.0 ps (run 27)
     - closed, run 27
   * - J1
     - The two ``pclk`` spare clusters of the first compact plan stood among
       the cells of the shift-mode path from ``presetn`` to
       ``u_host.u_apb.prdata[11]`` and ``[16]``, which only the constraint of
       one core period bounds, since ``test_mode`` bypasses the reset
       synchronizer. The flow read shift setup at SS of -24.1 ps at the ECO
       stage and -15.3 ps after the tree, against +54.6 ps after the tree
       without the ``pclk`` clusters. No stage repairs shift mode.
     - high
     - The first ``pclk`` cluster stands on the APB register nearest to the
       registers' centre and the second on the APB register farthest from
       it, as the reach clusters of ``clk`` do, so that the two leave the
       path's cells. With the outer meter columns at the core edges (J3) the
       flow reads +19.7 ps and the sign-off +80.6 ps, as in the base. The stages still
       repair only the functional constraints (listed as open).
     - the shift report of each stage and the sign-off's slack in shift mode
       (run 30)
     - closed, run 30
   * - J2
     - Register skew at SS was 41.7 ps, over the 40 ps budget, in the first
       compact plan. The 32 latest sinks were gather read registers of the
       east channel at 283.6 ps against a mean of 258.1 ps, because each
       side's 128 read registers lay in three groups over the whole 170 um
       column and each read gate became four copies.
     - medium
     - The read select stays in its gather channel once no rows are left
       behind the outer meter columns (J3), and the read registers gather
       again by the banks' read pins.
     - ``make compact-clock-report``: skew 30.1, 24.7 and 22.5 ps at SS, TT
       and FF on the signed-off layout (runs 30 and 31); attempt 4 of run 30
       had 27.1, 22.6 and 21.3 ps
     - closed, run 30
   * - J3
     - The 4 um of rows at each core edge held 649 logic cells west and 505
       east, of which only 15 and 3 were port registers, and 126 and 128
       read-select gates behind the outer meter columns, so that each such
       read bit crossed a bank twice. The plan's premise that the verdict
       FIFO needs no east rows held, but 119 of its registers sat in front
       of the east counter pins.
     - medium
     - The outer meter columns stand a halo from the core edges, and the
       gather channels widen from 18.2 to 22.2 um. Port paths reach their
       registers near W/3 and 2W/3 with 47 ps to spare at placement.
     - the floorplan check and ``make compact-paths`` (run 30)
     - closed, run 30
   * - J4
     - ``flow/pdn.tcl`` asks pdngen for twice as many M7 straps as pairs,
       and pdngen counts pairs, so the west set runs on past the band with a
       sixteenth pair at x = 167.9 um, and the east third holds nine pairs,
       not eight. The M7 grid takes 9.3% of all tracks and 14.7% of the east
       third's, where the plan said 8.7%. The base carries a stray VSS strap
       at x = 262.956 um for the same reason.
     - low
     - Pass the number of pairs. This changes the grid of every released
       layout, whose DEFs must stay as released, so the compact keeps the
       released script, and the specification gives the measured count.
     - the track table (run 30); still under the 20% limit
     - open
   * - J5
     - The plan counted the profile tables at their fixed 3.4 mW and found
       the middle third's current 14% higher over a span 8% shorter. The
       sign-off adds each macro's Liberty clock power, about 4.9 mW a table
       at 833 ps, so the current rises by about a third, the core is 6.5%
       lower, and the span between VDD strap centres is 84.5 um. A model of
       the M5 and M6 grid put the worst drop at 7.8 mV over template 0.
     - low
     - The specification gives the corrected figures and names the
       templates as the expected hot spot. The sign-off holds the IR share
       to 1.5% by a goal.
     - the sign-off's ``ir`` and the goal ``ir_drop_pct`` at most 1.5
       (run 30)
     - closed, run 30
   * - K1
     - The first patch reused the layout net of the synchronized APB reset
       as the bit's clear term, where revision 4 needs the APB reset and no
       command start. The patch's simulation held a ``STATUS`` read in a
       quarter of its vectors but almost never a starting ``COMMAND`` write,
       so the two nets looked equal. On the routed netlist ``STATUS`` read
       ``0x11`` after a command start and ``0x12`` after its end, where the
       RTL gives ``0x01`` and ``0x02``. The stage passed, and the sign-off's
       ``equiv`` failed it (5 of 6 items).
     - high
     - The patch's simulation takes focus groups in the two slices of its
       vectors that are drawn without bias, a ``STATUS`` read and a starting
       ``COMMAND`` write, and now reuses the net of the reset and no command
       start (``_14166_``). Matching by simulation stays a heuristic, and
       the sign-off's equivalence and gate-level bench are the proof.
     - the sign-off's ``equiv``, ``rtl`` and ``gatesim`` on revision 4, whose
       registers run starts a command after a refused access (run 32)
     - closed, run 32
   * - K2
     - The hold estimate left out the 8 ps of hold uncertainty and the 5%
       early derate, while the stage's reading after routing holds them, so
       a short hop estimated between 3.2 and about 18 ps would get no delay
       cell and then stop the stage after routing.
     - medium
     - The estimate subtracts the constraints' hold uncertainty and derates
       the patch's delays by 0.95, and the stage reads pin timing with the
       sign-off's constraints, so both judge in the sign-off's terms. The
       clock arrivals stay at the clock report's midpoints, which leaves
       out the common path's derate.
     - ``build/rev4/patch/spare_report.txt`` against the pin timing of the
       stage (run 32)
     - closed, run 32
   * - K3
     - The next-value gates went to the south cluster, 54 um from the flop,
       so the register's output ran out and back over about 108 um. Once
       the second flop of the southern ``pclk`` cluster is used, 13 APB
       registers lie more than 50 um from a free ``pclk`` spare flop.
     - low
     - Once a register has its spare flop, its pins join the fixed points and
       the gates are placed again, so the gate that drives its data now
       stands in its cluster. The specification gives the ``pclk`` flop
       budget: three of four left, one of them in the south.
     - the mapping of run 32
     - closed, run 32
   * - K4
     - The stage read only pins on the changed nets, while new wires couple
       to nets that the change does not touch: the flow's design-wide hold at
       FF went from 1.3 to 0.2 ps on a path through no changed pin.
     - low
     - The pin timing session also reads the whole design's worst setup and
       hold at each corner in each mode, fails on a negative slack, and the
       same reading of the compact is kept for the record.
     - ``make rev4-layout`` and ``make rev4-start-timing`` (run 32)
     - closed, run 32
   * - K5
     - The interface gave no ``STATUS`` value after an undefined access at
       the end of the APB reset, said "sets ``refused`` again" where the bit
       is already set, had no case for an access that ``presetn`` cuts
       short, and said that ``presetn`` clears ``STATUS`` while
       ``core_reset`` follows the core. The specification said the bit
       clears while ``presetn`` is asserted, where the RTL clears it on the
       synchronized reset.
     - low
     - The wording is corrected in both documents.
     - the testbench's registers and resets runs (run 32)
     - closed, run 32
