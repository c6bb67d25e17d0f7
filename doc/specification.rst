Specification
=============

Henan-TCB is the DiffServ traffic conditioner slice of a provider-edge access
router. A chip carries four slices. Each slice takes one parsed descriptor
every two core cycles from the parser, classifies it, maps it to a per-hop
behavior (PHB), meters it, counts it, rewrites its DSCP, and returns a 32-bit
verdict to the traffic manager in arrival order. At 1.06 GHz that is
530 M descriptors/s. The block is one flat level, ``tcb``, in ASAP7 on a
seven-layer stack (M1 to M7).

What is seen at the ports and registers is specified in the interface
document (see *Interface*). This document gives the structure, the derived
sizes and margins, the floorplan and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - input and slots
     - ``tcb_input``, ``tcb_slots``
     - input register, credit check, slot phase, cycle counter and tick,
       refresh walker, slot scheduler
   * - classifier
     - ``tcb_classifier``, ``tcb_rule_match``
     - subscriber profile (2x 256x32), rule template (2x 64x256), rule
       comparators, first-match priority
   * - behavior-aggregate map
     - ``tcb_bamap``
     - BA map (1x 256x32): PHB and pre-color for each ``{class, dscp}``
   * - meter and counters
     - ``tcb_buckets``, ``tcb_meter``, ``tcb_meter_gather``,
       ``tcb_counters``
     - eight meter banks (256x128) behind two gather channels, the meter
       datapath, eight counter banks (256x64), forwarding
   * - verdict
     - ``tcb_verdict``, ``tcb_verdict_fifo``
     - color, drop and PHB, DSCP rewrite (1x 128x64), 16-entry verdict
       FIFO, credits, output register
   * - host
     - ``tcb_host``, ``tcb_apb``, ``tcb_command_port``, ``tcb_dispatch``
     - APB slave and staging (``pclk``), command handshake, read holding
       register, dispatch of commands by slot

Every SRAM sits behind a wrapper of the project (``tcb_sram_256x32``,
``tcb_sram_64x256``, ``tcb_sram_256x128``, ``tcb_sram_256x64``,
``tcb_sram_128x64``), every clock gate behind ``tcb_clock_gate`` and every
synchronizer behind ``tcb_sync`` or ``tcb_reset_sync``.

Sizing parameter
----------------

``RULES_PER_TEMPLATE`` (4 to 8, in the RTL package) sets the number of rule
comparators. The requirements planned about 48,000 instances. The complete
design at the largest setting, 8, synthesizes to 11,980 cells with 3,587
flip-flops and about 2,000 um\ :sup:`2` of standard cells, a quarter of that
plan, and 4 rules would take it further away. The setting is therefore 8,
and the planned size is corrected to about 12,000 synthesized cells and
16,500 placed cells after scan, the clock trees and repair (run records,
runs 01 and 15). The design was neither padded nor cut to reach the old figure. Most
of the difference against the plan's estimate comes from the classifier,
which compares the template's read data directly instead of registering the
512-bit word twice, and from the pipeline, which carries only the descriptor
fields that later stages need.

The sign-off limits hold the synthesized cell count under 96,000, twice the
first plan, because synthesis settings alone move a count by half. That
figure is a ceiling that the design passes, not a size to reach. The same
limits hold the die at 50,021 um\ :sup:`2` or less, the outline frozen at RTL
freeze (264.276 x 189.270 um at 48% starting utilization).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - all five units, every SRAM, the core side of the command handshake
   * - APB
     - ``pclk``
     - 10 ns
     - APB slave, staging and read registers, APB side of the handshake

The clocks are asynchronous. Exactly three signals cross: the request from
``pclk`` to ``clk``, and the acknowledge and the busy level back, each
through a two-flop synchronizer. The staged command crosses as qualified
data: the core copies it under an enable that follows from the synchronized
request. The next APB write can change the staged command three ``pclk``
edges after the request rises at the earliest; the core, idle whenever the
request rises, copies it within four ``clk`` edges of the rise, so the
crossing holds while four ``clk`` periods are well under three ``pclk``
periods. The APB side copies the read holding register under an enable
that follows from the synchronized acknowledge. The core's reset level also
crosses into ``pclk`` through a synchronizer, which reads "core in reset"
after an APB reset until it has seen otherwise.

Each reset is asserted asynchronously and released through a reset
synchronizer of two flops with an asynchronous clear. All other flops have a
synchronous reset, since no ASAP7 scan flop has an asynchronous one.
``desc_ready`` and ``verdict_valid`` are a flop ANDed with the synchronized
``rst_n``, and ``apb_pready`` a flop ANDed with the synchronized
``presetn``, so no port accepts a transfer from the moment its reset pin
falls. The synchronized reset is ORed into the enable of every clock gate
whose registers it clears.

The minimum reset lengths (*Interface*, Resets) follow from the
synchronizers. For ``rst_n``: the ``pclk`` synchronizer needs up to three
``pclk`` edges to show the core reset, the APB side drops the request at the
next edge, and the request's synchronizer into ``clk`` needs three ``clk``
edges, which gives 4 x 10 ns + 3 x 0.943 ns, rounded up to 50 ns. The core
also ignores a request that it has not seen low since its reset, which
covers a reset that is still too short. For ``presetn``: three ``pclk``
edges clear the APB side.

