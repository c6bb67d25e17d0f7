Run 22: the grade's clock tree
==============================

Release 1.2 laid revision 2 out with a tree balanced without timing
(``TREE_NO_TIMING = 1``), which cost 20.6 ps of setup at SS against
revision 1's timed tree and put the port registers up to 25.7 ps from the
mean. The grade's tree was chosen on its own worst paths from three tries
on the netlist of run 21, each taken through the whole flow at 8 threads.
Tries B and C ran on working trees before commit 75e8713, and C's settings
were not kept. Slack is the sign-off's ``--only slack,electrical``, and
skew, lead and port registers come from the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - A: untimed tree
     - B: timed tree
     - C: either tree, APB at 833 ps in layout
   * - setup at SS, ``func``
     - +24.4 ps, west gather bank select
     - +43.4 ps, meter loop
     - not routed
   * - setup at SS, ``shift``
     - +32.4 ps, ``apb_paddr[11]`` to ``prdata[23]``
     - +5.0 ps, the same path
     -
   * - hold at FF
     - +5.3 ps
     - +8.8 ps
     -
   * - register insertion at SS (mean)
     - 287.5 ps
     - 257.7 ps
     -
   * - skew at SS, TT, FF
     - 30.3, 23.3, 21.3 ps
     - 28.8, 26.3, 26.1 ps
     -
   * - SRAM clock lead at SS, TT, FF
     - 70.7, 42.4, 25.6 ps
     - 54.5, 30.5, 15.8 ps
     -
   * - port registers from the mean, worst
     - 13.9 ps
     - 16.6 ps
     -
   * - clock report
     - pass
     - fail: SRAM lead at FF under 20 ps
     -
   * - routing
     - 0 violations
     - 0 violations
     - 539 (untimed) and 529 (timed) violations left

B spends skew on the meter's paths and gains 19 ps in ``func`` at SS, but
its registers come 30 ps earlier, so the SRAM tree leads them by only
15.8 ps at FF. The tree stage holds the register root back with delay
buffers until the lead is met or the registers reach 295 ps on its
estimates, and it stopped at 271.9 ps with three buffers. B also shows that
the shift mode's APB paths are not held by layout. Shift mode bounds them by
one core period from the port, 833 ps, while layout times the functional
constraints, in which the APB ports have 4.5 ns of a 10 ns clock. Their
margin at SS depends on where placement happens to put the APB logic
(+32.4 ps in A, +5.0 ps in B).

C tried both fixes: the timed tree's bound raised to 309 ps (300 ps plus
the 14 ps by which its estimates read late, less 5 ps), and the layout's
constraints giving the APB ports 833 ps of the APB period. Placement then
pulled the APB logic together, global routing's repair left an overflow of
821 (untimed) and 863 (timed) against 81 in A, and detailed routing ended
with over 500 violations after five rounds, most of them beside
``u_bamap``'s SRAM:

.. code-block:: text

    [WARNING DRT-9910] 539 violations are left after 5 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1146 to 801 in 16 passes). Cure: fewer wires over blocks (most over u_bamap.u_bamap_sram.u_macro): ...

The grade therefore keeps the untimed tree, with revision 2's four flow
settings unchanged. It is the only one of the three that passes the clock
report and routes, its worst ``func`` path keeps +24.4 ps, and its port
registers lie within 13.9 ps of the mean against release 1.2's 25.7 ps.
The shift mode's APB margin stays a figure that only sign-off holds, and the
README lists it.
