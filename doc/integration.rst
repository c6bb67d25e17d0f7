Integration notes
=================

The slice is one hard block, ``tcb``, built on the seven-layer stack (M1 to
M7). A chip places four copies. This document gives what the chip level needs
to place, connect, time and power each copy. The port behavior is in the
interface document, and the structure in the specification.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tcb.gds``, with the kit's cells as instances and the SRAM macros as
       references
   * - abstract
     - ``tcb.lef``
   * - timing
     - ``tcb_ss.lib``, ``tcb_tt.lib``, ``tcb_ff.lib``, one session per corner
   * - netlist
     - ``tcb.v``
   * - parasitics
     - ``tcb_ss.spef``, ``tcb_tt.spef``, ``tcb_ff.spef``
   * - constraints
     - ``tcb_func.sdc``, ``tcb_shift.sdc``
   * - technology
     - ``tech.lef``, the seven-layer technology that the block was built on

The seven-layer technology LEF is made at build time by the technology script
from the installed kit's, without M8, M9, V7, V8 and V9. The chip level uses
the same script, so the stock decks apply to both.

Pin order
---------

The descriptor pins lie on the west edge on M4 and the verdict pins on the
east edge on M4, each group spread over the middle of its edge in bit order,
which is the order in which the parser's and the traffic manager's pins abut.
Each group spans the middle half of its edge, from a quarter to three
quarters of the height, with the handshake pins first:

.. list-table::
   :header-rows: 1

   * - Edge
     - Order from south to north, or from west to east
   * - west
     - ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to ``desc_data[95]``
   * - east
     - ``verdict_valid``, ``verdict_ready``, ``verdict_data[0]`` to
       ``verdict_data[31]``
   * - south, west third
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
   * - south, middle third
     - ``scan_in[7]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[0..11]``, ``apb_pwdata[0..31]``, ``presetn``, ``pclk``,
       then ``test_mode``, ``scan_en``, ``clk``, ``rst_n`` at the center,
       then ``apb_prdata[0..31]``, ``apb_pready``, ``apb_pslverr``,
       ``scan_out[7]``
   * - south, east third
     - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[6]``, ``scan_out[6]``

The west and east pins are on M4 and the south pins on M5. The exact
coordinates are in the abstract and in the placed DEF. The
floorplan check holds every pin to its edge, layer and order.

Reserved band
-------------

The chip level owns the M7 tracks over the middle third of the block's width
(x from W/3 to 2W/3) for the slice-to-slice statistics bus. The block has no
pin, wire, strap or blockage on M7 there. The abstract shows the band as
free.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS, 0.544 um wide, a
pair every 10.8 um in the outer thirds. The innermost pair of each side
stands against the reserved band. The chip level joins them from above or
from the side on M7 outside the band. The static drop inside the block is
held to its share of the 3% budget per rail.

Clocks and resets
-----------------

``clk`` (0.943 ns) and ``pclk`` (10 ns) are asynchronous and enter on the
south edge. Both resets are asserted asynchronously and released inside the
block by its own synchronizers, so the chip level needs only to hold each
reset low for its minimum length with both clocks running (``rst_n`` 50 ns,
``presetn`` 30 ns).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver and load
   * - ``desc_*``
     - ``clk``
     - 0.38 ns
     - 0.38 ns
     - ``BUFx2_ASAP7_75t_L``, 4 fF
   * - ``verdict_*``
     - ``clk``
     - 0.47 ns
     - 0.47 ns
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_L``, 10 fF
   * - ``scan_in*``, ``scan_out*``
     - tester, ``shift`` mode
     - 4.5 ns
     - 4.5 ns
     - ``BUFx2_ASAP7_75t_L``, 10 fF

Port delays count from the mean clock arrival at the block's registers. The
parser abuts the west edge, and the traffic manager lies across the spine from
the east edge, which its larger budget covers.

Test
----

In ``shift`` mode both clocks come from the tester at 10 ns, and ``scan_en``
and ``test_mode`` are high. The eight chains are balanced within their clock
domains: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. The run records
give their lengths.
