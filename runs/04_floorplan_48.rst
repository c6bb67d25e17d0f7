Run 04: floorplan at 48% utilization
====================================

The macros were packed into the 48% outline at aspect 1.4: a core of
262.17 x 187.11 um (die 264.33 x 189.27 um), thirds at x = 88.11 and
176.22 um. The rewrite macro moved from the east edge to the middle third,
since the east third has 17.9 um beside its macro columns and the rewrite
column needs 22.7 um. Placement regions hold the gather registers in their
channels; left free, the placer put the read-select registers beside W/3 and
all four read buses crossed the inner meter and counter columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without regions
     - With regions
   * - placed WNS
     - +42.3 ps
     - -2.8 ps
   * - WNS at the global-route estimate
     - -17.3 ps
     - -13.1 ps
   * - gcells over 115%
     - 261
     - 166
   * - tightest gcell
     - 121% at the east counter pin edge
     - 120% over the outer west meter column

Utilization was 48.00% at the floorplan and 48.46% after placement. The
floorplan check passed 47 of 47 items and the trial global route had no
overflow. The one failing path at placement runs from
``u_gather_west.read_forward_held`` to the 128 read-select muxes, which the
timing repair after the clock tree is expected to close.
