EF yellow-pass ECO
==================

Revision 3 of the slice adds the profile's yellow-pass bit (bit 10): an EF
descriptor that the meter colors yellow is not dropped when its profile has
the bit set, and ``ID`` bits 7:0 read 3. The *Interface* document, sections
Meter, Table words and Registers, gives the function. The patches apply on
top of ``eco/drop_red``, ``grade/1200mhz`` and ``grade/spare_base``, in that
order, and the revision is built at 833 ps like the 1.2 GHz grade.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``design.patch``
     - the revision's bench list, in which ``test=ef_yellow`` takes the place
       of ``test=drop_red``
   * - ``model.patch``
     - the reference model's drop rule, a profile field for bit 10, the
       directed case ``ef_yellow.hex`` and its generator, the model's own
       tests of the new rule, and the stored-only profile bits of the
       classify case moved to bits 31:11
   * - ``rtl.patch``
     - bit 10 follows the drop-red bit through the classifier and the transit
       stages on spare flops of the free clock; the verdict keeps a yellow EF
       descriptor when it is set; ``ID`` reads revision 3
   * - ``tb.patch``
     - the testbench's reference drop rule, the check of ``ID``, bit 10 in the
       random profiles, and the run ``test=ef_yellow``: the directed case,
       then profile writes of bits 8 to 10 under full traffic

The sources are made by ``scripts/eco_source.py`` with the four folders in
the order above, for example into ``build/rev3/src``.

Bench list
----------

The sign-off takes at most twelve runs, and the grade's list already holds
twelve. Revision 3 keeps eleven of them and puts ``test=ef_yellow`` in the
place of ``test=drop_red``, because the new run holds everything that the
old one checked:

* Its case meets every PHB code with every color under each of the eight
  settings of bits 8, 9 and 10, so the four settings of ``drop_red.hex``
  are among them, and it checks the tokens and counts of dropped and of
  passed descriptors exactly.
* Its profile writes under traffic switch bit 9 alone, bit 10 alone in both
  metering modes, and bit 8 alone and together with bit 9 or bit 10, so the
  switch of bit 9 is still checked in flight.

The other eleven runs check units that bit 10 does not reach, and they are
kept whole. The random traffic of the workload, sweep, backpressure, mixed,
registers and resets runs sets bit 10 on the second and third subscriber, so
yellow EF descriptors of both kinds reach the verdict there as well. The
classify, rules, rates, meter_write and buckets cases leave bit 10 clear.
``test=drop_red`` and ``drop_red.hex`` stay in the testbench and the model
and can be run by hand.
