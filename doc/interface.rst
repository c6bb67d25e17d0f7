Interface
=========

The slice ``tcb`` takes one parsed descriptor per accepted transfer on its
west edge and returns one 32-bit verdict per descriptor, in arrival order, on
its east edge. Software reaches every table through an APB slave on the south
edge. This document gives everything that can be seen at the ports and
registers. The specification gives the structure behind them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns, or 0.833 ns in the 1.2 GHz grade
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - the slice takes the descriptor at this edge
   * - ``desc_data``
     - in
     - 96
     - ``clk``
     - the descriptor
   * - ``verdict_valid``
     - out
     - 1
     - ``clk``
     - a verdict is offered
   * - ``verdict_ready``
     - in
     - 1
     - ``clk``
     - the traffic manager takes the verdict at this edge
   * - ``verdict_data``
     - out
     - 32
     - ``clk``
     - the verdict
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer ends with an error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs (chains 0 to 5 on ``clk``, chains 6 and 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

A transfer on a valid/ready pair happens at a rising edge of ``clk`` at which
both are high. The data of a pair counts only at a transfer: while the valid
signal is low it carries no meaning and may change. Once ``verdict_valid`` is
high, it stays high and ``verdict_data`` stays unchanged until the transfer,
unless ``rst_n`` falls. The ready and valid outputs are low during the reset of their
domain, from the moment the reset pin falls.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - packet handle
   * - 28:20
     - subscriber (0 to 511)
   * - 34:29
     - DSCP
   * - 42:35
     - IP protocol
   * - 58:43
     - source port
   * - 74:59
     - destination port
   * - 88:75
     - length in bytes (0 to 16,383)
   * - 95:89
     - egress interface (0 to 127)

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - packet handle, as received
   * - 25:20
     - new DSCP
   * - 28:26
     - PHB
   * - 30:29
     - color
   * - 31
     - drop

.. list-table::
   :header-rows: 1

   * - PHB code
     - Behavior
   * - 0
     - default
   * - 1 to 4
     - AF1x to AF4x
   * - 5
     - EF
   * - 6, 7
     - reserved; metered, counted and dropped like the default PHB (so
       never in revision 1, and only by the drop-red bit in revision 2), and
       reported in the verdict as stored

.. list-table::
   :header-rows: 1

   * - Color code
     - Color
   * - 0
     - green
   * - 1
     - yellow
   * - 2
     - red
   * - 3
     - reserved; as a pre-color it is treated as red, and the meter never
       produces it

Descriptor handshake and throughput
-----------------------------------

The core works in slots of two ``clk`` cycles. Cycle 0 is the first cycle in
which the core is out of reset: when ``rst_n`` rises between two edges, the
core's synchronizer releases the logic after the second rising edge of
``clk``, and cycle 0 ends with the third. Slot *n* is made of cycles 2\ *n*
and 2\ *n* + 1.

``desc_ready`` can be high only in the first cycle of a slot, so at most one
descriptor is accepted per slot. It is high in cycle 2\ *n* when all of these
hold:

* the core is out of reset and traffic is enabled (the control table below),
* a verdict FIFO entry is free, counting every accepted descriptor whose
  verdict has not yet been handed over,
* slot *n* is not reserved for a refresh or a table command (below).

An accepted descriptor takes one of 16 verdict FIFO entries until its
verdict is handed over, so at most 16 accepted descriptors are ever waiting
for their verdicts. A verdict handed over at the edge that ends cycle *h*
frees its entry for ``desc_ready`` from cycle *h* + 3 at the latest. Verdicts leave in the order in which their descriptors were accepted. Once
accepted, a descriptor never stalls inside the slice; only a full FIFO holds
back the input.

The latency from the accept edge to the edge that hands over its verdict is
a fixed number of cycles when ``verdict_ready`` is high, at most 22. With
``desc_valid`` and ``verdict_ready`` held high and no table command, the
slice accepts 8,191 descriptors in every 8,192 slots, which is 530.16 M
descriptors/s at 0.943 ns and 600.17 M descriptors/s at 0.833 ns. A meter or
counter command under full traffic costs one more slot in 4,096 at most,
which leaves 530.03 or 600.02 M descriptors/s.

The 1.2 GHz grade of release 1.3 is revision 2 run at 0.833 ns. Every port,
register and cycle count in this document holds for it unchanged, the
latency included. ``ID`` reads 2 in both grades, since the grade is set by
the clock that the chip supplies, which software knows. Release 1.4 lays
the grade out again with spare cells, with the same ports, registers and
``ID``, and revision 3 of that layout runs at 0.833 ns as well and reads 3.
The compact derivative of release 1.5 is revision 3 in a smaller outline,
and revision 4 (release 1.6), made on it, runs at 0.833 ns and reads 4.

Slot scheduling
---------------

Each slot carries at most one operation down the pipeline: a descriptor, a
refresh of one meter bucket, or a meter or counter command. Slots are grouped
into refresh intervals of 8,192 slots (interval *k* is slots 8,192\ *k* to
8,192\ *k* + 8,191), and into command intervals of 4,096 slots.

For a slot that is not reserved (below) and in which no descriptor is
accepted, the slice takes, in order:

1. the refresh of the current refresh interval, if it has not been done yet,
2. a waiting meter or counter command,
3. nothing.

A slot is reserved, and ``desc_ready`` is low in its first cycle, when

* its number is 8,191 modulo 8,192 and the interval's refresh has not been
  done yet, or
* its number is 2,047 modulo 4,096 and a meter or counter command is waiting.

A reserved slot carries what it is reserved for, even when the other is
also due. The two kinds of reserved slot never coincide, since 8,191 modulo
4,096 is 4,095. So under full traffic
the refresh takes the last slot of each refresh interval, and a meter or
counter command waits at most 4,096 slots. Profile, template, BA map, rewrite
and control commands take no slot (see Table commands).

The refresh walker visits buckets 0, 1, 2 and so on to 2,047, then starts
again at 0, one bucket per refresh. It starts at bucket 0 after a core reset.
Refreshes run whether or not traffic is enabled.

Classification
--------------

The descriptor's subscriber selects a profile word, and the profile's
template number selects a rule template of eight rules. Rule *i* matches
when all of these hold:

* its valid bit is set,
* ``(dscp XOR dscp_value) AND dscp_mask`` is zero,
* its protocol wildcard bit is set, or the protocol equals its protocol
  value,
* ``port_low <= port <= port_high``, where ``port`` is the destination port
  if its port select bit is set and the source port otherwise.

The class is that of the matching rule with the lowest index. When no rule
matches, the class is the profile's default class. When the sizing parameter
``RULES_PER_TEMPLATE`` is below 8, rules from that number upwards never
match. The identification register gives the value.

The bucket is ``{subscriber, class}``, 11 bits. Its low three bits select one
of eight meter banks and counter banks, and its upper eight bits the word in
the bank.

The BA map entry at index ``{class, dscp}`` gives the PHB and the pre-color.

Meter
-----

Each bucket has a color-aware two-rate three-color meter (RFC 2698). Token
counts are kept in units of 1/2,048 byte.

Time is counted in ticks of 256 cycles. The tick of cycle *c* is
``floor(c / 256) mod 2**20``. A descriptor is metered at the tick of its
accept cycle (2\ *n* for slot *n*). A refresh or a meter command is applied at
the tick of the first cycle of its slot.

For a bucket whose word holds committed rate CIR, peak rate PIR, committed
and peak bursts CBS and PBS, token counts TC and TP and last tick LAST, an
operation at tick *t* first refills the buckets:

* ``elapsed = (t - LAST) mod 2**20``
* ``rate(R) = R.mantissa * 2**(min(R.exponent, 8) + 7)``, in token units per
  tick
* ``burst(B) = B * 2**18``, in token units (B counts 128-byte units)
* ``TC = min(TC + rate(CIR) * elapsed, burst(CBS))``
* ``TP = min(TP + rate(PIR) * elapsed, burst(PBS))``

A rate's value is therefore ``mantissa * 2**(exponent - 4)`` bytes per tick
for exponents 0 to 8, from 1/16 byte per tick (2.07 Mbit/s) to 4,080 bytes
per tick (135 Gbit/s). Exponents 9 to 15 read as 8. A mantissa of 128 or
more gives steps under 0.8%. Bursts reach 4,095 x 128 = 524,160 bytes. Each
burst should be at least twice its rate times the tick, so that a full tick
of refill is never clamped away by a single packet; the slice does not
enforce this.

A descriptor of length *L* bytes then takes ``B = L * 2048`` tokens. With
pre-color *P* from the BA map (3 read as red):

.. list-table::
   :header-rows: 1

   * - Mode
     - Condition, checked in order
     - Color
     - Tokens
   * - color-blind
     - ``TP < B``
     - red
     - unchanged
   * -
     - ``TC < B``
     - yellow
     - ``TP -= B``
   * -
     - otherwise
     - green
     - ``TP -= B``, ``TC -= B``
   * - color-aware
     - ``P`` is red, or ``TP < B``
     - red
     - unchanged
   * -
     - ``P`` is yellow, or ``TC < B``
     - yellow
     - ``TP -= B``
   * -
     - otherwise
     - green
     - ``TP -= B``, ``TC -= B``

The profile's color-blind bit selects the mode. Color-aware metering can only
keep or demote the pre-color. Color-blind metering ignores it, and so can
promote. Every descriptor, refresh and meter write stores the refilled and
metered tokens and sets LAST to its tick.

The PHB decides the drop bit and the new DSCP:

* EF that is not green is dropped.
* AF1x to AF4x, the default PHB and the reserved codes are never dropped
  for their PHB.
* Every PHB is metered and counted alike, and the verdict carries the color.

Revision 2 (``ID`` bits 7:0 read 2) adds the profile's drop-red bit (bit 9).
When the profile read for a descriptor has bit 9 set and the meter colors the
descriptor red, the drop bit is 1, whatever its PHB. Otherwise the drop bit is
as above. So the drop bit of revision 2 is::

    drop = (PHB is EF and color is not green) or (bit 9 and color is red)

Bit 9 changes nothing else: the new DSCP, PHB, color, tokens and counters are
those of revision 1. A dropped descriptor is counted as non-green like any
other descriptor that is not green, and a red one takes no tokens. Bit 9 is
taken from the same profile read as the template number and the color-blind
bit, so the Ordering section applies to it unchanged: a profile write in slot
*s* is seen by the descriptors of slots after *s*. In revision 1 (``ID`` bits
7:0 read 1) bit 9 is stored and read back and has no effect, and revision 2
with bit 9 clear in every profile behaves exactly as revision 1. Meter colors
are green, yellow and red only, so "red" is color code 2.

Revision 3
~~~~~~~~~~

Revision 3 (``ID`` bits 7:0 read 3) adds the profile's yellow-pass bit (bit
10). When the profile read for a descriptor has bit 10 set and the meter
colors an EF descriptor yellow, the descriptor is not dropped. A red EF
descriptor is still dropped, and bit 9 keeps its meaning. So the drop bit of
revision 3 is::

    drop = (PHB is EF and color is red)
           or (PHB is EF and color is yellow and not bit 10)
           or (bit 9 and color is red)

