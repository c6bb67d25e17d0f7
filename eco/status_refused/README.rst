Refused-access ECO
==================

Revision 4 of the slice adds ``refused``, bit 4 of ``STATUS``: it is set at
the end of every APB access that ends with ``apb_pslverr`` and cleared when a
command starts or by the APB reset, and ``ID`` bits 7:0 read 4. The
*Interface* document, sections Registers and Revision 4, gives the function.
The patches apply on top of ``eco/drop_red``, ``grade/1200mhz``,
``grade/spare_base`` and ``eco/ef_yellow``, in that order, and the revision
is built at 833 ps on the compact derivative's routed database.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``model.patch``
     - a model of the APB side's ``STATUS`` register with the refused bit
       and the refusal rules, and the model's own tests of each case of the
       interface's Revision 4 table
   * - ``rtl.patch``
     - the bit's register on the free ``pclk``, written every cycle with its
       next value since a spare flop has no reset pin, its read in
       ``STATUS``, and ``ID`` revision 4
   * - ``tb.patch``
     - the testbench's own copy of the bit, kept from the bus and compared
       at every ``STATUS`` read of every run, the cases of the Revision 4
       table in the registers run, and the bit through each reset and both
       in the resets run, with an access in the first cycle after each
       reset; ``ID`` reads 4

The bench list is revision 3's, twelve runs, since the new checks sit in the
registers and resets runs and every other run reads ``STATUS`` through the
same comparison. The sources are made by ``scripts/eco_source.py`` with the
five folders in the order above, for example into ``build/rev4/src``.
