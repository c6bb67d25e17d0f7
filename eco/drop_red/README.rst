Drop-red ECO
============

Revision 2 of the slice adds the profile's drop-red bit (bit 9): a descriptor
that the meter colors red is dropped when its profile has the bit set, and
``ID`` bits 7:0 read 2. The *Interface* document, sections Meter, Table words
and Registers, gives the function. The change is made on release 1.0's
routed database, so release 1.0's sources stay as they are and still build
and sign off.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``model.patch``
     - the reference model's drop rule, a profile field for bit 9, the
       directed case ``drop_red.hex`` and its generator, and the model's own
       tests of the new rule
   * - ``rtl.patch``
     - bit 9 follows the color-blind bit through the classifier and travels
       east with the handle in transit stages 3 to 5; the verdict drops a red
       descriptor when it is set; ``ID`` reads revision 2
   * - ``tb.patch``
     - the testbench's reference drop rule, the check of ``ID``, reserved PHB
       codes in the random BA maps, profile writes under traffic, and the
       run ``test=drop_red``

``make eco-source`` applies the patches in name order, with no fuzz, to a
copy of the release sources in ``build/eco/drop_red/src``, and writes a
design description that names the copies. From there the revision is built
as follows:

#. ``make eco-synth`` synthesizes the patched RTL with the release's
   synthesis settings.
#. ``make eco-patch`` compares that netlist with release 1.0's routed
   netlist and writes the gates to add and the nets to reconnect.
#. ``make eco-layout`` applies them to release 1.0's final database in one
   stage (``flow/eco_function.tcl``) and writes ``8_drop_red``.
#. ``make eco-handoff`` writes the revision's GDS and views.

``signoff/tcb_drop_red.toml`` signs the revision off against the same
locked limits, with release 1.0's routed layout as the frozen start. The run
record of the ECO is *Runs*, run 16.
