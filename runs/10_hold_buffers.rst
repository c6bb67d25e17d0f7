Run 10: hold buffers
====================

The routed layout of run 08 held 3,103 hold buffers in 18,320 cells.
``flow/hold_buffers.py`` counts them by the pin that each chain of them
feeds, following buffers forward to the first other pin and back to the
driver::

    Hold buffers of build/layout/7_eco.def: 3103 of 18342 cells

    class             buffers
    scan input           1598
    input port           1052
    register data         360
    logic input            45
    several                37
    SRAM input             11

    input ports       buffers
    desc_data[*]         1041
    apb_pwdata[*]           6
    scan_en                 5

Sign-off read +80 ps and more of hold slack on every descriptor input at FF,
so about ten buffers a bit served no check. Three causes were found on the
same netlist, each by timing a stage's database in a session of its own.

The port budgets count from a reference register whose clock arrival is
nearest the mean, and that register is picked when the constraints are read.
The global-route, route and ECO stages read them before any wire was
estimated, which picked a register that sits 20.6 ps ahead of the mean at FF
and 31 ps at SS once the wires are extracted. Every input path was then
repaired against a launch 20 to 30 ps too early::

    ref u_transit.dscp_stage[10]  FF 142.9 ps, mean of the registers 163.5 ps

Global routing's estimate of the clock wires put the leaves behind the input
registers' clock gate 75 ps later at FF than extraction does (273.0 ps
against 198.2 ps at ``u_input.input_data[85]``), and its repair added 1,570
hold buffers on top of the 965 of the tree stage. Most of these were padding:
the router pads every path that meets its hold target by little, 832 buffers
at global route and most of the ECO's 568, for crosstalk that no limit asks
for.

The constraints are now read after each stage's estimate or extraction.
Repair aims just below zero, which turns the padding off, and the layout's
10 ps margin over the sign-off is hold uncertainty in the flow constraints
(18 ps against the sign-off's 8 ps). The tree stage repairs to the sign-off's
8 ps on placement estimates, global routing repairs setup only, and the ECO
stage adds the margin on extracted wires. A trial with a 5 ps margin ended
with 457 hold buffers but read -1.2 ps of hold at FF in the sign-off, on a
scan path into ``u_classifier.access_data[134]`` that the layout's timer read
at +6 ps: the two timers read the clock gates' delays a few picoseconds
apart. The 651 buffers of the ECO stage are that margin. The clock gates of long register
groups were copied (run 11), which brought the capture registers of the ports
to within 10.0 ps of the mean.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Run 08
     - release (run 15)
   * - scan input
     - 1,598
     - 822
   * - input port (descriptor inputs)
     - 1,052 (1,041)
     - 124 (124)
   * - register data
     - 360
     - 61
   * - logic input, several, SRAM input
     - 93
     - 25
   * - all, of the block's cells
     - 3,103 of 18,320
     - 1,032 of 16,525
   * - added at the tree, global route, ECO stages
     - 965, 1,570, 568
     - 371, 10, 651
   * - sign-off hold at FF
     - +10.1 ps
     - +3.2 ps
   * - sign-off setup at SS
     - +59.6 ps
     - +58.4 ps

The scan inputs keep most of what is left. Chains are stitched by location
before the clock tree, so a chain passes between leaves of different gates,
where the skew at FF reaches 30 ps and the shortest path is a flop's
clock-to-output alone. Reordering the chains by leaf after the tree would
remove more, and is not done.

The clock report now counts the hold buffers on each input's path and fails
where they exceed what the lag of its capture registers behind the mean
explains at FF (the lag, the 8 ps uncertainty, a flop's hold time of under
10 ps and the 5 ps margin, at 9 ps a buffer, plus one for the placement
estimate). On the layout of run 08 it failed on every descriptor input and on
``scan_en``::

    func FF desc_data[0]: 12 hold buffers, where a lag of 24.3 ps explains 7
    func FF desc_data[10]: 10 hold buffers, where a lag of 24.3 ps explains 7
    func FF desc_data[11]: 9 hold buffers, where a lag of 26.8 ps explains 7
    (93 more descriptor inputs)
    func FF scan_en: 5 hold buffers, where a lag of 0.0 ps explains 4

Not checked: the padding that the router adds for crosstalk is off, and the
sign-off has no crosstalk analysis, so hold under coupling is unchecked, as
it was before.
