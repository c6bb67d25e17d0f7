Run 25: the corrected testbench, the views' joint inputs and shift-mode reports
=============================================================================

This run covers the work between release 1.3 (run 24) and the release 1.3.1
run (run 26), on the grade's build of run 23 in ``build/g1200``, whose routed
DEF is unchanged (``c162621f...``). The lock was copied first. Its one change
is in ``eco/drop_red/tb.patch``: the testbench's switch check keeps release
1.0's ``e.has_alternative``, so a descriptor accepted after a rewrite write
has ended is no longer held to an alternative that was computed from an empty
entry (review finding F4, run 23).

The grade's function checks at 833 ps
-------------------------------------

``signoff run signoff/tcb_1200mhz.toml --only
lock,design,bench,coverage,mutants,gatesim`` on the working tree of 7ccaecd
with the lock copied (committed as 5f16f20), in 2 min 12 s:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        16 of 16 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  gatesim      24 of 24 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 129 s
    figures: bench_mdesc_per_s=600.17 bench_latency_cycles=13

The five rows of ``tb/pending`` were dropped and the file with them. The
stand-in (``tests/standin``, ``make g1200-mixed-standin``) went too: it ran
the mixed test with a copy of the testbench that had the condition restored,
which the lock now holds. Its third run, meant to show that the copy still
fails RTL whose rewrite table loses its writes, failed on an unknown
``verdict_data`` and not on the switch check, so it did not show what it was
meant to; the sign-off's mutants are the measure of the bench.

.. list-table:: Coverage and mutants, revision 2 at 943 ps and the grade at 833 ps
   :header-rows: 1

   * - Figure
     - Revision 2 at 943 ps (runs 17, 20 and 26)
     - Grade at 833 ps (this run)
   * - lines
     - 100%, 516 of 516
     - 100%, 516 of 516
   * - branches
     - 100%, 208 of 208
     - 100%, 208 of 208
   * - mutants, default draw
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%), 1 set aside and redrawn
   * - mutants in control logic
     - 18 of 20 (90%)
     - 18 of 20 (90%), 1 set aside and redrawn

The grade's RTL is revision 2's, byte for byte, and the draw is the same, so
the survivors are the four of runs 07 and 16, at the same places
(``tcb_verdict.sv`` lines 76 and 77, ``tcb_bamap.sv`` line 40,
``tcb_slots.sv`` line 83). Three change no output in any cycle (run 07's
traces). ``u_verdict.expedited`` inverted changes ``verdict_data[31]`` only
while ``verdict_valid`` is low, and a verdict counts only at a transfer
(interface, Ports), so no check of the testbench may look there. No surviving
mutant is one that a better test could catch, so none is listed in
``tb/pending`` and no test patch was written.

The mixed test at other phases
------------------------------

The testbench draws the ``pclk`` phase from its seed. ``make mixed-phases``
runs ``test=mixed`` in the simulator on revision 2's sources with the
corrected testbench at each period and seed where the old check failed (run
23):

.. list-table::
   :header-rows: 1

   * - Period
     - Seeds 1 to 5 (``pclk`` phase 3.645, 7.605, 5.103, 2.414, 9.002 ns)
   * - 0.943 ns
     - BENCH PASS, all five
   * - 0.9 ns
     - BENCH PASS, all five
   * - 0.87 ns
     - BENCH PASS, all five
   * - 0.833 ns
     - BENCH PASS, all five

``make mixed-phases-faults`` runs the first of them with the old check
(``tests/phases/unguarded.sed``); it fails as before:

.. code-block:: text

    0.943 1 3.645 BENCH FAIL verdict 0ae00204, expected 08000204 after the rewrite entry changed (test mixed, core cycle 13251, 12561000)

The sign-off's own simulator draws other phases from the same seeds. A
scratch configuration, not committed, ran its bench with the old check and
only ``test=mixed`` at seeds 1 to 5 at 0.833 and 0.943 ns: at 0.833 ns all
five failed (``pclk`` phase 9.312, 5.304, 3.844, 1.810 and 9.104 ns); at
0.943 ns seeds 1, 4 and 5 failed and seeds 2 and 3 passed. Seed 2 is the one
in the bench list, which is why releases 1.1 and 1.2 passed at 943 ps.

The grade's bench list was then given the four other seeds at 833 ps, so
that every sign-off would run more than one phase. The runs passed and cost
little, since the sign-off runs them side by side: bench 38 s, coverage
42 s, gate simulation 116 s and mutants 120 s, against 42, 45, 119 and 129 s
with the twelve runs. The sign-off's ``design`` check failed it, though:

.. code-block:: text

    fail bench/runs: 16 runs (at most 12)

The sign-off takes twelve bench runs at most and the grade's list already
has twelve, each of which another item needs, so the list stays as it was.
The other phases are held by ``make mixed-phases`` in CI and in ``make
signoff``, in the simulator, not in the sign-off's bench.

The timing views' joint inputs (release 1.3 review)
---------------------------------------------------

