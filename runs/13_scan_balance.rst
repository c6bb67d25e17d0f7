Run 13: scan chains balanced across the two clocks
==================================================

Chains 0 to 6 held 430 or 431 ``clk`` flops each and chain 7 held all 572
``pclk`` flops, so chain 7 set the shift of every pattern at 572 cycles. The
eight port pairs are fixed. The stitch now cuts the ``clk`` flops into six
chains and the ``pclk`` flops into two (commit 5b5034c). The ports of chain 6
moved from the east third into the APB pin group, and the shift constraints
time ``scan_in[6]`` and ``scan_out[6]`` against ``pclk``. Chains that mixed
the clocks were rejected for the reasons given in the specification (Scan).

``make eco`` ran at 4 threads on the unchanged synthesized netlist (the same
file, by its hash) and was followed by ``signoff run --only
crossings,slack,electrical``, the scan-shift check and its fault runs, the
floorplan check and the clock report. The layout of commit 3323e75 was built
and judged the same way in a separate checkout for the figures before. The
stitch step reported::

    scan: chain 0 (clk) of 501 flops
    scan: chain 1 (clk) of 502 flops
    ...
    scan: chain 5 (clk) of 502 flops
    scan: chain 6 (pclk) of 286 flops
    scan: chain 7 (pclk) of 286 flops

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock before
     - Flops before
     - Clock after
     - Flops after
   * - 0
     - ``clk``
     - 430
     - ``clk``
     - 501
   * - 1 to 5
     - ``clk``
     - 430
     - ``clk``
     - 502
   * - 6
     - ``clk``
     - 431
     - ``pclk``
     - 286
   * - 7
     - ``pclk``
     - 572
     - ``pclk``
     - 286
   * - shift cycles per pattern
     -
     - 572
     -
     - 502
   * - shift time per pattern at 10 ns
     -
     - 5.72 us
     -
     - 5.02 us

The scan shift through the routed netlist (``7_eco.v``) passed, and each
fault run was caught::

    chain 6 (pclk): 286 flops measured, 286 stitched, scan_out true, 0 of 7028 outputs wrong, 0 flops out of order
    chain 7 (pclk): 286 flops measured, 286 stitched, scan_out true, 0 of 7028 outputs wrong, 0 flops out of order
    scan shift: PASS, 8 chains
    scan fault cut: found
    scan fault short: found
    scan fault swap: found
    scan fault cross: found

The floorplan check passed 48 of 48 items and reads
``clk chains of [501, 502, 502, 502, 502, 502] flops; pclk chains of [286, 286] flops``.
On the layout of 3323e75 the same check fails ``scan.domains`` and
``scan.ends``, since chain 6 there is clocked by ``clk``. The placed,
stitched netlist was proved equal to the RTL with ``scan_en`` at 0, and the
early sign-off on the placed DEF passed its five checks with 19,446 timed
endpoints, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - crossings
     - 8 of 8 passed
     - 8 of 8 passed
   * - setup slack at SS, ``func``
     - +59.6 ps
     - +53.9 ps
   * - setup slack at SS, ``shift``
     - +182.1 ps
     - +208.7 ps
   * - hold slack at FF, both modes
     - +10.1 ps
     - +11.9 ps
   * - electrical
     - 13 of 13 passed
     - 13 of 13 passed
   * - cells after the ECO
     - 18,320
     - 17,410
   * - cell area
     - 2,749.2 um\ :sup:`2`
     - 2,657.2 um\ :sup:`2`
   * - global-route wire length
     - 528,831 um
     - 511,955 um

The worst ``func`` setup path is the meter's refill loop before and after
(``u_buckets.u_meter.mantissa_committed[4]`` to
``refill_committed_full``, which scan does not touch). Its 5.7 ps loss comes
from the placement that follows the new stitch order. Hold repair in the
global-route and ECO stages inserted 1,257 buffers against 2,138 before,
where the worst endpoints were ``SI`` pins, and that accounts for the
smaller cell count. The ``pclk`` tree now has four port
registers in ``shift`` mode, and the clock report still passes at 254.6 ps
of ``clk`` insertion and 34.6 ps of skew at SS.

Not run: the whole sign-off. ``runs/signoff.csv`` still holds the figures
of run 08, and the cell area (3.3% lower) and the setup slack (9.6% lower)
are outside the record's 2%, so the next ``make signoff`` must record them
again. The README and the specification's sizing section give the cell
count of run 08 until then.
