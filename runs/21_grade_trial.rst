Run 21: revision 2 at 833 ps, a trial before any fix
====================================================

Revision 2's sources were synthesized against the 1.2 GHz grade's
constraints (``constraints/1200mhz``, core clock 833 ps, descriptor budgets
336 ps, verdict budgets 415 ps) and placed on release 1.0's floorplan with
revision 2's flow settings, the scan flops swapped in, the chains stitched,
the clock gates of the RTL, 5% OCV and 30 ps of setup uncertainty. The trial
ran in ``build/g1200/trial`` at 8 threads from the working tree that was
committed as 75e8713 and a61acd3. ``make g1200-layout`` at a61acd3 rebuilds
the same netlist and the same routed DEF (sha256 ``c162621f...``).

Release 1.2 met 943 ps at SS with +37.8 ps, so about 110 ps looked short at
833 ps, with the meter's multiply into ``refill_committed_full`` as the worst
path. The trial shows that this was the target, not the logic.

Synthesis
---------

Synthesis aims at the clock it is given and stops once its estimate meets
it. At 943 ps revision 2's netlist met with 1 ps to spare and named the
multiply as its latest path. At 833 ps it builds faster structures with 87
more cells (0.7%) and 8 um2 more area:

.. code-block:: text

    Note: [FLOW-040] 12163 cells, 3593 of them registers, area 22837.3; the clock of 833 ps is met with 5 ps to spare, ...
    Note: [FLOW-046] the latest path runs from u_buckets.slot3_length[0]$_DFF_P_/QN to u_buckets.u_meter.state[64]$_DFF_P_/D
    synth: 12141 cells, 6.2% slvt, 0 flops without a scan twin

Placed paths by class
---------------------

``make g1200-paths`` reads the placed database at SS with the placement
estimate and ideal clocks (``flow/path_table.tcl``) and sorts the endpoints
into classes (``flow/path_classes.py``): the first class whose start and end
patterns match a path takes it, and each endpoint counts once, in the class
of its worst path. Placement repairs drive and slew only; setup
is repaired after the tree. Worst slack was -64.5 ps and total negative
slack -101.2 ps on 5 of 13,379 endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing
     - Under 50 ps
     - Worst path
   * - verdict ports
     - -64.5
     - 2
     - 30
     - ``u_verdict_fifo.verdict_data[15]`` to ``verdict_data[15]``, 5 stages
   * - meter: scale (cycle 2)
     - -8.8
     - 2
     - 47
     - ``u_gather_west.read_data[110]`` to ``u_meter.scaled_peak[20]``, 15
       stages
   * - meter bank select and gather
     - -3.5
     - 1
     - 13
     - ``u_classifier.out_valid`` to ``u_gather_west.bank_select[0]``, 18
       stages
   * - meter: multiply and refill (cycle 3)
     - +35.7
     - 0
     - 2
     - ``u_meter.mantissa_committed[1]`` to ``refill_committed_full``, 23
       stages
   * - template read into the rule comparators
     - +49.8
     - 0
     - 1
     - ``u_template_sram_1`` read data to ``u_classifier.rule_match_4[7]``,
       16 stages
   * - SRAM write
     - +50.4
     - 0
     - 0
     - ``u_gather_east.write_select[1]`` to ``u_meter_sram_7`` address, 6
       stages
   * - meter loop (cycles 4 and 5)
     - +70.8
     - 0
     - 0
     - ``u_command_port.cmd_wdata[63]`` to ``u_meter.state[51]``, 20 stages
   * - counter banks
     - +74.2
     - 0
     - 0
     - ``u_meter.color[0]`` to ``u_counters.word[30]``, 23 stages
   * - other paths
     - +133.1
     - 0
     - 0
     - ``u_classifier.access_4`` to ``u_classifier.access_data[62]``, 9
       stages
   * - descriptor inputs
     - +154.2
     - 0
     - 0
     - ``desc_data[41]`` to ``u_input.input_data[41]``, 2 stages
   * - scan and test ports
     - +230.8
     - 0
     - 0
     - ``scan_en`` to a gather read register's scan enable
   * - SRAM read
     - +327.1
     - 0
     - 0
     - counter SRAM read data to ``u_counters.bank_word[37]``, 3 stages
   * - descriptor fields into the rule comparators
     - +607.8
     - 0
     - 0
     - their endpoints' worst paths start at the template SRAMs

A stage is a cell output on the path, the launching flop's included. The
verdict outputs start at the FIFO's output register and end at the pin, so
their five stages are wire buffers: the register sits with the FIFO entries
and its pin is on the east edge. The meter's cycle-2 and bank-select paths
cross from the classifier and the west gather to the meter column, about
170 um. Descriptor inputs carry no hold buffers yet at this stage; hold is
repaired after the tree.

Through the flow
----------------

The same netlist was then taken through the tree, routing, fill and the ECO
stage (1 minute 26 seconds), and the sign-off's ``--only
slack,electrical`` read it:

.. code-block:: text

    cts_tree: SS setup wns -238.1 tns -11327.2 hold wns -32.4 tns -249.1
    cts: SS setup wns 30.8 tns 0.0 hold wns 2.6 tns 0.0
    eco: SS setup wns 8.3 tns 0.0 hold wns 6.7 tns 0.0
    PASS  slack        42 of 42 items passed, 86 s
    figures: period_ns=0.833 setup_slack_ns=0.024442 hold_slack_ns=0.005256

The tree stage's repair, which aims at the period it is given, mends every
class. Routed, at SS with the sign-off's extraction (``flow/path_table.tcl``
on the SPEF of that run):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, worst (ps)
     - Routed, worst (ps)
     - Routed, under 50 ps
   * - meter bank select and gather
     - -3.5
     - +23.4
     - 2
   * - meter: scale (cycle 2)
     - -8.8
     - +27.7
     - 15
   * - SRAM write
     - +50.4
     - +30.4
     - 2
   * - meter: multiply and refill (cycle 3)
     - +35.7
     - +32.0
     - 6
   * - meter loop (cycles 4 and 5)
     - +70.8
     - +35.4
     - 29
   * - counter banks
     - +74.2
     - +48.2
     - 1
   * - verdict ports
     - -64.5
     - +68.0
     - 0
   * - descriptor fields into the rule comparators
     - +607.8
     - +79.9
     - 0
   * - other paths
     - +133.1
     - +115.2
     - 0
   * - template read, descriptor inputs, scan ports, SRAM read
     - +49.8 or more
     - over +100
     - 0

The verdict outputs end with +99.9 ps at their pins. Hold at FF is +5.3 ps
on a descriptor input, with 89 hold buffers on descriptor inputs, 2 on
``verdict_ready``, 35 on scan inputs and 73 on register data (199 in all).

Outcome
-------

No class misses once the netlist and the repair aim at 833 ps, so none has
logic depth as its cause, and the grade keeps revision 2's RTL, registers and
``ID``. The worst routed path is the west gather's bank select from
``u_slots.refresh_line[6]`` (+23.4 ps, 15 stages). Its launch clock arrives
319 ps and its capture clock 277 ps after the edge at SS, so the untimed
tree costs it part of its margin; run 22 compares the trees.

Not checked here: the clock report, DRC, LVS and the bench, which run 23
covers on the same layout.