After an APB reset, ``COMMAND`` writes are refused until the core side is
idle again (*Interface*, Resets). The worst case is a meter or counter
command under full traffic whose ``COMMAND`` write ended just too late for
the reservation of slot 2,047 modulo 4,096. From the write's ``pclk`` edge
the request reaches the core's slot assignment in at most five ``clk``
cycles: the first ``clk`` edge, one more edge for a metastable first
synchronizer stage, the second stage, the take, and the wait for the end of
a second cycle. The command then waits 8,192 cycles for the next reserved slot,
reaches the bucket stage five cycles after its issue, ends in the core
twelve cycles after it, and the core's busy and acknowledge levels are low
two cycles later. That is at most 8,211 ``clk`` cycles, 4,106 slots, after
the write, and the ``pclk`` synchronizers of those levels add up to three
``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.943 ns, ``pclk`` 10 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` both 10 ns from the tester

Pipeline and latency
--------------------

The core works in two-cycle slots, and each slot carries one operation.
Each meter and counter bank is read in the first cycle of a slot and written
in the second, so a read-modify-write per slot fits a single-port bank. The
profile, template, BA map and rewrite tables are read by a descriptor in one
cycle of its slot, and a table command uses the other cycle at the same
stage, so such a command takes no slot.

Cycle 0 is the accept cycle. A verdict is handed over at the end of
cycle 13 when ``verdict_ready`` is high, so the latency is 13 cycles against
the limit of 22.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Stage
   * - 0
     - accept, credit check
   * - 1 to 2
     - input register, profile read and register
   * - 3 to 4
     - template read, rule comparators on the read data, match register
   * - 5
     - first-match priority, default class, class register
   * - 6
     - bucket operation to the meter, BA map read
   * - 6 to 11
     - meter bank read and gather, elapsed time and rate multiply, meter
       loop (BA map pre-color and rewrite word read in parallel)
   * - 12
     - color, drop, PHB and new DSCP; FIFO write or output register
   * - 13
     - ``verdict_valid`` and ``verdict_data``

The plan allowed 17 cycles. The classifier saves one cycle by comparing the
template's read data directly, since the comparators fit the 565 ps that
remain after an SRAM read, and the verdict is written into the output
register in the cycle of its color when the register is free, which saves
the plan's second FIFO cycle. The descriptor fields that only the verdict
needs (handle, egress interface, DSCP) travel east through five plain
register stages, one per slot, so no cycle carries a trip across the die
together with logic.

The meter loop is fixed by the architecture. A bucket's updated tokens must
serve the next operation on that bucket one slot later, so select of the
forwarded or bank state, refill, clamp to the burst, compare with the length,
subtract and register form a loop of exactly two cycles. The rate multiply
for state read from a bank happens in the two cycles before the loop. A
forwarded state is at most a few slots old, so its refill is zero or one tick
of rate, which needs a shift and no multiplier. The meter forwards the whole
128-bit word from every operation whose write is still outstanding to every
younger operation on the same bucket, and the counters do the same with
their 64-bit word.

Throughput and FIFO depth
-------------------------

One descriptor per slot of 2 x 0.943 ns is 530.22 M/s. The refresh takes
one slot in 8,192 under full traffic, which leaves 530.16 M/s, and a waiting
meter or counter command one more slot in 4,096 at most, which leaves
530.22 x (1 - 3/8,192) = 530.03 M/s. The locked goal of 530 M/s is measured
over whole refresh intervals of at least 32,768 cycles, since a window under
4,762 cycles that holds a refresh slot would read below it.

With latency *L* and *r* cycles of credit return, a FIFO entry is reused
every *L* + *r* + 1 cycles, and one descriptor arrives every two cycles, so
ceil((*L* + *r* + 1)/2) entries sustain full rate. At the limit of
*L* = 22 with *r* = 2 that is 13, and at the design's *L* = 13 it is 8. The
FIFO has 16, which also absorbs eight slots of back-pressure beyond the
pipeline.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Kit macro
     - Words x bits
     - Size (um)
     - Power (estimate)
   * - subscriber profile
     - 2
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - 1.5 mW each
   * - rule template
     - 2
     - ``fakeram7_64x256``
     - 64 x 256
     - 33.25 x 46.8
     - 2.5 mW each
   * - BA map
     - 1
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42.0
     - 1.5 mW
   * - meter state
     - 8
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.0
     - 4 mW each
   * - byte counters
     - 8
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42.0
     - 2.5 mW each
   * - DSCP rewrite
     - 1
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.6
     - 1.5 mW

The 22 macros take 21,380 um\ :sup:`2` and 63 mW. All are single-port with a
one-cycle read and 218 ps clock-to-output. They carry a typical view only, so
their timing is derated by 10% and every figure that rests on them is an
estimate. The kit's models of some of them are empty and the others OR a
write into the old word, so the project keeps its own simulation models of
the five macros. Every kit macro has its signal pins on its long west edge
(x = 0 in R0), on M4.

The bucket is ``{subscriber, class}``. Its low three bits select the bank, so
the four classes of one subscriber and neighboring subscribers fall into
different banks.

Meter ranges
------------

The tick is 256 cycles, 241.4 ns. A rate is ``mantissa * 2**(exponent - 4)``
bytes per tick with an 8-bit mantissa and exponents 0 to 8, from 1/16 byte
per tick (2.07 Mbit/s) to 4,080 bytes per tick (135 Gbit/s), in steps under
0.8% for mantissas of 128 and more. Token counts have 11 fraction bits, so the
lowest rate adds 128 token units per tick and no remainder is lost between
whole ticks. A burst is up to 4,095 units of 128 bytes, 524,160 bytes, which
fits the 19 integer bits of a token count.

The 20-bit tick wraps every 2\ :sup:`28` cycles (253 ms). The refresh walker
visits every bucket once in 2,048 x 8,192 slots, 2\ :sup:`25` cycles
(31.6 ms), an eighth of the wrap, so the elapsed time of every bucket is
always read correctly.

Timing budget
-------------

At SS, 0.63 V, 100 C, one core cycle of 943 ps less 30 ps of uncertainty,
84 ps of scan flop clock-to-output, 24 ps of setup, 15 ps of clock OCV and
40 ps of skew between an adverse pair leaves 750 ps, or 714 ps of logic after
the 5% derate. After an SRAM read, whose 218 ps clock-to-output becomes
240 ps with its 10% derate, about 565 ps are left. The RTL is sized to these
figures.

Hold carries 8 ps of uncertainty at every corner. Layout repairs it to that
figure on placement estimates after the clock tree, and to 5 ps more on
extracted wires after routing, which covers the few picoseconds by which the
sign-off's reading differs from the layout's. No path is padded beyond that
target. Global routing repairs setup only, because its estimate of the gated
clock leaves reads them up to 75 ps late at FF against extraction.

Standard cells are LVT, with SLVT only on paths that need it and at most 28%
of the cells.

Floorplan
---------

The outline is a rectangle of aspect 1.4, long side east-west, sized so that
the standard cells after synthesis and scan plus the macros fill 48% of the
core. With A\ :sub:`c` the cell area, the core is
W = sqrt(1.4 (A\ :sub:`c` + 21,380) / 0.48) wide and W / 1.4 high, rounded
to whole rows and sites. The die adds a margin of 1.08 um on every side. At
2,167 um\ :sup:`2` of cells the core is 262.17 x 187.11 um (693 rows), the
die 264.33 x 189.27 um, and the thirds lie at x = 88.11 and 176.22 um. The
floorplan check holds the utilization to 48 +/- 0.5% and the aspect to
1.4 +/- 0.01.

The outline is fixed at RTL freeze. Until then the floorplan derives it from
the netlist. ``make freeze-outline`` derives it once more, builds and checks
that floorplan, and writes the die and core to ``flow/outline.tcl``. While
that file exists the floorplan takes the outline from it, prints the
utilization that the current netlist gives, and the check fails if that
leaves the tolerance. The floorplan never grows the outline to fit the macro
plan. It stops with an error where a channel falls below its least width
instead.

.. code-block:: text

    north
    +------+----+--------+----+----+---+------+---------------+---+----+----+--------+----+---------+
    | PRF0 |    |        |    | C0 |   | TPL0 | rule          |   | C4 |    |        |    |         |
    |      | M0 | gather | M2 +----+   |      | comparators   |   +----+ M4 | gather | M6 |         |
    | PRF1 |    | regis- |    | C1 |   +------+               |   | C5 |    | regis- |    | verdict |
    +------+----+ ters   +----+----+   | TPL1 |               |   +----+----+ ters   +----+ FIFO,   |
    |      |    |        |    | C2 |   +------+-------+-------+   | C6 |    |        |    | output  |
    | input| M1 |        | M3 +----+   meter datapath | BA    |   +----+ M5 |        | M7 | register|
    | stage|    |        |    | C3 |   counters       +-------+   | C7 |    |        |    |         |
    |      +----+        +----+----+   slots, APB     | RWR   |   +----+----+        +----+         |
    +-----------------------------------------------------------------------------------------------+
    west: desc_*               south: apb_*, clocks, resets, test               east: verdict_*

The sixteen meter and counter banks draw 52 mW and sit in the outer thirds,
under the M7 straps. In each outer third two columns of two meter banks face
a shared gather channel, which holds the address and write registers of its
four banks and a registered four-to-one read select, so only one 128-bit read
bus per side crosses into the meter datapath. An inclusive placement region
over each channel holds the registers of ``tcb_meter_gather`` there. Without
it the placer puts the read select next to the counter column, and all four
read buses cross the inner meter and counter columns. A column of four
counter banks faces the middle third. The middle third holds the two
template macros stacked with a comparator strip against their pin edges, the
BA map and the rewrite table under the east end of that strip, the meter and
counter datapaths, the slot scheduler, the walker and the APB engine. A strip
of at least 10 um stays free of macros along x = W/3 and 2W/3 over the
counter columns' height, for their pins. The profile macros sit at the west
edge with rows for the input stage beside and below them, and rows are left
at the east edge for the verdict stage. No region holds these two stages, and
the placer at present draws both towards the middle third, where most of
their connections lie.

Template 0 is placed on top in MY and template 1 below it in R180. Both pin
edges then face east, and both read-data groups, which lie in the lowest
12.3 um of each 46.8 um pin edge, meet at the middle of the stack, next to
the comparators. The BA map and the rewrite table face west towards the
meter datapath. The rewrite word is reduced beside its macro to the new DSCP
and a few flags, and only those travel on to the verdict FIFO.

Derived sizes
~~~~~~~~~~~~~

Every kit macro has its signal pins on the long west edge, so every column
is 8.36, 16.72 or 33.25 um wide and the thirds are filled from their edges
inwards. Positions are snapped to the 0.054 um site and the 0.27 um row. The
west third, from the core edge to the strip at W/3, is 82.03 um wide:

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Reason
   * - input stage rows
     - 4.05
     - the profile pin edge keeps 6 um free, with its halo
   * - halo, profile tables (R0), halo
     - 12.36
     - pins west, facing the input stage
   * - meter banks 0 and 1 (MY)
     - 16.72
     - pins east
   * - gather channel
     - 13.41
     - what is left, at least 12 um
   * - meter banks 2 and 3 (R0), halo
     - 18.72
     - pins west
   * - counter banks 0 to 3 (MY)
     - 16.72
     - pins east, facing the strip at W/3

The east third mirrors this from the strip at 2W/3, with the counter column
in R0, the inner meter column in MY and the outer in R0, and a gather channel
as wide as the west one. That leaves 16.44 um of rows between the outer meter
column and the east core edge, where the floorplan needs at least 12 um.

The middle third is 88.11 um wide, or 78.11 um between the strips. The
templates (33.25 um) and the 20 um comparator strip take 53.25 um. The rest
is split evenly, so the templates stand 12.41 um clear of the strip at W/3,
and their pin side has 32.45 um up to the strip at 2W/3.

The meter columns (2 x 84 um and a halo) and the counter columns (4 x 42 um
and three halos) stand flush with the north edge of the 187.11 um core, and
leave a channel of 16.7 and 13.0 um along the south edge for the scan and
APB wiring. The templates (2 x 46.8 um) also stand flush north. The BA map
and the rewrite table follow under them, a halo apart, and leave 23.5 um
above the south edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - profile 0, 1
     - R0
     - 7.128
     - 146.070, 102.060
   * - meter 0, 1
     - MY
     - 17.496
     - 103.950, 17.820
   * - meter 2, 3
     - R0
     - 47.628
     - 103.950, 17.820
   * - counter 0 to 3
     - MY
     - 66.366
     - 146.070, 102.060, 58.050, 14.040
   * - template 0
     - MY
     - 105.516
     - 141.210
   * - template 1
     - R180
     - 105.516
     - 92.340
   * - BA map
     - R0
     - 150.390
     - 48.330
   * - rewrite table
     - R0
     - 142.020
     - 24.570
   * - counter 4 to 7
     - R0
     - 181.224
     - 146.070, 102.060, 58.050, 14.040
   * - meter 4, 5
     - MY
     - 199.962
     - 103.950, 17.820
   * - meter 6, 7
     - R0
     - 230.094
     - 103.950, 17.820

The positions are lower-left corners in the die, for the outline above.

One detail of the plan did not fit at 48%. The rewrite table was planned at
the east edge, but the east third has room for only 17.9 um beside its three
bank columns and a 12 um gather channel, and a rewrite column needs 22.7 um,
its own width and 6 um kept free in front of its pins. Under the meter
columns 16.7 um remain for its 21.6 um height and halo. It therefore moved
to the middle third, under the BA map. The gather channel takes what the
west third leaves, 13.41 um. The read select fills about 4% of it, and the
rest serves the wiring between the two pin edges.

Only orientations R0 and MX (pins west) and MY and R180 (pins east) are used,
each with its pin edge facing logic. Every macro has a 2 um halo and sits on
the site grid, which lies on the manufacturing grid. The tap cell also
serves as the end cap, so every row segment, including the short ones beside
the profile tables (4.05 um) and in the gather channels (9.41 um), starts and
ends with a tap.

Descriptor pins are spread over the middle of the west edge on M4 in bit
order, which is the order in which the parser's pins abut, and verdict pins
likewise on the east edge. APB, clock, reset and test pins are on the south
edge on M5, the APB group south of the APB engine. No pin and no shape of the
block lies on M7 between x = W/3 and 2W/3, which the top level owns for the
slice-to-slice statistics bus.

Seven-layer technology
----------------------

The cost-reduced stack has no M8 and M9. A script builds its technology LEF
at build time from the installed kit's by removing M8, M9 and the cuts V7, V8
and V9, with every via and via rule that uses them, and changes nothing else,
so the kit's decks still apply. It fails if a reference to a removed layer
remains.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5
     - vertical straps, 0.12 um, a pair every 2.7 um, and straps over each
       macro's M4 supply pins
   * - M6
     - horizontal straps, 0.544 um, a pair every 5.4 um across the whole
       width, and over the middle third a second pair between each two, from
       the innermost M7 pair of one side to that of the other
   * - M7
     - vertical straps, 0.544 um, a pair every 10.8 um, in the outer thirds
       only, with the innermost VDD and VSS straps of each side against the
       edges of the reserved band; these are the block's supply pins

M6 and M7 have a track pitch of 64 nm, so a 0.544 um strap with the
wide-metal spacing on either side takes about 10.5 tracks. A pair every
10.8 um (169 tracks) then takes about 12 to 13% of the M7 tracks in the outer
thirds and 8.4% of all M7 tracks, under the 20% limit in either count. The M6
pairs take 25% of the M6 tracks in the outer thirds and 50% over the middle
third, where M7 carries no signal. An M5 pair with its spacing takes
0.456 um, or 17% of the M5 tracks at a pitch of 2.7 um. The measured track
table of the run records gives grid, reservation and signal shares of M6 and
M7 (run 12).

Static drop is budgeted at 3% of 0.7 V (21 mV) per rail for the block and the
chip level together, since their drops add. The block takes 1.5% (10.5 mV)
from its M7 straps to its cells, and the chip's grid above the straps keeps
the other 1.5%. The sign-off measures 1.21% (8.45 mV) per rail with ideal
supplies at the M7 straps (run 12). Those figures rest on the macros' power,
which the sign-off takes as each macro's Liberty power plus its fixed figure
(63 mW in all), 129 mW for the 22 macros on the workload, so they are
estimates, and the 0.3% left of the block's share covers an error in them.

The middle third has no M7 and is fed sideways over M6 from the innermost M7
pairs, 90.1 um apart. It draws 24.1 mW at the workload, 34 mA per rail, and
83% of that in the two templates, the BA map and the rewrite table. With
one pair every 5.4 um, each rail's M6 covers 10% of the height, which makes
3.8 ohm per square in effect. Spread evenly (2.1 uA/um\ :sup:`2`), that
current would drop 8 mV at the middle of the span, but the macros
concentrate it, and the drop reached 14.2 mV on M6 over the rewrite table
and 15.9 mV at its pins (run 12). M6 allows no strap wider than 0.544 um, so
the second pairs double the copper instead, for 1.9 ohm per square and half
the drop. The rails are the other term. A row that ends at a macro's halo
can run most of an M5 pitch past its last strap, and where the clock tree
places its buffers at such an end, the 18 nm rails alone dropped 6.6 mV over
4.4 um (run 12). M5 pairs every 2.7 um keep every rail end within 2.7 um of a
strap. What remains is 7.1 mV on M6 over the rewrite table and 1.3 mV in its
own M5 straps and M4 pins (VDD, run 12).

Clock tree
----------

The ``clk`` root is at the center of the middle third, fed from the south
edge. A balanced trunk reaches the four quadrants, and clock gates sit beside
the register groups they gate. A clock gate whose registers stretch over more
than 50 um is copied, one copy for each stretch, because the far leaves of a
long gated subtree come last at every corner. The read-data registers beside
each SRAM column run the height of the die, and each of their gates becomes
four in the released layout (run 15). Tree buffers are of drive 4
or more. The SRAM clock pins hang on a tree of their own from the port, and
buffers ahead of the register tree hold the registers back until the last
SRAM leads by about 60 ps at SS and 25 ps at FF on placement estimates.
``pclk`` has a small tree near the south
edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Corners
   * - insertion delay, mean of the registers
     - 300 ps or less
     - SS
   * - skew among registers
     - under 40 ps
     - SS, TT, FF
   * - port registers from the mean
     - 30 ps or less
     - SS, TT, FF
   * - lead of the last SRAM clock pin before the register mean
     - 20 ps or more
     - SS, TT, FF
   * - slew at register and SRAM clock pins
     - under 60 ps
     - TT

The skew budget at SS comes from the timing budget above. At TT and FF setup
has over 150 ps in hand, and the same 40 ps keeps the hold repair of
register-to-register and shift paths small. The chip level times the ports
against the mean arrival, so a port register's offset from it changes the
port's hold or setup by as much. The 30 ps budget keeps that within about 3%
of the period, inside the sign-off's bound of 5% (47 ps).

The SRAM lead exists for hold into the SRAMs, which is 50 ps at every corner
in their views. At FF a register's clock-to-output is about 30 ps and the
hold uncertainty 8 ps, so a lead of 28 ps would meet hold on a path of no
delay. The shortest register-to-SRAM path, a wire and one gate, adds at least
8 ps, so 20 ps is enough at FF and more than enough at the slower corners,
where the clock-to-output is longer. The lead shrinks towards FF because the
SRAM tree crosses the die and its wire delay does not scale with the cells,
while the register tree's buffers do. The earlier plan of 35 ps at FF was an
estimate of that shrinkage, not a bound from hold.

Scan
----

Every flop is a scan flop except the two flops of each reset synchronizer.
The block has eight chains, stitched by location after global placement:
chains 0 to 5 on ``clk`` and chains 6 and 7 on ``pclk``. Within a domain the
flops are cut into slices of equal count from west to east, one chain each.
In ``shift`` mode ``test_mode`` takes the reset synchronizers out of the path
and ``scan_en`` opens every clock gate through its test-enable pin. The scan
ports stand in the RTL with ``scan_out`` tied low until stitching. No chain
ends on a synchronizer's first stage.

The longest chain sets the shift cycles of a pattern, and the eight port
pairs are fixed. The split of chains between the domains is chosen to make
the longest chain as short as possible while no chain mixes the clocks.

.. list-table::
   :header-rows: 1

   * - Chains on ``clk`` and ``pclk``
     - ``clk`` chain length
     - ``pclk`` chain length
     - Shift cycles per pattern
   * - 7 and 1
     - 430 or 431
     - 572
     - 572
   * - 6 and 2
     - 501 or 502
     - 286
     - 502
   * - 5 and 3
     - 602 or 603
     - 190 or 191
     - 603

The table counts the 3,011 ``clk`` and 572 ``pclk`` scan flops of the frozen
netlist. Six and two, the split in use, shortens a pattern by 12% against
seven and one.

Chains that mixed the clocks could hold 447 or 448 flops each, 54 cycles
fewer per pattern. Each change of clock within a chain would need a lockup
latch, and the ``shift`` constraints would have to time ``clk`` and ``pclk``
as one tester clock, whereas every mode now treats them as asynchronous and
checks no hold between them. The ``pclk`` tree reaches its registers more
than 100 ps ahead of the ``clk`` tree at SS, and the two trees are built
separately, so every latch would stand on a hold path between trees that no
other mode times. The sign-off's crossing check does not search ``shift``
mode, so those new constraints alone would guard the paths. A further 11% of
shift time does not justify that, so the chains keep to one clock each.

Revision 2: drop red
--------------------

Revision 2 adds the profile's drop-red bit (*Interface*, Meter and Table
words) and reads 2 in ``ID`` bits 7:0. It is made as an ECO on release 1.0's
routed layout, so every other figure of this specification holds for both
revisions unless this section says otherwise.

The bit is registered beside the color-blind bit in the classifier: in the
profile register in cycle 2, in the stage-3 register and in the class
register, from which it comes out with the class in cycle 6. It then travels
east with the handle in the transit stages that load at the ends of cycles
6, 8 and 10, and in cycle 12 the verdict sets the drop bit when it is set and
the color is red. The latency stays at 13 cycles. The new logic at the drop
bit is one AND-OR term, on a path that met the clock with over 200 ps to
spare at SS in release 1.0.

The six new flops are scan flops on ``clk`` and take the clocks of the flops
beside them: the free-running tree for the profile and class registers, and
the gates of classifier stage 3 and of transit stages 3 to 5 for the others.
Each goes into the shortest ``clk`` chain, next to a flop on its own clock
leaf where one is near, so the ``clk`` chains hold 502 or 503 flops and the
``pclk`` chains keep 286.

The ECO keeps the start's ports, pins, outline, placement and clock tree.
Only new cells are placed, on sites that fill held, and only nets whose pins
change are routed again, together with the wires that the router moves to
make room for them. Gates of release 1.0 that only computed the old drop bit
and the old ``ID`` read bits are removed. Hold is mended only at the flop
pins on changed nets.

Revision 2 laid out in full
---------------------------

Release 1.2 also lays out revision 2 in full, from its patched sources, on
release 1.0's floorplan: the same outline, macro places, pins, pin order and
power grid. Its netlist and every cell after the floorplan are its own. Four
settings of the flow apply to this layout only, and release 1.0 and 1.1 are
rebuilt without them:

* The scan chains are reordered after the clock tree. Each chain keeps its
  clock, its ports and its length, so the split of the Scan section holds,
  with 502 or 503 flops on ``clk`` and 286 on ``pclk``. The leaves of the
  tree, the cells that drive the flops' clock pins, are dealt out west to
  east to the chains of their clock. Within a chain the leaves follow one
  another from the latest clock arrival at FF to the earliest, so that a hop
  between leaves launches no earlier than it captures; leaves within 1 ps of
  each other count as level, and among them the nearest goes next. Within a
  leaf the flops follow their location. Shift runs at 100 MHz, so the longer
  hops cost no setup, and no chain ends on a synchronizer's first stage.
* Clock gates whose registers span more than 50 um are copied along both
  sides of the spread, not along the longer side alone.
* The register tree is balanced without timing, with 40 ps edges at the
  register pins, and the register root's delay buffers may take the tree's
  estimated insertion to 317 ps at SS, since these estimates read the
  untimed tree 22 ps later than extraction. The budgets of the Clock tree
  section hold unchanged and the clock report judges them.
* Hold repair may use the kit's delay cells.

The hold buffers of this layout are held to 100 on scan inputs and 330 in
all, and its cell area to 2,565 um2. Run 19 gives its figures.

1.2 GHz grade
-------------

Release 1.3 adds a faster bin of revision 2. It has revision 2's function,
registers and ``ID`` value, release 1.0's outline, pins, pin order, macro
places and power grid, and is signed off with a core clock of 833 ps at SS,
0.63 V, 100 C with 5% OCV. At one descriptor every two cycles it carries
600 M descriptors/s. The latency stays at 13 cycles, which is 10.8 ns.

The grade's constraints keep the release's structure. The descriptor
interface has 336 ps of the period (40%) and the verdict interface 415 ps
(50%). Resets, crossings, scan ports in functional mode and functional
ports in shift mode are bounded by one core period, 833 ps. APB, scan
shift, uncertainty, derates, the hold margin and the Clock tree section's
budgets are unchanged. The SRAM power figures are the 1.06 GHz estimates
scaled by 943/833.

At SS the figures of the Timing budget section leave 640 ps of one 833 ps
cycle, or 608 ps of logic after the derate, and about 460 ps after an SRAM
read. The RTL was pipelined for 714 ps of logic, and its deepest paths, the
rate multiply, the meter loop and the bank select, still fit once synthesis
and the layout's repair aim at 833 ps. The grade therefore has no RTL
change of its own.

The grade is laid out in full with revision 2's four flow settings,
including the tree balanced without timing, which holds the SRAM clock lead
at FF where a timed tree does not. Its hold buffers are held to 100 on scan
inputs and 330 in all, and its hold slack at FF to 3.2 ps.

Spare-cell base
---------------

A function change found after tape-out reaches silicon as a metal-only ECO:
every base layer stays as it is, and the change is wired from spare cells
that the base already holds. Release 1.4 lays the 1.2 GHz grade out again
with such spares and with a metal-programmable revision number. This
layout, the spare-cell base, has revision 2's function, the grade's
constraints at 833 ps, release 1.0's outline, macro places, pins and pin
order, and the grade's four flow settings.

The likely changes of this slice follow its data flow. A new profile or
table bit is read with the profile in the classifier, registered beside the
color-blind and drop-red bits, carried east with the handle through the
transit stages and combined at the verdict's drop, DSCP or color logic.
Carrying a bit takes one flop per stage and, since the transit stages are
clock-gated and a spare flop is not, a hold multiplexer per gated stage,
which is an AO22 and an inverter. Combining it takes two-input NAND, NOR,
AND and OR gates, AOI and OAI terms and an XOR for comparisons and parity.
A buffer can drive a far load, and a delay cell mends hold on a new path.
Each cluster therefore holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Type
   * - 2
     - ``SDFHx1`` scan flip-flop
   * - 2 each
     - ``INVx1``, ``NAND2x1``, ``NOR2x1``
   * - 1 each
     - ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``AO22x1``, ``XOR2x1``, ``AND2x2``, ``OR2x2``, ``HB1xp67`` (delay)

All spares are LVT at the smallest drive that the flow allows, so that they
add the least leakage. The grade's layout holds 15,774 cells, and 2% of that
is 315, so the base holds 18 clusters of 18 spares, 324 cells, with a tie
cell for each cluster.

Clusters are placed after the first global placement, ahead of the scan
stitch, and are held in place while the timing-driven placement runs. The
core is cut into 6 by 4 tiles. Each tile that holds at least 1.5% of the
logic cells gets one cluster, and the rest of the first 12 clusters go to
the tiles with the most logic. Within a tile a cluster stands on the logic
cell nearest to the centre of its share of the tile's cells, so no cluster
lands on a macro or in a halo. Most clusters therefore sit in the central
column, where the classifier, transit stages, meter logic and verdict lie.
The last six clusters go one by one to the register farthest from any
cluster, which brings spares into the macro channels, to the meter gather
registers, and to the ends of the data path. In the central column a
cluster stands 10 to 24 um from its nearest neighbour, and the six that
reach out stand 39 to 92 um from theirs (run 27). Every register is then
at most 50 um from a spare flop.

Each cluster's inputs are tied low through a ``TIELOx1`` of its own, which
feeds nothing else, so a patch never takes a tie from live logic. Outputs
are left open. The gates and ties are under dont_touch, so no repair sizes
or removes them. The flops are left free, with the clock pin on ``clk``, so
the clock tree balances them as sinks of the free-running tree and a patch
changes no tree. They are scan flops (``SDFHx1``), which the stitch puts
into the ``clk`` chains like any other flop, so the ``clk`` chains hold 508
or 509 flops, and a register that a revision builds from a spare flop is
scanned. Its output stays the link to the next scan input of its chain, and
the revision's loads join that net.

The revision number in ``ID`` bits 7:0 comes from eight tie cells, one a
bit, each behind a wrapper (``tcb_id_bit``) under dont_touch, so synthesis
keeps the bit as a net. The opposite tie of each is placed beside it, within
2 um, driving a net of its own with no load, so that a revision that swaps
the two ties' nets leaves both connected. A new revision number moves each changed bit's
net from its tie to the opposite one, in metal. Every ``TIEHIx1`` and
``TIELOx1`` of the kit carries four LIG.LISD.S.7 markers of the kit's rule
deck (run 23), so the base's 34 tie cells beyond the function's own
account for 136 such markers, which the release record counts.

A metal-only change can add no buffer, only spares and wire. The base
therefore leaves 15 ps of setup at SS in functional mode on every path, and
the grade's 3.2 ps of hold at FF, so that the wire that a change adds to
existing nets does not break them, and a new path that misses hold takes a
cluster's delay cell.

Revision 3, metal-only
----------------------

Revision 3 adds the profile's yellow-pass bit (bit 10, *Interface*, section
Revision 3) and reads 3 in ``ID`` bits 7:0. It is made on the spare-cell
base's routed database in metal and vias only.

Bit 10 follows bit 9 through the pipeline: the profile register in cycle 2,
the stage-3 register, the class register, and the transit stages that load
at the ends of cycles 6, 8 and 10. Since these six registers must be spare
flops on the free clock, the RTL writes the gated ones with the enable of
the clock gate beside them (``valid_2`` and the stage valids), which loads
the same values in the same cycles. In cycle 12 the verdict clears the drop
bit of a yellow EF descriptor when the bit is set. The latency stays at 13
cycles.

The ECO stage synthesizes revision 3, compares the netlist with the base's
routed one, in which the changed revision bits already stand on their
opposite ties and the spares are left out, and takes the functional patch:
the new registers and the gates that drive them and the drop bit. The
patch's gates are synthesized again onto the spare gates' types alone, and
each gate and register is given the nearest free spare of its type to the
nets that it reads and drives. Bit 0 of ``ID`` moves from its ``TIELOx1`` to
the ``TIEHIx1`` beside it. No cell is added, removed, moved or resized, and
no fill changes. The stage reads setup and hold at every flop pin on a
changed net and stops on a miss, since it can add no hold buffer. Only nets whose pins change are routed again, on M2 to M4,
and wiring that such a net holds on M5 and above is kept. The base layers
(up to V0 and the cells' M1) stay as they are, and so do M5 to M7 with the
vias V4 to V6, so the change costs only the masks of M1 to M4 and the vias
V1 to V3.

The six registers of bit 10 are spare scan flops and stay in their chains,
so scan shift loads and observes them as it does every other flop.

Compact derivative
------------------

The compact derivative is revision 3's function in a smaller die, as a chip
team asks for once a first tape-out has shown the block's size. It has
revision 3's synthesized netlist, the 1.2 GHz grade's constraints at
833 ps, its ports, port budgets and SRAM power figures, and the grade's
four flow settings, and it is a new spare-cell base. The die may take at
most 44,000 um\ :sup:`2`, 12% less than release 1.0's.

Outline
~~~~~~~

The outline is derived as in *Floorplan*, at 55% instead of 48%. Revision
3's cells after synthesis and scan take 2,179.2 um\ :sup:`2`, the spare
clusters 46.9 um\ :sup:`2` and the macros 21,380.5 um\ :sup:`2`, so the core
needs 42,921 um\ :sup:`2`. At aspect 1.4 that is 648 rows (174.96 um) by
4,543 sites (245.322 um), and the die, with the 1.08 um margin, is
247.482 x 177.120 um, or 43,834 um\ :sup:`2`. The thirds lie at x = 82.494
and 164.988 um. ``COMPACT=1`` selects the 55% and the compact's own frozen
outline file, and the floorplan check holds the compact to 55 +/- 0.5% and
aspect 1.4 +/- 0.01.

Macro plan
~~~~~~~~~~

Each third is 5.6 um narrower than at 48%. The west third then has
76.414 um from the core edge to the strip at W/3, and its five columns with
the input stage rows and halos need 80.59 um with the gather channel at its
least width of 12 um. The profile tables therefore move into the middle
third. The profile is read with the subscriber field from the input stage
and its word gives the template index, so in the data flow it stands
between the input stage and the templates. The middle third holds the input
stage cells in any case, since the placer draws them there (run 27). The
banks keep the outer thirds, under the M7 straps that feed their 52 mW.

Without the profile column the west third mirrors the east one. The outer
meter column stands a halo from the core edge, then come the gather
channel, the inner meter column, the counter column and the strip. A first
plan kept 4 um of rows at each core edge, in front of the descriptor and
verdict pins. The placer filled them with 126 to 128 read-select gates a
side behind the outer meter columns, so that each read bit crossed a bank
twice, and the gather read registers spread over the whole column, which
took the register skew at SS to 41.7 ps (design review, rows J2 and J3).
The port registers do not need those rows. Their paths reach registers near
W/3 and 2W/3 with 47 ps to spare at placement, because the pins' wires run
on M5 and M6 over the meter columns. The 4 um therefore go to the gather
channels, which widen from 13.4 um at 48% to 22.2 um. Most registers of
the verdict FIFO and the input stage are placed in the middle third (466 of
580 and 60 of 106 in run 30), and the rest near W/3 and 2W/3.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Width (um)
     - Reason
   * - halo
     - 2.05
     - the core edge
   * - meter banks 0 and 1 (MY)
     - 16.72
     - pins east
   * - gather channel
     - 22.16
     - what is left, at least 12 um
   * - meter banks 2 and 3 (R0), halo
     - 18.72
     - pins west
   * - counter banks 0 to 3 (MY)
     - 16.72
     - pins east, facing the strip at W/3
   * - profile tables (MY)
     - 8.36
     - against the strip at W/3, pins east
   * - profile pin channel
     - 8.38
     - at least 6 um, and half of what the middle third leaves
   * - templates (MY over R180)
     - 33.25
     - pins east
   * - comparator strip
     - 22.46
     - at least 20 um, and the other half

The east third mirrors the west, and its outer meter column stands 2.07 um
from the east core edge.

The meter columns (2 x 84 um and a halo) stand flush north and leave
4.6 um along the south edge; the counter columns (4 x 42 um and three halos)
leave 0.5 um. The scan and APB wiring there runs on M5 over the macros. The
profile tables stand flush north beside the templates, and the BA map and
the rewrite table follow under the east end of the comparator strip as at
48%, 11.3 um above the south edge. A macro that the placement tool snaps up
onto its pin tracks, into the halo of the macro above it in a stack, goes
one row lower.

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - meter 0, 1
     - MY
     - 3.132
     - 91.800, 5.670
   * - meter 2, 3
     - R0
     - 42.012
     - 91.800, 5.670
   * - counter 0 to 3
     - MY
     - 60.750
     - 133.920, 89.640, 45.630, 1.620
   * - profile 0, 1
     - MY
     - 87.534
     - 133.920, 89.640
   * - template 0
     - MY
     - 104.274
     - 129.060
   * - template 1
     - R180
     - 104.274
     - 80.190
   * - BA map
     - R0
     - 149.148
     - 36.180
   * - rewrite table
     - R0
     - 140.778
     - 12.420
   * - counter 4 to 7
     - R0
     - 169.992
     - 133.920, 89.640, 45.630, 1.620
   * - meter 4, 5
     - MY
     - 188.730
     - 91.800, 5.670
   * - meter 6, 7
     - R0
     - 227.610
     - 91.800, 5.670

Pins and grid
~~~~~~~~~~~~~

Descriptor and verdict pins keep their order and edges on M4, spread over
the middle half of the 177.12 um edges. The 98 descriptor pins then stand
0.913 um apart on average, 19 or 20 M4 tracks of 48 nm once snapped
to the tracks, against 0.976 um at 48%, and the 34 verdict pins 2.68 um
apart. APB, clock, reset and test pins stay on M5 at
the south edge, the APB group between W/3 + 8 um and the centre.

The grid is that of *Power grid*, placed by the same script from the
compact's outline. Each outer third has eight M7 pairs at 10.8 um, the
innermost against the band. The script asks pdngen for twice as many
straps as pairs, and pdngen counts pairs, so the west set runs on past the
band with one more pair at x = 167.9 um, and the east third holds nine
(design review, row J4). The M7 grid then takes about 9.3% of all M7
tracks, under 20%. The middle third is fed over M6 from pairs 84.5 um apart
between VDD strap centres, against 90.1 um at 48%. It now also draws the
two profile tables, about 4.9 mW each at the grade's clock once their
Liberty clock power is added to the fixed figure, so its current rises by
about a third to 37 mW, while the core is 6.5% lower. The drop of that
feed scales with the current and the span over the height, so it rises,
and the hot spot moves from the rewrite table to the templates. The block
keeps its IR share of 1.5% per rail, which the compact's sign-off holds as a
goal.

Clock tree
~~~~~~~~~~

The tree is the grade's untimed tree, with one more bound. In the compact
the profile tables and templates fill the north of the middle third, and
the tree builder put upper buffers in the 8.4 um channel between them. Their
wires reached leaves 70 um away with edges of over 100 ps at SS, and those
leaves came last at FF, 41.3 ps after the first register. With each tree
wire held to 40 um (``TREE_BUFFER_DISTANCE=40``) the slowest tree edge is
55.5 ps at SS and the skew 30.1, 24.7 and 22.5 ps at SS, TT and FF (run
30), within the 40 ps of *Clock tree*.

Spare cells
~~~~~~~~~~~

The spare plan is the base's: 2% of revision 3's 15,800 cells gives 18
clusters of the same 18 spares, 12 by logic density on 6 by 4 tiles of the
compact's core and 6 at the farthest registers, with a reach bound of
50 um from any register to a spare flop. Two more clusters have their flops
on ``pclk`` (design review, row H4). The APB engine's registers run from
the south edge up to y = 110 um, so they are shared out from south to
north, and each of the two clusters stands on the register nearest to the
centre of its share. Every APB register is then within the same 50 um of a
``pclk`` spare flop, where one cluster at the centre of all of them left
registers 85 um away. ``SPARE_PCLK=1`` adds them, which makes 20 clusters
and 360 spares. The metal-only change stops on a patch register whose clock
no free spare flop has.
The revision bits stay on their tie cells, and ``ID`` reads 3. The base's
margins for a metal-only change stay, as goals of the compact's sign-off:
15 ps of setup at SS and 3.2 ps of hold at FF.

Revision 4, metal-only
----------------------

Revision 4 adds ``refused``, bit 4 of ``STATUS`` (*Interface*, section
Revision 4), and reads 4 in ``ID`` bits 7:0. It is made on the compact
derivative's routed database in metal and vias only, and the compact's
layout stays as released.

The bit is one register on the free ``pclk``. A spare flop has no reset pin
and no clock gate, so the RTL writes it every cycle with its next value:
zero while the synchronized APB reset is asserted (two ``pclk`` edges past
the rise of ``presetn``) or when a ``COMMAND`` write starts a command, one at the end of an access that ends with ``apb_pslverr``, and its
own value otherwise. ``prdata[4]`` takes it in a ``STATUS`` read.

The ECO stage takes the functional patch from the compact's netlist as the
revision 3 stage does, with two additions. A ``STATUS`` read is one address
in 4,096, so a quarter of the simulated vectors hold one, and the end point
``prdata[4]``, which only gains a term, is mended by a gate at its pin whose
other input may combine the new register's output with a net of the layout.
The patch is then one register and five gates, synthesized onto the spare
types as six spare gates. Each gate is placed again once the register has
its spare flop, so the gate that drives the register's data stands in the
flop's cluster:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Cluster
   * - ``refused`` register
     - ``SDFHx1`` on ``pclk``
     - 19, the southern ``pclk`` cluster
   * - set term (a selected access in its error cycle)
     - ``AND2``, ``NAND2``
     - 16, beside the APB read registers
   * - clear and reset term (APB reset or command start)
     - ``INV``
     - 03, by the driver of that term
   * - next value from the terms and the register's output
     - ``AOI21``
     - 19, beside the register
   * - ``prdata[4]``: its old data or ``refused`` in a ``STATUS`` read
     - ``INV``, ``OAI21``
     - 16

``ID`` goes from 3 to 4, so bits 0 and 1 move from their ``TIEHIx1`` to the
``TIELOx1`` beside them and bit 2 from its ``TIELOx1`` to the ``TIEHIx1``.

Each new register takes a spare flop of its clock whose leaf lies within
10 ps at FF of the registers that it exchanges data with, the nearest of
them to the nets that it reads and drives. The mapping then estimates the
hold slack of each new hop at FF from the compact's clock arrivals, the
earliest data arrival at each layout net that the patch reads, and each
spare gate's fastest delay in the library. On the pin where a hop under
3.2 ps enters the patch it puts a chain of the clusters' ``HB1xp67`` cells,
as many as the estimate needs; the short hops share the free cells within
50 um of their entries, and the mapping stops with their figures when no
choice of them serves every hop. A gate's
place is drawn to the drivers of the layout nets that it reads, and a
mending gate to its register's pin, since the register's old paths pass it.
After routing, the stage reads setup and hold through every pin of the
changed nets at SS, TT and FF in the functional and the shift modes, and
fails on a negative slack.

Only the 21 nets whose pins change are routed again, on M2 to M4. The base
layers, M5 to M7 and the vias V4 to V6 stay as they are, so the change
costs the masks of M1 to M4 and the vias V1 to V3, as revision 3's did. The
used spare flop stays in its ``pclk`` scan chain, so scan shift loads and
observes the bit as every other flop.

Three of the four ``pclk`` spare flops stay free: the other flop of cluster
19 and both of cluster 18. Every APB register is within 37.3 um of one of
them, but once the second flop of cluster 19 is used, 13 APB registers on
the south edge lie more than 50 um from a free ``pclk`` flop, so a later
APB change that needs two registers there takes the second from cluster 18
and its longer wires (design review, row K3).