Bit 10 changes nothing else: the new DSCP, PHB, color, tokens and counters
are those of revision 2. A yellow EF descriptor that is not dropped takes its
peak tokens and is counted as non-green, as every yellow descriptor is. Bit 10
comes from the same profile read as bit 9, so the Ordering section applies to
it unchanged. In revisions 1 and 2 bit 10 is stored and read back and has no
effect, and revision 3 with bit 10 clear in every profile behaves exactly as
revision 2, except for ``ID``.

New DSCP and rewrite
--------------------

The rewrite entry of the egress interface holds a 6-bit DSCP field per PHB
code and a keep bit per PHB code. For PHB *p*:

* keep bit set: the new DSCP is the arriving DSCP;
* AF1x to AF4x: the new DSCP is ``(field[p] + 2 * color) mod 64``, so a field
  holding AF\ *x*\ 1 gives AF\ *x*\ 1, AF\ *x*\ 2 and AF\ *x*\ 3 for green,
  yellow and red;
* otherwise: the new DSCP is ``field[p]``.

Counters
--------

Each bucket has a 32-bit green byte counter and a 32-bit non-green byte
counter. After metering, the descriptor's length is added to the green
counter if its color is green and to the non-green counter otherwise,
dropped descriptors included. Both counters wrap modulo 2\ :sup:`32`.

