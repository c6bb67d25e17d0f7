Run 11: clock tree at every corner
==================================

The clock report of run 08 read, for ``clk`` in ``func``, register skew of
38.4, 41.8 and 44.6 ps at SS, TT and FF, port registers up to 26.7, 30.2 and
32.4 ps from the mean, and SRAM leads of 30.3 to 61.4 ps at FF. The plan held
skew to 40 ps and port registers to 30 ps, and the report checked SS only.

The latest registers at every corner were the input registers and the
read-data registers of the west SRAM column. Each group sits behind one
clock gate and runs the height of the die (170 um). The tree builder served
the input registers with one buffer driving ten drive-3 leaves over that
length, with a 100 ps edge at the leaves' inputs. Such a subtree comes last
at SS and further behind at FF, where its wire delay stays and the cells'
delays shrink::

    u_input.u_data_gate.u_icg/GCLK        29.8 ps  (FF, ICGx2)
    clkbuf_0__05828_/Y                    14.6 ps  (BUFx12f, 49.6 fF, 10 leaves over 170 um)
    clkbuf_leaf_7__05828_/Y               46.8 ps  (BUFx3, 15 flops)
    u_input.input_data[56]/CLK           198.2 ps  against a mean of 163.5 ps

Trials on the same netlist, each to the end of the flow and read with the
clock report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Skew SS / TT / FF (ps)
     - Port registers, worst (ps)
     - Result
   * - tree builder's own gate cloning (51 gates became 249)
     - 46.8 / 46.2 / 46.4
     - 26.7
     - rejected, skew grew
   * - gates copied by span, stock buffers
     - 55.4 / 43.5 / 40.6
     - 36.2
     - rejected, the copies' leaves on drive 2 and 3 buffers came last
   * - gates copied by span, drive 4 and up, tree evened out
     - 33.8 / 30.9 / 29.8
     - 16.0
     - kept
   * - the same, tree built without timing
     - (tree 48 ps at SS)
     - 
     - rejected, setup at SS fell to +17 ps in layout
   * - SRAM tree with a 55 ps slew aim
     - 
     - 
     - rejected, the last SRAM lagged the registers at FF

The flow now copies every clock gate whose registers span more than 50 um,
one copy for each stretch, placed at the middle of its registers (19 copies
in the released layout, the read-data gates of both SRAM columns into four
each and the input registers' gate into two). The trees
are built of drive 4 and stronger buffers and evened out across the corners
after they are built.

The SRAM lead shrinks towards FF for a cause that the register tree cannot
remove: the SRAM tree crosses the die on wires whose delay does not scale,
and the buffers that hold the registers back do. Another buffer there would
take the register insertion over 300 ps at SS. The specification therefore
derives the lead from hold into the SRAMs at every corner, 20 ps, in place of
the plan's estimate of 35 ps at FF. SRAM inputs carry 3 hold
buffers.

.. list-table::
   :header-rows: 1

   * - ``clk``, func
     - Run 08
     - release (run 15)
     - Budget
   * - insertion at SS
     - 262.0 ps
     - 274.6 ps
     - 300 ps or less
   * - skew at SS, TT, FF
     - 38.4, 41.8, 44.6 ps
     - 34.6, 34.6, 36.6 ps
     - under 40 ps
   * - port registers from the mean, SS, TT, FF
     - 26.7, 30.2, 32.4 ps
     - 10.0, 9.3, 9.3 ps
     - 30 ps or less
   * - SRAM lead at SS, TT, FF
     - 77.9, 48.3, 30.3 ps
     - 75.4, 44.4, 25.5 ps
     - 20 ps or more
   * - register and SRAM pin slew at TT
     - 46.7 ps
     - 35.1 ps
     - under 60 ps

The report now holds every corner to these budgets. On the layout of run 08
it fails at TT and FF::

    func TT clk: skew 41.8 ps, not under 40 ps
    func TT clk: a port register 30.2 ps from the mean, over 30 ps
    func FF clk: skew 44.6 ps, not under 40 ps
    func FF clk: a port register 32.4 ps from the mean, over 30 ps

Not checked: the tree's buffers themselves see edges of up to 115 ps
at their inputs on the SRAM tree, which the sign-off's electrical check
passes and no budget bounds.
