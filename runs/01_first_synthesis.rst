Run 01: first synthesis at full size
====================================

The complete RTL, with ``RULES_PER_TEMPLATE`` at 8, was synthesized at the
slow corner with LVT first and SLVT allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 12,267, plus 22 macros
   * - flip-flops
     - 3,694, all with a scan twin but the 4 reset synchronizer flops
   * - standard-cell area
     - 1,944 um2
   * - SLVT share
     - 3.9%
   * - clock gates
     - 52, all kept
   * - worst setup, synthesis estimate
     - +6 ps, ``u_buckets.u_meter`` refill product
   * - worst setup, ideal clocks, no wires
     - +38 ps
   * - equivalence to the RTL
     - proved

The plan expected about 48,000 instances and 6,500 um2 of cells. The design
is complete at a quarter of that, and ``RULES_PER_TEMPLATE`` is already at its
largest setting, so 8 was kept and the planned size was corrected in the
specification (Sizing parameter) instead of padding the design.

Not checked in this run: hold at the fast corner, and any layout effect.