Table words
-----------

Bits not listed are stored and read back, and have no effect.

Profile (512 words of 32 bits, index: subscriber):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - template number
   * - 7:6
     - default class
   * - 8
     - color-blind metering
   * - 9
     - drop red (revision 2): a descriptor that the meter colors red is
       dropped, whatever its PHB. Stored only in revision 1.
   * - 10
     - yellow pass (revision 3): an EF descriptor that the meter colors
       yellow is not dropped. Stored only in revisions 1 and 2.

Template (64 words of 512 bits in two tables of 256 bits, index: template
number). The low table holds rules 0 to 3 and the high table rules 4 to 7.
Rule *i* sits at bits ``64*(i mod 4) + 63 : 64*(i mod 4)`` of its table's
word:

.. list-table::
   :header-rows: 1

   * - Bits of the rule
     - Field
   * - 0
     - valid
   * - 6:1
     - DSCP value
   * - 12:7
     - DSCP mask
   * - 20:13
     - protocol value
   * - 21
     - protocol wildcard (1: any protocol)
   * - 22
     - port select (0: source port, 1: destination port)
   * - 38:23
     - port low
   * - 54:39
     - port high
   * - 56:55
     - class

BA map (256 words of 32 bits, index: ``{class, dscp}``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - PHB
   * - 4:3
     - pre-color

Meter (2,048 words of 128 bits, index: bucket). A rate is an 8-bit mantissa
(low bits) and a 4-bit exponent (high bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - CIR
   * - 23:12
     - PIR
   * - 35:24
     - CBS, in 128-byte units
   * - 47:36
     - PBS, in 128-byte units
   * - 77:48
     - TC, in 1/2,048 byte
   * - 107:78
     - TP, in 1/2,048 byte
   * - 127:108
     - LAST, the tick of the last update

Counter (2,048 words of 64 bits, index: bucket):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - green bytes
   * - 63:32
     - non-green bytes

Rewrite (128 words of 64 bits, index: egress interface):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6p+5 : 6p
     - DSCP field of PHB code *p* (0 to 7)
   * - 56+p
     - keep bit of PHB code *p*

Control (one word, any index):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - traffic enable; 0 after a core reset

Registers
---------

Every register is 32 bits at a word-aligned byte address. Bits not listed
read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - read
     - ``0x5443`` in bits 31:16, ``RULES_PER_TEMPLATE`` in bits 15:8, the
       revision in bits 7:0: 1 in release 1.0, 2 in revision 2 (releases
       1.1 and 1.2, and the 1.2 GHz grade of release 1.3), 3 in revision 3
       (releases 1.4 and 1.5), 4 in revision 4 (release 1.6)
   * - 0x004
     - ``STATUS``
     - read
     - 0 ``busy``, 1 ``done``, 2 ``error``, 3 ``core_reset``, 4 ``refused``
       (revision 4)
   * - 0x008
     - ``COMMAND``
     - read, write
     - 2:0 table, 5:4 operation, 8 replace tokens. A write starts a command.
   * - 0x00C
     - ``INDEX``
     - read, write
     - 10:0 table index
   * - 0x040 to 0x05C
     - ``DATA0`` to ``DATA7``
     - read, write
     - staged write data; ``DATA0`` holds bits 31:0 of the table word
   * - 0x080 to 0x09C
     - ``READ0`` to ``READ7``
     - read
     - the word returned by the last read command; ``READ0`` holds bits 31:0

An access to any other address ends with ``apb_pslverr`` and reads zero.
Writes to ``ID``, ``STATUS`` and ``READ0`` to ``READ7`` are ignored without
an error.

Every transfer takes one wait state: ``apb_pready`` is low in the first
cycle of the access phase and high in the second. ``apb_pready`` is low
while ``presetn`` is low, and until the APB reset synchronizer has released,
so a transfer that starts within three ``pclk`` edges of the release of
``presetn`` can see more wait states.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``busy``
     - a command has started and not ended
   * - 1
     - ``done``
     - the last command ended normally; cleared when a command starts
   * - 2
     - ``error``
     - the last command ended because the core was reset; cleared when a
       command starts
   * - 3
     - ``core_reset``
     - the core is in reset, as seen in the ``pclk`` domain: set at most
       three ``pclk`` edges after ``rst_n`` falls and clear at most three
       ``pclk`` edges after the core leaves reset. After an APB reset it
       reads set until two ``pclk`` cycles after ``apb_pready`` can first be
       high
   * - 4
     - ``refused``
     - revision 4: an access has ended with ``apb_pslverr`` since the last
       command start or APB reset; reads zero in revisions 1 to 3

``ID``, ``STATUS`` and the staging registers can be read and written while
the core is in reset.

Revision 4
~~~~~~~~~~

Revision 4 (``ID`` bits 7:0 read 4) adds ``refused``, bit 4 of ``STATUS``,
because an interconnect that does not return ``apb_pslverr`` to software
hides a refused ``COMMAND`` write and an access to an undefined address.

* It is set at the end of every access that ends with ``apb_pslverr``: a
  refused ``COMMAND`` write, and any access, read or write, to an undefined
  address. It is set at the ``pclk`` edge that ends the access, so a
  ``STATUS`` read that follows reads it set.
* It is cleared at the end of a ``COMMAND`` write that starts a command, at
  the same edge as ``done`` and ``error``, and by the APB reset, at every
  ``pclk`` edge until the reset synchronizer has released. A core reset
  alone leaves it as it is.
* It reads while the core is in reset, as every ``STATUS`` bit does.
  Writes to ``STATUS`` are still ignored without an error, so software
  cannot clear it by a write; a command start or an APB reset clears it.

Its outcome where it meets another event:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a ``COMMAND`` write refused while a command is busy, then that
       command's end
     - the refused write sets ``refused`` and leaves ``busy`` set; at the
       command's end ``busy`` clears and ``done`` is set, and ``refused``
       stays set: ``STATUS`` reads ``0x12``
   * - an access to an undefined address in the first cycle after the APB
       reset ends
     - the access waits while ``apb_pready`` is low (Registers, above), then
       ends with ``apb_pslverr`` and sets ``refused``. A following ``STATUS``
       read gives ``0x10`` once ``core_reset`` has cleared (``0x18`` while
       the core is in reset)
   * - an access that ``presetn`` cuts short
     - sets nothing, since the access does not end with ``apb_pslverr``;
       ``refused`` reads zero after the APB reset
   * - a core reset while ``refused`` is set
     - ``refused`` stays set through the core reset and after it;
       ``core_reset`` is set as usual, and a command that was busy ends with
       ``error``. A ``COMMAND`` write once ``core_reset`` is set is refused
       and leaves ``refused`` set
   * - a ``COMMAND`` write that starts a command after a refused access
     - the starting write clears ``refused`` at its end, when ``busy`` is
       set: ``STATUS`` reads ``0x01`` while the command is busy
   * - an APB reset and a core reset together
     - the APB reset clears ``refused``; the core reset has no effect on it
   * - an access that ends without ``apb_pslverr``
     - ``refused`` is unchanged, unless the access is a ``COMMAND`` write
       that starts a command

In revisions 1 to 3 bit 4 of ``STATUS`` reads zero.

Table commands
--------------

A command is staged in ``INDEX`` and ``DATA0`` to ``DATA7`` and started by a
write to ``COMMAND``. The write ends at once. Software then polls ``STATUS``
until ``busy`` is clear, and reads ``READ0`` to ``READ7`` after a read.

.. list-table::
   :header-rows: 1

   * - Table code
     - Table
     - Index
     - Word
   * - 0
     - profile
     - subscriber, 9 bits
     - 32 bits
   * - 1
     - template, rules 0 to 3
     - template number, 6 bits
     - 256 bits
   * - 2
     - template, rules 4 to 7
     - template number, 6 bits
     - 256 bits
   * - 3
     - BA map
     - ``{class, dscp}``, 8 bits
     - 32 bits
   * - 4
     - meter
     - bucket, 11 bits
     - 128 bits
   * - 5
     - counter
     - bucket, 11 bits
     - 64 bits
   * - 6
     - rewrite
     - egress interface, 7 bits
     - 64 bits
   * - 7
     - control
     - ignored
     - 1 bit

Index bits above the table's width are ignored. A read returns the word in
the low bits of ``READ0`` to ``READ7``, with zeros above it. A write leaves
``READ0`` to ``READ7`` unchanged.

.. list-table::
   :header-rows: 1

   * - Operation code
     - Operation
   * - 0
     - read
   * - 1
     - write
   * - 2
     - read and clear (counter only)

A write to ``COMMAND`` is refused with ``apb_pslverr`` and starts nothing
when ``busy`` is set, when ``core_reset`` is set, when the core side has not
yet returned to idle after an earlier command (after an APB reset; after a
command that ends normally the core side is idle before a ``STATUS`` read
can show ``busy`` clear), when the operation is 3, when read and clear names a table other
than the counter, or when the template's high table is named and
``RULES_PER_TEMPLATE`` is 4 or less. A refused write changes no register,
``COMMAND`` included, except that in revision 4 it sets ``refused`` in
``STATUS``.

A meter write replaces the bucket's word in these steps, all in one slot:

1. refill TC and TP to the slot's tick with the old rates and bursts,
2. replace CIR, PIR, CBS and PBS with the staged ones,
3. if the command's replace-tokens bit is set, take TC and TP from the staged
   data, otherwise keep the refilled ones,
4. clamp TC to ``burst(CBS)`` and TP to ``burst(PBS)`` of the new bursts,
5. set LAST to the slot's tick. The staged LAST is ignored.

The core takes the request within three ``pclk`` cycles of the
``COMMAND`` write and copies the staged command then, so a write to ``INDEX`` or
``DATA0`` to ``DATA7`` while a command is busy affects only the next command.
A command that ends with ``error`` leaves ``READ0`` to ``READ7`` unchanged.

A meter read returns the word as the bucket's last operation left it, with
no refill. A counter read and clear returns the word and leaves zero in it.
Writes of the other tables replace the word as staged.

Ordering
--------

Every table access is ordered with the descriptors by slot. A meter or
counter command takes a whole slot. A command of another table takes no
slot. It is given the first slot that starts after the core has taken the
command. Such an access is made when that slot's operation reaches the
table, in the cycle of the slot that descriptors do not use.

A write in slot *s* is seen by every descriptor of a slot after *s* and by
none of slot *s* or before. A read in slot *s* returns the word after every
change by slots before *s*. The cases where requests meet on one resource
have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - descriptor and table command on one entry
     - ordered by slot, as above
   * - two descriptors on one bucket in consecutive slots, or any slots
     - the second is metered on the tokens that the first left, refilled to
       its own tick
   * - descriptors on different buckets of one bank in consecutive slots
     - each is metered and counted as if alone
   * - counter increment and a counter read, read and clear or write
     - ordered by slot; no increment is lost
   * - refresh and a descriptor or meter write on one bucket
     - ordered by slot; a refresh changes no color, since refilling twice
       gives the same tokens as refilling once
   * - meter write and a later descriptor on that bucket
     - the descriptor is refilled from the written LAST, which is the
       write's own tick

Resets
------

Both clocks run during either reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Cleared
     - Not cleared
   * - ``rst_n``
     - 50 ns (five ``pclk`` periods)
     - every descriptor in flight and its verdict, the FIFO and credits,
       the cycle counter and tick, the walker, slot scheduling, traffic
       enable, the core side of the command handshake
     - table contents, the core's read holding register
   * - ``presetn``
     - 30 ns (three ``pclk`` periods)
     - ``busy``, ``done``, ``error`` and ``refused`` in ``STATUS``, the APB
       side of the command handshake
     - ``COMMAND``, ``INDEX``, ``DATA0`` to ``DATA7``, ``READ0`` to
       ``READ7``, and every core state

A core reset loses every descriptor that has been accepted and whose verdict
has not been handed over. Whether the meter and counter updates of those
descriptors, and of a refresh or command in flight, reach the banks is not
defined, so software rewrites the buckets that traffic used. ``desc_ready`` and ``verdict_valid`` fall as soon
as ``rst_n`` falls. After a core reset, traffic stays disabled until software
writes the control table, so software writes every table entry that traffic
will use first. Table contents after a reset are whatever the memories held,
and after power-up unknown. Meter words should be written with the
replace-tokens bit set.

During a core reset ``core_reset`` in ``STATUS`` is set, and ``COMMAND``
writes are refused once it is. A ``COMMAND`` write that ends earlier in the
reset starts a command that ends with ``error``. After an APB reset
``core_reset`` reads as set for the time that the ``STATUS`` bits table
gives, so a ``COMMAND`` write in that time is refused. A command that is busy when the core reset is seen ends
with ``error``, and it may or may not have taken effect. After a core reset
the core takes a new request only once it has seen the request low.

During an APB reset the core keeps forwarding traffic. A ``COMMAND`` write
that ``presetn`` cuts short starts nothing. A command whose ``COMMAND`` write
has ended runs in the core even when ``presetn`` falls before the core takes
it, and its result is dropped. After the APB reset, ``COMMAND`` writes are
refused until the core side has returned to idle, at most three ``pclk``
cycles after the command has finished in the core, and at most 4,106 slots
and three ``pclk`` cycles after the interrupted command's ``COMMAND`` write.
The worst case is a meter or counter command under full traffic that has
just missed slot 2,047 modulo 4,096 (*Specification*, Clocks, resets and
modes).

The 50 ns minimum of ``rst_n`` covers: the ``pclk`` synchronizer that shows
``core_reset`` (up to three ``pclk`` edges), the APB side dropping its
request (one edge), and the request's synchronizer into ``clk`` (three
``clk`` edges) before the core leaves reset. The 30 ns of ``presetn`` covers
the ``pclk`` reset synchronizer.

Test mode
---------

In ``shift`` mode (``scan_en`` and ``test_mode`` high) every flip-flop but
the two of each reset synchronizer forms eight scan chains, six on ``clk``
and two on ``pclk``. ``test_mode`` takes each reset synchronizer out of the
path, so the reset pins act directly, and ``scan_en`` opens every clock
gate. Scan data enters at ``scan_in[i]`` and leaves at ``scan_out[i]``. The
chain lengths are in the integration notes.