The grade's view read ``verdict_ready``'s setup at SS 8.23 ps pessimistic
against flat timing (0.99% of the period, run 23). In the router's
session the worst path leaves ``verdict_ready``, passes six buffering gates
and ``_15638_``, an ``AO33x2`` whose inputs ``A1`` and ``B1`` hang on one
net, and ends at ``u_verdict_fifo.verdict_data[10]`` (in flat timing the
worst is ``[18]``). Input slew, load and interpolation between table points
were ruled out: with both slews set to a table point (``clk`` 20 ps,
``verdict_ready`` 10 ps) and no driving cells, the view's falling setup
constraint was 11.61 ps, and the same path in the router's session gave
11.62 ps, while flat timing in OpenSTA gave 3.35 ps. The two readings part at one
arc, ``_15638_`` from ``B1`` to ``Y``, falling: 88.33 ps in the router's
timer against 80.00 ps in OpenSTA at the same slew (62.3 ps) and load
(8.65 fF). The router's delay calculation adds a term that it prints as
"Inputs that switch together", for gate inputs that carry one signal. The
sign-off's timer (OpenROAD, on the sign-off's own database and SPEF) prints
no such term for that arc, and neither does OpenSTA, in which the views
check times the block flat and the chip level times the views.

The hand-off session now turns the joint inputs off before it writes the
views (``tools/handoff_stage.tcl``). With that, the view's constraint at the
same table point is 3.45 ps, and the grade's views check reads:

.. code-block:: text

    verdict_ready      setup  u_verdict_fifo.verdict_data[18]$_DFFE_PP_/D     67.98    67.91   -0.07     0.01     68.38
    largest difference 0.25% of the period: -2.12 ps, TT desc_data[*] setup
    view_timing: PASS, tolerance 1% of the clock period

``make views-joint-change`` writes each corner's view again with the joint
inputs on, as up to release 1.3, and compares the two table by table
(``flow/view_change.py``, which stops on a file that it cannot read, as a cut
view showed). On the grade:

.. code-block:: text

    tcb_ss.lib: 40 of 934 tables changed
      hold_rising          largest change    3.78 ps at apb_paddr[3] from pclk (fall_constraint)
      minimum_period       largest change    5.71 ps at pclk from pclk (rise_constraint)
      setup_rising         largest change    9.28 ps at apb_paddr[11] from pclk (fall_constraint)
    tcb_tt.lib: 49 of 934 tables changed
      hold_rising          largest change    0.57 ps at apb_paddr[9] from pclk (rise_constraint)
      minimum_period       largest change    6.22 ps at clk from clk (rise_constraint)
      setup_rising         largest change    7.08 ps at apb_paddr[11] from pclk (fall_constraint)
    tcb_ff.lib: 36 of 934 tables changed
      hold_rising          largest change    2.86 ps at apb_paddr[4] from pclk (fall_constraint)
      minimum_period       largest change    5.32 ps at pclk from pclk (rise_constraint)
      setup_rising         largest change    6.13 ps at apb_paddr[11] from pclk (fall_constraint)

Only setup, hold and minimum-period tables changed; no clock-to-output or
clock-tree table did. Every view of the other three layouts
changes in the same way; run 26 compares them with release 1.3's.

Shift-mode reports after each stage (release 1.3 review)
--------------------------------------------------------

The stages time the flow's constraints, the functional ones with
``scan_en`` free, so the grade's shift-mode setup (+32.4 ps at SS, on the
one-period bound of the APB inputs) was seen only at sign-off.
``flow/shift_report.tcl`` now reads each saved stage in a session of its
own, on the stage's own wires, against the shift constraints, and writes
nothing back; ``make place`` and ``make eco`` make these reports. A report
whose session fails, or whose log lacks a corner's figures, fails the make
and leaves no report file: a copy of the shift constraints that names a port
the block does not have stopped the grade's placement report so. On the
grade (SS; hold at FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wires
     - Shift setup at SS
     - Shift hold at FF
     - Functional setup at SS, same stage
   * - placement
     - estimated, ideal clocks
     - -4.4 ps
     - -5.0 ps
     - -64.5 ps (run 21: the verdict outputs' wire)
   * - tree
     - estimated
     - -40.3 ps
     - +5.7 ps
     - +30.8 ps
   * - global route
     - estimated on the routes
     - -60.0 ps
     - -11.6 ps
     - +12.7 ps
   * - route
     - extracted
     - -21.2 ps
     - -13.3 ps
     - +9.1 ps
   * - ECO stage (final)
     - extracted
     - -23.0 ps
     - +11.3 ps
     - +8.3 ps
   * - sign-off
     - sign-off's extraction
     - +32.4 ps
     - +5.9 ps
     - +24.4 ps

The worst shift path at every stage is ``apb_paddr[11]`` to
``u_host.u_apb.prdata[23]``, a 770 ps path under an 833 ps bound. The tree
stage's timing repair, which times only the functional constraints, took it
from -4.4 to -40.3 ps, and global route to -60.0 ps; routing and the ECO
stage brought it back to -23.0 ps. The flow reads that path 55 ps slower
than sign-off, more than the 16 ps it gives up on the functional worst path,
because the whole path is data: with the sign-off's SPEF in the same session
the final stage reads +22.2 ps (the router's extraction gives the path's nets
more capacitance, 36.75 fF against 30.83 fF on ``rebuffer2290``), and the
joint inputs, which the stages keep on, account for most of the remaining
10 ps. The released layouts' DEFs are unchanged, since the reports only read
the saved stages (run 26).
