Run 07: surviving mutants
=========================

The sign-off's default draw of mutants leaves four survivors (28 of 30 caught,
18 of 20 in control logic). Each was simulated on all eleven bench runs with
every output traced at every ``clk`` and ``pclk`` edge, and the traces were
compared with those of the unmutated RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Output cycles that differ
   * - ``u_verdict.expedited`` inverted
     - the drop bit's stage register flips while it holds; it is loaded two
       edges before the FIFO write reads it, so every verdict handed over
       carries the right bit
     - 94,111, all in ``verdict_data[31]`` while ``verdict_valid`` is low
   * - bit 0 of ``u_bamap.phb`` inverted after the capture mux
     - the register flips while it holds, and its one reader loads exactly
       two edges after the capture
     - none
   * - ``stage_valid[10]`` stuck at 1 as the load enable of ``expedited``
     - the register loads every cycle from a source that changes only at a
       descriptor's edge
     - none
   * - ``u_slots.command_waiting`` inverted
     - the stored bit is inverted only in the first cycle of a slot, which no
       reader uses
     - none

The interface defines ``verdict_data`` only for a transfer, so the first one
is outside what the testbench may check, and the other three change no output
in any cycle. They stay listed as survivors. Draws 2 and 3 gave 29 of 30 and
28 of 30, with survivors of the same kinds, a command assigned one slot later
(within the three ``pclk`` cycles that the interface allows), and the refresh
walker's bit 9, which needs 512 refreshes (8.4 M cycles), far beyond the 40 s
that the bench runs may take together.
